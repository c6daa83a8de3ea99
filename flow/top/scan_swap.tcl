# Scan swap: every plain rising-edge flop becomes the kit's mux-scan flop

source [file dirname [info script]]/common.tcl
load_stage tapcell

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN has the scan twin SDFHxN with the same CLK, D and QN pins. The twin has
# more pins, so each flop is made anew under its own name.
# The reset synchronizers stay off the chains, because test mode bypasses them.
set unscanned "^[string map {. \\.} $hierarchy_prefix]u_(core|apb)_reset\\.stage\[123\]"
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
      && ![regexp $unscanned [$inst getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && ![regexp $unscanned [$inst getName]]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left] > 0} {
  error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "scan swap: [llength $flops] flops"

global_connect

save_stage scan_swap
