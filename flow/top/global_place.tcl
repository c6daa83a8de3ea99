# Global placement of the spine logic

source [file dirname [info script]]/common.tcl
load_stage scan_swap

# receiver fence
# The stream arrives 650 ps into the cycle, so its capture register must sit right behind
# the west pins. Left free, the placer pulls it toward the lane columns and the sequencer,
# 100 to 300 um from the pins. It is held to a narrow band at the spine's west end, with the
# registered ready that leaves by its own pin. The skid FIFO behind it stays free, because
# the spine's west end also takes the load broadcast into the first lane column: fences of
# 40 and 64 um that held the FIFO as well left global routing over capacity there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low ""
set spine_high ""
set spine_left ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$spine_low eq "" || [$box yMin] < $spine_low} {
    set spine_low [$box yMin]
  }
  if {$spine_high eq "" || [$box yMax] > $spine_high} {
    set spine_high [$box yMax]
  }
  if {$spine_left eq "" || [$box xMin] < $spine_left} {
    set spine_left [$box xMin]
  }
}
set receiver_region [odb::dbRegion_create $block receiver]
odb::dbBox_create $receiver_region $spine_left $spine_low \
  [expr {$spine_left + round($receiver_width * $dbu)}] $spine_high
set receiver_group [odb::dbGroup_create $receiver_region receiver]
set receiver_cells 0
foreach inst [$block getInsts] {
  if {[regexp "^[string map {. \\.} $hierarchy_prefix]u_rx\\.u_skid\\.(captured|accepted|ready_q)" [$inst getName]]} {
    $receiver_group addInst $inst
    incr receiver_cells
  }
}
puts "receiver fence: $receiver_cells cells in the west [format %.1f $receiver_width] um of the spine"
if {$receiver_cells < 338} {
  error "receiver fence: found $receiver_cells capture cells"
}

global_placement -timing_driven -density $placement_density -skip_io

save_stage global_place

# stop on a supply pin left open
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins open, such as [lindex $open_supplies 0]"
}
