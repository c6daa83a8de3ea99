# Global placement of the spine logic

source [file dirname [info script]]/common.tcl
load_stage scan_swap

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
