# Lane abstract for the top's routing, written from the routed lane

source [file dirname [file normalize [info script]]]/../common/kit.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(LANE_DIR)/5_route.odb

# Shapes within 2 um of the lane's edge are kept as drawn and the rest of each layer is
# closed. The lane's own abstract closes every layer up to its edge and over its pins, which
# leaves the top no way in.
edge_abstract $::env(LANE_EDGE_LEF)
