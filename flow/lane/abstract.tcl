# Lane abstract: the LEF and the timing view of one corner
# One corner a session, because with several loaded every view would get
# the slow corner's clock to output.

source flow/common/kit.tcl
set corner $::env(LANE_CORNER)
switch $corner {
  SS {set libs $kit_slow_libs}
  TT {set libs $kit_typical_libs}
  FF {set libs $kit_fast_libs}
  default {error "abstract.tcl: unknown corner $corner"}
}
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(LANE_DIR)/5_route.odb

# The view has no driving cell on its ports, since the top's own drivers
# take that place, and keeps the scan paths for both modes of the top. Its
# clock latency is that of the routed tree.
set ::env(SDC_PORT_DRIVERS) 0
set ::env(SDC_FREE_SCAN_ENABLE) 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $kit_wire_rc
extract_parasitics -for_timing -ext_model_file $kit_rcx_rules

write_timing_model -library_name lfs_lane_$corner $::env(LANE_DIR)/lfs_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_DIR)/lfs_lane.lef
}
