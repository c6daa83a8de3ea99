# Detailed placement, reports and the DEF for the early sign-off run

source [file dirname [info script]]/common.tcl
load_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage detail_place
write_def $build_dir/placed.def

estimate_parasitics -placement
set report $build_dir/reports
file mkdir $report
set summary [open $report/placed.txt w]
if {$lanes_timed} {
  puts $summary "lanes timed by $::env(TOP_LANE_LIB)"
} else {
  puts $summary "lanes are black boxes: paths into and out of them are not timed"
}
puts $summary [format "worst slack %.1f ps" [worst_slack -max]]
puts $summary [format "total negative slack %.1f ps" [total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/placed_electrical.rpt
report_design_area > $report/placed_area.rpt
report_design_area
report_worst_slack -max
report_tns
