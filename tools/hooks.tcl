# Layout hooks: steps that the layout scripts reach through laypnr's own commands.
# The scripts call each hook by the project's name for the step, so that another
# place-and-route tool can serve it with a hook of its own.

# Setup and hold repair on extracted wires, with the changed nets routed again
proc routed_repair {hold_margin extract_args drc_report} {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -skip_antennas \
    -extract_args $extract_args -route_args [list -output_drc $drc_report]
}

# Abstract of a routed partition that keeps the shapes within 2 um of its edge as drawn
# and closes the rest of each layer, so that the level above can reach the pins
proc edge_abstract {file} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2 $file
}
