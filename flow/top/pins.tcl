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

# channel by its place in the settings: first, middle (the one nearest the die's centre) or last
proc channel {which} {
  global channels
  switch -- $which {
    first {return [lindex $channels 0]}
    middle {return [lindex $channels [expr {[llength $channels] / 2}]]}
    last {return [lindex $channels end]}
  }
  error "no channel called $which"
}

# west: clock and reset at the middle of the spine, the stream around them
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [span left [list [expr {$spine_middle - 1.0}] [expr {$spine_middle + 1.0}]]]
set_io_pin_constraint -pin_names [ports_matching {rs_*}] -region [span left [list $spine_bottom $spine_top]]

# east: result stream
set_io_pin_constraint -pin_names [ports_matching {res_*}] -region [span right [list $spine_bottom $spine_top]]

# north: mode info down the channels of the settings, the data bus split between two
set mi_west {mi_valid mi_ready mi_first}
set mi_east {}
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit < 32} {
    lappend mi_west "mi_data\[$bit\]"
  } else {
    lappend mi_east "mi_data\[$bit\]"
  }
}
if {[llength $mi_pin_channels] == 1} {
  set_io_pin_constraint -pin_names [concat $mi_west $mi_east] -region [span top [channel $mi_pin_channels]]
} else {
  set_io_pin_constraint -pin_names $mi_west -region [span top [channel [lindex $mi_pin_channels 0]]]
  set_io_pin_constraint -pin_names $mi_east -region [span top [channel [lindex $mi_pin_channels 1]]]
}

# south: APB and test up the channels of the settings
# The APB domain's own chain, the last one, enters and leaves beside the APB pins.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set apb_pins [concat [ports_matching {apb_*}] [list "scan_in\[$apb_chain\]" "scan_out\[$apb_chain\]"]]
set test_pins {}
foreach name [ports_matching {scan_en test_mode scan_in* scan_out*}] {
  if {$name ni $apb_pins} {
    lappend test_pins $name
  }
}
set_io_pin_constraint -pin_names $apb_pins -region [span bottom [channel $apb_pin_channel]]
if {[llength $test_pin_channels] == 1} {
  set_io_pin_constraint -pin_names $test_pins -region [span bottom [channel $test_pin_channels]]
} else {
  # Two channels: each lane's chains take the one on its side of the die, and the rest of
  # the test pins the first.
  set lane_count [llength [get_cells -filter "ref_name == lfs_lane"]]
  set columns [expr {($lane_count + 1) / 2}]
  set west_pins {}
  set east_pins {}
  foreach name $test_pins {
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 2 * $lane_count
        && ($chain / 2) / 2 >= $columns / 2} {
      lappend east_pins $name
    } else {
      lappend west_pins $name
    }
  }
  set_io_pin_constraint -pin_names $west_pins -region [span bottom [channel [lindex $test_pin_channels 0]]]
  set_io_pin_constraint -pin_names $east_pins -region [span bottom [channel [lindex $test_pin_channels 1]]]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2

save_stage pins
