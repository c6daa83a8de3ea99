# Scan enable tree
# scan_en reaches every scan flop and clock gate. The lane is cut into a
# grid of bins: a leaf buffer at the centre of each bin drives that bin's
# pins, and one buffer for each column of bins drives the column's leaves.
# Repair sizes the buffers later.

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set columns 10
set rows 10
set bin_width [expr {double([$die dx]) / $columns}]
set bin_height [expr {double([$die dy]) / $rows}]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set column_master [$db findMaster BUFx8_ASAP7_75t_R]

set scan_enable [[$block findBTerm scan_en] getNet]
set bins {}
foreach iterm [$scan_enable getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set column [expr {min($columns - 1, int($x / $bin_width))}]
  set row [expr {min($rows - 1, int($y / $bin_height))}]
  dict lappend bins [list $column $row] $iterm
}

proc place_buffer {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set leaves 0
for {set column 0} {$column < $columns} {incr column} {
  set used_rows {}
  foreach key [dict keys $bins] {
    lassign $key key_column key_row
    if {$key_column == $column} {
      lappend used_rows $key_row
    }
  }
  if {![llength $used_rows]} {
    continue
  }
  set column_net [odb::dbNet_create $block "scan_en_column_$column"]
  set column_buffer [odb::dbInst_create $block $column_master "scan_en_column_$column"]
  [$column_buffer findITerm A] connect $scan_enable
  [$column_buffer findITerm Y] connect $column_net
  place_buffer $column_buffer [expr {($column + 0.5) * $bin_width}] [expr {[$die dy] / 2.0}]
  foreach row [lsort -integer $used_rows] {
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${column}_$row"]
    set leaf_buffer [odb::dbInst_create $block $leaf_master "scan_en_leaf_${column}_$row"]
    [$leaf_buffer findITerm A] connect $column_net
    [$leaf_buffer findITerm Y] connect $leaf_net
    foreach iterm [dict get $bins [list $column $row]] {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    place_buffer $leaf_buffer [expr {($column + 0.5) * $bin_width}] [expr {($row + 0.5) * $bin_height}]
    incr leaves
  }
}
global_connect
puts "scan enable tree: $leaves leaf buffers"
