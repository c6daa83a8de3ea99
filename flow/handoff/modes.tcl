# Constraints of one mode, as sign-off reads them, written out flat

source flow/common/kit.tcl
foreach lib [concat $kit_slow_libs $kit_macro_libs $::env(HANDOFF_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The port budgets name the register nearest the mean clock arrival, so the
# wires are extracted before the SDC picks it.
source $::env(HANDOFF_WIRE_RC)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set spef $::env(HANDOFF_WORK)/mode_$::env(HANDOFF_MODE).spef
write_spef $spef
read_spef $spef
file delete $spef

set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::env(SDC_FREE_SCAN_ENABLE) 0
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The top sets its unread inputs aside, as its own stages do.
if {[[ord::get_db_block] getName] in {lfs_top lfs_top8}} {
  source flow/top/clock_taps.tcl
  check_constrained
}
write_sdc $::env(HANDOFF_MODE_SDC)
