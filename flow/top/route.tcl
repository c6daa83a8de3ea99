# Routing: signals on M2 to M7, repair on the global routes, detailed route, fill

source [file dirname [info script]]/common.tcl
source $flow_dir/clock_taps.tcl
source $::env(LAYOUT_HOOKS)

set ::clock_tree_built 1
set ::env(SDC_FREE_SCAN_ENABLE) 0
load_stage_corners cts
set_propagated_clock [all_clocks]

# M8 and M9 carry the power mesh alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# global route and repair
# As after the tree, slew is repaired with scan_en free and setup with it held at 0.
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
set ::env(SDC_FREE_SCAN_ENABLE) 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# Extracted slews came out up to 10% above the global-route estimate on the long
# scan-enable nets, so slew is repaired with that much in hand.
repair_design -slew_margin 15

set ::env(SDC_FREE_SCAN_ENABLE) 0
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_last_gasp

set ::env(SDC_FREE_SCAN_ENABLE) 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# repair on extracted wires
# The port budgets count from a register that the SDC picks anew once the wires are known,
# and hold at the ports moves with it, so hold is repaired again in both modes. The shift
# mode's setup has ten times the period. The kit has no antenna rules.
set extract_args [list -ext_model_file $kit_rcx_rules]
foreach mode {func shift} {
  extract_parasitics -for_timing {*}$extract_args
  set ::env(SDC_FREE_SCAN_ENABLE) 0
  read_constraints $mode
  set_propagated_clock [all_clocks]
  routed_repair $hold_margin $extract_args $build_dir/reports/route_drc.rpt
}

# Extraction drops the router's small patches, which leaves gaps of a few nanometres on
# some nets. One more detailed route puts them back.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# fill
# Only plain fillers go in, because decap cells put in after routing can break spacing to
# the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage route
write_def $build_dir/route.def

# reports on extracted wires
set ::env(SDC_FREE_SCAN_ENABLE) 0
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
check_constrained
report_stage route
read_constraints shift
set_propagated_clock [all_clocks]
report_shift_hold route
