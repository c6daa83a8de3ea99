# Kit-update ECO of the routed lane

source flow/lane/corners.tcl
source eco/common.tcl
read_db $::env(ECO_START)
set ::env(SDC_FREE_SCAN_ENABLE) 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set reports $::env(ECO_OUT)/reports
file mkdir $reports

# Updated kit
source $kit_update/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $kit_dont_use [banned_lib_cells]]
set_routing_layers -signal M2-M6 -clock M4-M6

# Modes
# The session reads the constraints once with scan_en free, and each mode
# holds it as sign-off does.
proc lane_mode {mode} {
  switch $mode {
    func {set_case_analysis 0 [get_ports scan_en]}
    shift {set_case_analysis 1 [get_ports scan_en]}
    free {unset_case_analysis [get_ports scan_en]}
  }
}

# Timing before the ECO
set start_cells [cell_masters]
set banned_before [llength [banned_instances]]
extract_parasitics -for_timing -ext_model_file $rules
set before [timing_figures $reports/before.txt lane_mode]
puts "eco: before the ECO, $before, $banned_before banned instances"

# Repair
# The margins cover the difference between this session's extraction and
# sign-off's, which was within 7 ps at the routed lane.
if {[repair_needed $before 8 4]} {
  repair_layout lane_mode 8 4 $reports/route_drc.rpt
} else {
  puts "eco: every target is met on the raised capacitance and no cell is banned, so the layout stays as it was"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(ECO_OUT)/5_route.odb
write_def $::env(ECO_OUT)/lfs_lane.def
write_verilog $::env(ECO_OUT)/lfs_lane.v

# Timing after the ECO
extract_parasitics -for_timing -ext_model_file $rules
set after [timing_figures $reports/after.txt lane_mode]
set channel [open $reports/eco.txt w]
puts $channel "before $before"
puts $channel "after $after"
puts $channel "banned instances before $banned_before, after [llength [banned_instances]]"
puts $channel "cells added or resized [llength [changed_instances $start_cells]], removed [llength [removed_instances $start_cells]]"
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/after_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/after_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/after_electrical.txt
