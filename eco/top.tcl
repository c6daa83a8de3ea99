# Kit-update ECO of the routed top, on the ECO lane's views

source flow/top/common.tcl
source $flow_dir/clock_taps.tcl
source eco/common.tcl

# Updated kit
# read_constraints sources the layer RC table with every mode it reads.
set kit_wire_rc $kit_update/setRC.tcl
set dont_use_cells [concat $dont_use_cells [banned_lib_cells]]

set ::clock_tree_built 1
set ::env(SDC_FREE_SCAN_ENABLE) 0
load_stage_corners start
set_propagated_clock [all_clocks]

# Netlist of the frozen top, the start that sign-off compares the ECO with
write_verilog $build_dir/frozen.v
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set reports $build_dir/reports
file mkdir $reports

# Modes
# Each mode reads the constraints as sign-off does. Hold repair takes
# scan_en free, so that the shift paths are repaired too.
proc top_mode {mode} {
  if {$mode eq "free"} {
    set ::env(SDC_FREE_SCAN_ENABLE) 1
    read_constraints func
  } else {
    set ::env(SDC_FREE_SCAN_ENABLE) 0
    read_constraints $mode
  }
  set_propagated_clock [all_clocks]
}

# Timing before the ECO
set start_cells [cell_masters]
set banned_before [llength [banned_instances]]
extract_parasitics -for_timing -ext_model_file $rules
set before [timing_figures $reports/before.txt top_mode]
puts "eco: before the ECO, $before, $banned_before banned instances"

# Repair
# Setup at the routed top read about 5 ps better here than at sign-off, so
# its margin is wider than the lane's.
if {[repair_needed $before 10 $hold_margin]} {
  repair_layout top_mode 10 $hold_margin $reports/route_drc.rpt
} else {
  puts "eco: every target is met on the raised capacitance and no cell is banned, so the layout stays as it was"
}

save_stage route
write_def $build_dir/lfs_top.def
write_verilog $build_dir/lfs_top.v

# Timing after the ECO
extract_parasitics -for_timing -ext_model_file $rules
set after [timing_figures $reports/after.txt top_mode]
top_mode func
check_constrained
report_stage eco
set channel [open $reports/eco.txt w]
puts $channel "before $before"
puts $channel "after $after"
puts $channel "banned instances before $banned_before, after [llength [banned_instances]]"
puts $channel "cells added or resized [llength [changed_instances $start_cells]], removed [llength [removed_instances $start_cells]]"
close $channel
