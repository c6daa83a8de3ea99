# Power bump sites of lfs_top on M9

# A regular array at one pitch in both directions, centred on the die, with VDD and VSS
# alternating like a checkerboard. Each site sits on the centre line of its own net's M9
# strap. The two straps of a column stand bump_strap_separation apart, VDD to the west.
set bump_pitch 54.0
set bump_pad_size 16.0
set bump_strap_width 1.6
set bump_strap_separation 2.7
# The M8 and M9 pairs repeat ten times a bump pitch, every 5.4 um. With one or five pairs a
# bump the mesh alone took the top's drop past 2% once the lanes' power was counted.
set mesh_pairs_per_bump 10

# first site and count along one side of the die
proc bump_axis {length} {
  global bump_pitch
  set count [expr {int(floor($length / $bump_pitch))}]
  return [list [expr {($length - ($count - 1) * $bump_pitch) / 2.0}] $count]
}

# sites as {net x y}, in um
proc bump_sites {die_width die_height} {
  global bump_pitch bump_strap_separation
  lassign [bump_axis $die_width] first_x columns
  lassign [bump_axis $die_height] first_y rows
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$first_x + $column * $bump_pitch}]
      if {($column + $row) % 2 == 0} {
        lappend sites [list VDD [expr {$x - $bump_strap_separation / 2.0}] [expr {$first_y + $row * $bump_pitch}]]
      } else {
        lappend sites [list VSS [expr {$x + $bump_strap_separation / 2.0}] [expr {$first_y + $row * $bump_pitch}]]
      }
    }
  }
  return $sites
}
