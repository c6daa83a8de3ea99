# Floorplan: die, rows, lanes, mode-info macros and keep-outs

source [file dirname [info script]]/common.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [list $::env(TOP_LANE_LEF)]] {
  read_lef $lef
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $::env(TOP_NETLIST)
link_design $top_design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lanes by the number in their instance name, so u_lane0 lands in the south-west corner
set lanes {}
foreach lane [get_cells -filter "ref_name == lfs_lane"] {
  set name [get_full_name $lane]
  if {![regexp {u_lane([0-9]+)$} $name -> number]} {
    error "lane instance $name has no lane number"
  }
  lappend lanes [list $number $name]
}
set lanes [lmap lane [lsort -integer -index 0 $lanes] {lindex $lane 1}]
if {[llength $lanes] != $lane_columns * $lane_rows} {
  error "expected [expr {$lane_columns * $lane_rows}] lanes, found [llength $lanes]"
}

# die and rows
set lane_master [[ord::get_db] findMaster lfs_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
# A spine set to fill takes the height that the lanes and the edge margins leave, so the
# width alone sets the die.
set spine_fills [expr {$spine_height eq "fill"}]
set needed_width [expr {$lane_columns * $lane_width + ($lane_columns - 1) * $channel_width + 2 * $edge_margin}]
if {$spine_fills} {
  set needed_height [expr {$lane_rows * $lane_height + 2 * $edge_margin}]
} else {
  set needed_height [expr {$lane_rows * $lane_height + $spine_height + 2 * $edge_margin}]
}
# Width and height are whole multiples of 15 sites and 2 rows, so the die is exactly 3:2.
set width_step [expr {15 * $site_width}]
set height_step [expr {2 * $row_height}]
if {abs($width_step / $height_step - $aspect_ratio) > 1e-9} {
  error "the site grid does not give a $aspect_ratio die"
}
set steps [expr {int(ceil(max($needed_width / $width_step, $needed_height / $height_step) - 1e-9))}]
set die_width [expr {$steps * $width_step}]
set die_height [expr {$steps * $height_step}]
if {$spine_fills} {
  set spine_height [expr {$die_height - $lane_rows * $lane_height - 2 * $edge_margin}]
}

# The core stays inside the die by its own margin, so the grid's straps stop short of the
# die edge, and the lanes stand a little further in.
set core_x [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]" \
  -site $kit_site
source $kit_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# lane array
# Lane origins go on the vertical pin layer's track pitch, so the column pitch is rounded
# down to it and no channel comes out wider than the setting.
set track_pitch [expr {[[[ord::get_db_tech] findLayer [lindex $pin_layers_vertical 0]] getPitch] / double($dbu)}]
set column_pitch [expr {floor(($lane_width + $channel_width) / $track_pitch) * $track_pitch}]
set margin_x [expr {($die_width - ($lane_columns - 1) * $column_pitch - $lane_width) / 2.0}]
set margin_x [expr {ceil($margin_x / $track_pitch) * $track_pitch}]
set margin_y [expr {($die_height - $lane_rows * $lane_height - $spine_height) / 2.0}]
set array_right [expr {$margin_x + ($lane_columns - 1) * $column_pitch + $lane_width}]
if {$margin_x < $edge_margin - 1e-6 || $margin_y < $edge_margin - 1e-6 || $array_right > $die_width - $edge_margin + 1e-6} {
  error "the lane array does not keep the edge margin"
}

# Lane i sits in column i/2 with the receiver's column register. The north row is mirrored
# about the x axis, so every lane's pin edge faces the spine.
set index 0
foreach lane $lanes {
  set column [expr {$index / $lane_rows}]
  set row [expr {$index % $lane_rows}]
  set x [expr {$margin_x + $column * $column_pitch}]
  if {$row == 0} {
    set y $margin_y
    set orientation R0
  } else {
    set y [expr {$margin_y + $lane_height + $spine_height}]
    set orientation MX
  }
  place_macro -macro_name $lane -location [list $x $y] -orientation $orientation
  incr index
}

set spine_bottom [expr {$margin_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

# mode-info macros
# The two macros stand back to back at the middle of the spine, the first with its pin edge
# to the west and the second mirrored with its pin edge to the east.
set rams [lsort -dictionary [lmap ram [get_cells -filter "ref_name == fakeram7_128x64"] {get_full_name $ram}]]
if {[llength $rams] != 2} {
  error "expected 2 mode-info macros, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_y [expr {$spine_middle - $ram_height / 2.0}]
set ram_gap $macro_halo_x
place_macro -macro_name [lindex $rams 0] \
  -location [list [expr {$die_width / 2.0 - $ram_gap / 2.0 - $ram_width}] $ram_y] -orientation R0
place_macro -macro_name [lindex $rams 1] \
  -location [list [expr {$die_width / 2.0 + $ram_gap / 2.0}] $ram_y] -orientation MY

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs
# Standard cells go in the spine alone: rows elsewhere are removed, which keeps the lanes,
# the channels and the die margins free. Around the mode-info macros the rows are cut.
set lowest [expr {round(($spine_bottom + $macro_halo_y) * $dbu)}]
set highest [expr {round(($spine_top - $macro_halo_y) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $lowest || [$box yMax] > $highest} {
    odb::dbRow_destroy $row
  }
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

puts [format "die %.3f x %.3f, lanes %.3f x %.3f, margins %.3f (x) %.3f (y), spine %.3f to %.3f" \
  $die_width $die_height $lane_width $lane_height $margin_x $margin_y $spine_bottom $spine_top]
save_stage floorplan
