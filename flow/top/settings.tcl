# lfs_top layout settings

set top_design lfs_top
set hierarchy_prefix {}

# outline
# The die is the smallest 3:2 rectangle that holds the lane array with its channels,
# the spine and the edge margin on every side.
set aspect_ratio 1.5
set channel_width 12.0
set spine_height 40.0
set edge_margin 2.0
set core_margin 1.0
set lane_columns 3
set lane_rows 2

# pins
# Channels by place: first, middle (nearest the die's centre) or last. Mode info comes
# down two channels, the data bus split between them. Test pins take one channel, or two,
# each lane's chains then on its side of the die.
set mi_pin_channels {first last}
set apb_pin_channel first
set test_pin_channels {last}

# keep-outs
set macro_halo_x 2.16
set macro_halo_y 1.08

# routing
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M9
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set routing_adjustment 0.25

# placement
set placement_density 0.60
# west end of the spine that holds the stream's capture register, about 125 um2 of flops
# and their port and hold buffers
set receiver_width 12.0
set tap_distance 25

# clock tree
# The mode-info macros' views are typical only, with a flat 50 ps hold, so their clock pins
# are tapped that much ahead of the registers' mean arrival at SS.
set cts_max_skew 30
set cts_max_slew 60
set ram_clock_lead 50

# repair
# Hold repair after the tree pads only the ends that miss the hold margin, and takes no end's
# setup slack under hold_setup_margin. The stream inputs' budgets and their hold both count
# from the registers' mean clock arrival. Without these two settings, hold repair on the
# placement's estimates gave their capture registers four hold buffers where two or three
# served, and left them 20 to 40 ps of hold at FF and under 20 ps of setup at SS once routed.
set hold_margin 5
set hold_setup_margin 40
set hold_missed_only 1
