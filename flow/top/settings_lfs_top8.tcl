# lfs_top8 layout settings: those of lfs_top but for the lane count and the outline

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set top_design lfs_top8
# Flattened names of the derivative start with the instance of lfs_top that it holds.
set hierarchy_prefix u_top.

# outline
# Four columns of lanes set the width, and the 3:2 die then leaves the spine
# between the two rows all the height that the lanes and edge margins do not take.
set lane_columns 4
set lane_rows 2
set spine_height fill

# pins
# With four columns the middle channel stands at the die's centre. Mode info comes down it
# to the mode-info macros there, and APB, whose budgets are ten times the core's, comes up
# it. The lane chains run up the first and last channels, each beside its own lanes, so
# no chain crosses more than a column of the top: from the middle channel the chains of
# the outer columns ran about 400 um each way, and placement left them 15 to 37 ps short.
set mi_pin_channels {middle}
set apb_pin_channel middle
set test_pin_channels {first last}

# repair
# The derivative keeps hold repair as it was: with the six-lane top's settings its routed
# stream inputs gained 2 ps of setup at SS but lost 1 ps of hold at FF, where its margin
# is already the thinnest of any level.
set hold_setup_margin 0
set hold_missed_only 0
