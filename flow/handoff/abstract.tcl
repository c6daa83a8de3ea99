# Abstract of a routed level for the level above it
# Shapes within 2 um of the edge are kept as drawn and the rest of each
# layer is closed, as in the top's own lane abstract, so the pins stay open.

source $::env(LAYOUT_HOOKS)
read_db $::env(HANDOFF_DB)
edge_abstract $::env(HANDOFF_LEF)
