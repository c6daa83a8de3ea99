# Lane routing and fill

source flow/lane/corners.tcl
read_db $::env(LANE_DIR)/4_cts.odb
set ::env(SDC_FREE_SCAN_ENABLE) 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $kit_wire_rc
set_wire_rc -clock -layer M5
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set reports $::env(LANE_DIR)/reports

# Global route
# M1 is left to the cells' own pins and the rails, and M7 up to the top.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# Fill
# Every gap in the rows gets a filler of its neighbours' threshold flavour,
# so the wells and implants run through. The one-site filler closes any gap
# that the wider one leaves.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(LANE_DIR)/5_route.odb
write_def $::env(LANE_DIR)/5_route.def
write_verilog $::env(LANE_DIR)/5_route.v

# Results
proc note {file text} {
  set fp [open $file a]
  puts $fp $text
  close $fp
}
extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
set result $reports/5_route.txt
file delete $result
note $result "instances [llength [$block getInsts]]"
report_design_area >> $result
report_worst_slack -max -digits 1 >> $result
report_tns -digits 1 >> $result
report_worst_slack -min -digits 1 >> $result
foreach corner {SS FF} {
  note $result "corner $corner"
  note $result "setup"
  report_check_types -scenes $corner -max_delay -digits 1 >> $result
  note $result "hold"
  report_check_types -scenes $corner -min_delay -digits 1 >> $result
  report_clock_latency -scenes $corner -digits 1 >> $result
  report_clock_skew -scenes $corner -digits 1 >> $result
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.txt
