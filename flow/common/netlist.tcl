# Logic netlist of a layout database, for the equivalence check

source flow/common/views.tcl
if {[info exists ::env(NETLIST_LIBS)]} {
  foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(NETLIST_DB)

# Physical-only cells
# Tap, fill and other cells without a timing view carry no logic, and the
# checker would refuse them as unknown. Hardened blocks need their timing
# view read above, or they would be dropped with them.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[llength [get_lib_cells -quiet $name]] == 0} {
      lappend physical $name
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical && $name ni $used} {
    if {[$master isBlock]} {
      error "netlist: block $name has no timing view"
    }
    lappend used $name
  }
}
puts "netlist: leaving out [join $used {, }]"

write_verilog -remove_cells $used $::env(NETLIST_FILE)
