# Lane global placement and scan chains

source flow/common/views.tcl
read_db $::env(LANE_DIR)/1_floorplan.odb
set ::env(SDC_FREE_SCAN_ENABLE) 1
read_sdc $::env(LANE_SDC)
source $kit_wire_rc
set_dont_use $kit_dont_use

# First placement
# Wire length alone, to give the chains an order by location.
set density 0.55
global_placement -density $density -skip_routability

# Chains and scan enable
source flow/lane/scan_stitch.tcl
source flow/lane/scan_enable_tree.tcl

# Timing-driven placement
global_placement -timing_driven -incremental -density $density

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

# Checks
# The stage fails on a gap in the constraints, a supply pin off its net, a
# grid in pieces, or a macro off the core or on top of another.
if {![check_setup -verbose]} {
  error "gpl: the constraints leave paths or ports untimed"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "gpl: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "gpl: macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "gpl: macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

write_db $::env(LANE_DIR)/2_gpl.odb
write_def $::env(LANE_DIR)/2_gpl.def
write_verilog $::env(LANE_DIR)/2_gpl.v
