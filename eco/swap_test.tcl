# The split of banned AOI and OAI cells, tried on a small netlist that holds
# one instance of each such cell of the R flavour

source flow/common/kit.tcl
source eco/common.tcl
set out $::env(SWAP_TEST_DIR)
file mkdir $out

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
foreach lib $kit_slow_libs {
  read_liberty $lib
}

# Test netlist
set cells {}
foreach name [lsort [dict keys $banned_cells]] {
  if {[string match *_ASAP7_75t_R $name]} {
    lappend cells $name
  }
}
set ports {}
set declarations {}
set body {}
set index 0
foreach cell $cells {
  set connections {}
  foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set port [expr {[$mterm getIoType] eq "INPUT" ? "in${index}_$pin" : "out$index"}]
    lappend ports $port
    lappend declarations "  [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}] $port;"
    lappend connections ".$pin\($port\)"
  }
  lappend body "  $cell cell$index ([join $connections {, }]);"
  incr index
}
set channel [open $out/test.v w]
puts $channel "module swap_test ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $body \n]
puts $channel "endmodule"
close $channel

read_verilog $out/test.v
link_design swap_test
initialize_floorplan -die_area {0 0 40 40} -core_area {2 2 38 38} -site $kit_site
set x 3000
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation $x 2160
  $inst setPlacementStatus PLACED
  incr x 1080
}
write_verilog $out/before.v

swap_banned_cells
if {[llength [banned_instances]] > 0} {
  error "swap test: [llength [banned_instances]] banned instances are left"
}
write_verilog $out/after.v
puts "swap test: [llength $cells] banned cells split, [llength [[ord::get_db_block] getInsts]] cells now"
