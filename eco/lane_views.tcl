# Timing view of one corner of the ECO lane, and on the slow corner its LEF
# One corner a session, because with several loaded every view would get
# the slow corner's clock to output.

source flow/common/kit.tcl
set kit_update $::env(KIT_UPDATE_DIR)
set corner $::env(LANE_CORNER)
switch $corner {
  SS {set libs $kit_slow_libs}
  TT {set libs $kit_typical_libs}
  FF {set libs $kit_fast_libs}
  default {error "lane_views.tcl: unknown corner $corner"}
}
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(ECO_OUT)/5_route.odb

# No driving cell on the ports, since the top's own drivers take that place,
# and the scan paths kept for both modes of the top.
set ::env(SDC_PORT_DRIVERS) 0
set ::env(SDC_FREE_SCAN_ENABLE) 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $kit_update/setRC.tcl
extract_parasitics -for_timing -ext_model_file $kit_update/rcx_patterns.rules

write_timing_model -library_name lfs_lane_$corner $::env(ECO_OUT)/lfs_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ECO_OUT)/lfs_lane.lef
}
