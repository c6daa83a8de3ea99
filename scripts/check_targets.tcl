# Figures of one level's database for scripts/check_targets.py, one "key value" a line
set db_file $::env(TARGETS_DB)
set out_file $::env(TARGETS_OUT)
if {![file exists $db_file]} {
  puts "ERROR: no database $db_file"
  exit 1
}

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_file w]
puts $out "database $db_file"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die_width_um [expr {[$die dx] / double($dbu)}]"
puts $out "die_height_um [expr {[$die dy] / double($dbu)}]"
puts $out "core_area_um2 [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]"

# Cells by kind and threshold voltage
set logic_cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    set corners [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
    puts $out "macro [$inst getName] [$master getName] [join $corners]"
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts $out "logic_cells $logic_cells"
puts $out "slvt_cells $slvt_cells"
puts $out "cell_area_um2 $cell_area"
puts $out "macro_area_um2 $macro_area"

# Layers of pins and wires
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers "[[$box getTechLayer] getName] [$bterm getSigType]"
    }
  }
}
dict for {layer count} $pin_layers {
  puts $out "pin_layer $layer $count"
}

set signal_layers {}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} {
      dict incr signal_layers [$layer getName]
    }
  }
}
puts $out "routed_signal_nets $routed_nets"
dict for {layer count} $signal_layers {
  puts $out "signal_layer $layer $count"
}

set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL"} {
        dict incr supply_layers "[$layer getName] [$net getSigType]"
      }
    }
  }
}
dict for {key count} $supply_layers {
  puts $out "special_layer $key $count"
}
close $out
puts "figures of $db_file written to $out_file"
