# Pins: each interface on the edge that its data flow comes from

source [file dirname [info script]]/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spine and channels from the placed lanes
set spine_bottom 0
set spine_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set lane_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lfs_lane"} {
    continue
  }
  set box [$inst getBBox]
  set lower [expr {[$box yMin] / double($dbu)}]
  set upper [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, $upper)}]
  } else {
    set spine_top [expr {min($spine_top, $lower)}]
  }
  lappend lane_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set lane_edges [lsort -unique -real -index 0 $lane_edges]
set channels {}
for {set column 1} {$column < [llength $lane_edges]} {incr column} {
  lappend channels [list [lindex $lane_edges [expr {$column - 1}] 1] [lindex $lane_edges $column 0]]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc span {edge range} {
  return [format "%s:%.3f-%.3f" $edge [lindex $range 0] [lindex $range 1]]
}

# west: clock and reset at the middle of the spine, the stream around them
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [span left [list [expr {$spine_middle - 1.0}] [expr {$spine_middle + 1.0}]]]
set_io_pin_constraint -pin_names [ports_matching {rs_*}] -region [span left [list $spine_bottom $spine_top]]

# east: result stream
set_io_pin_constraint -pin_names [ports_matching {res_*}] -region [span right [list $spine_bottom $spine_top]]

# north: mode info down both channels, the data bus split between them
set mi_west {mi_valid mi_ready mi_first}
set mi_east {}
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit < 32} {
    lappend mi_west "mi_data\[$bit\]"
  } else {
    lappend mi_east "mi_data\[$bit\]"
  }
}
set_io_pin_constraint -pin_names $mi_west -region [span top [lindex $channels 0]]
set_io_pin_constraint -pin_names $mi_east -region [span top [lindex $channels end]]

# south: APB up the first channel, test up the last
# The APB domain's own chain, the last one, enters and leaves beside the APB pins.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set apb_pins [concat [ports_matching {apb_*}] [list "scan_in\[$apb_chain\]" "scan_out\[$apb_chain\]"]]
set test_pins {}
foreach name [ports_matching {scan_en test_mode scan_in* scan_out*}] {
  if {$name ni $apb_pins} {
    lappend test_pins $name
  }
}
set_io_pin_constraint -pin_names $apb_pins -region [span bottom [lindex $channels 0]]
set_io_pin_constraint -pin_names $test_pins -region [span bottom [lindex $channels end]]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2

save_stage pins
