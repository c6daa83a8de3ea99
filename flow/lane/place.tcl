# Lane placement repair and detailed placement

source flow/common/views.tcl
read_db $::env(LANE_DIR)/2_gpl.odb
set ::env(SDC_FREE_SCAN_ENABLE) 1
read_sdc $::env(LANE_SDC)
source $kit_wire_rc
set_dont_use $kit_dont_use

# Port buffers
# Each port gets its own buffer beside the pin, so the top sees one small
# pin load and the lane's own nets stay inside the lane.
estimate_parasitics -placement
buffer_ports

# Repair
repair_design
repair_timing -setup -repair_tns 100

# Legal placement
detailed_placement
optimize_mirroring
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Results
# The flow's constraints leave scan_en free. Sign-off's function mode holds
# it at 0, so that mode's slack is reported as well.
set reports $::env(LANE_DIR)/reports
estimate_parasitics -placement
report_design_area > $reports/3_place.txt
report_worst_slack -max -digits 1 >> $reports/3_place.txt
report_tns -digits 1 >> $reports/3_place.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
write_db $::env(LANE_DIR)/3_place.odb
write_def $::env(LANE_DIR)/3_place.def
write_verilog $::env(LANE_DIR)/3_place.v

set ::env(SDC_FREE_SCAN_ENABLE) 0
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_place_func.txt
report_tns -digits 1 >> $reports/3_place_func.txt
report_worst_slack -min -digits 1 >> $reports/3_place_func.txt
