# Clock tree, repair at both corners and detailed placement

source [file dirname [info script]]/common.tcl
source $flow_dir/clock_taps.tcl

set ::env(SDC_FREE_SCAN_ENABLE) 0
load_stage_corners detail_place

set block [ord::get_db_block]

# mode-info macros off the tree
# The tree builder would give the macros a tree of their own. They are cut off here and hung
# on the register tree once it stands.
set ram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set iterm [$inst findITerm clk]
    lappend ram_pins $iterm
    $iterm disconnect
  }
}

# tree
# Clock wires are estimated on M5, where the tree is routed, in place of the platform's mean
# over all layers. The lanes' clock pins count with the insertion delay of their timing view,
# so the tree reaches them that much earlier than the top's registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr root_only

# macros back on the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_register_arrival clk SS]
foreach iterm $ram_pins {
  set tap [early_tap $iterm [expr {$register_mean - $ram_clock_lead}] SS]
  puts [format "%s on %s, mean register arrival %.1f ps" [iterm_name $iterm] [$tap getName] $register_mean]
}

# design and setup repair
# The SDC is read again with the tree built, so the port budgets count from the registers'
# mean arrival. Slew and load are repaired with scan_en free, because sign-off still times
# the slew on its tree when a mode holds it constant. Setup is repaired in the functional
# mode with scan_en at 0, as sign-off times it. The last steps of setup repair may retune the
# tree, which would undo the skew and the macros' lead, so they are left out.
set ::env(SDC_FREE_SCAN_ENABLE) 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design

set ::env(SDC_FREE_SCAN_ENABLE) 0
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp

# hold repair
# With scan_en free, the functional and the shift paths are both timed, so one repair at
# both corners covers sign-off's two modes.
set ::env(SDC_FREE_SCAN_ENABLE) 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_args [list -hold_margin $hold_margin -setup_margin $hold_setup_margin]
if {$hold_missed_only} {
  lappend hold_args -hold_missed_only
}
repair_timing -hold {*}$hold_args

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage cts
write_def $build_dir/cts.def

# reports in the functional mode, and hold in the shift mode
set ::env(SDC_FREE_SCAN_ENABLE) 0
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constrained
report_stage cts
read_constraints shift
set_propagated_clock [all_clocks]
report_shift_hold cts
