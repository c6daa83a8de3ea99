# Altered copies of a top's placed DEF, each breaking one target of check_floorplan.tcl

lassign $argv placed settings folder

set handle [open $placed]
set original [split [read -nonewline $handle] "\n"]
close $handle

# one line a copy: its name, the item that must fail on it and the settings to check it with
set cases [open $folder/cases.txt w]

proc write_case {name lines item {case_settings ""}} {
  global folder cases original settings
  if {$case_settings eq "" && $lines eq $original} {
    error "$name: the alteration changed nothing"
  }
  set handle [open $folder/$name.def w]
  puts $handle [join $lines "\n"]
  close $handle
  puts $cases [list $name $item [expr {$case_settings eq "" ? $settings : $case_settings}]]
}

proc first_line {lines pattern} {
  set index [lsearch -regexp $lines $pattern]
  if {$index < 0} {
    error "no line matches $pattern"
  }
  return $index
}

# Lane names may carry the derivative's hierarchy (u_top.u_lane1).

# a north lane left upright
set lines $original
set index [first_line $lines {^ *- (\S+\.)?u_lane1 lfs_lane .* FS ;$}]
lset lines $index [regsub { FS ;$} [lindex $lines $index] { N ;}]
write_case upright_north_lane $lines lane_orientation

# two lanes of different columns swapped
set lines $original
set first [first_line $lines {^ *- (\S+\.)?u_lane1 lfs_lane }]
set second [first_line $lines {^ *- (\S+\.)?u_lane2 lfs_lane }]
regexp {\( -?\d+ -?\d+ \) \w+ ;$} [lindex $lines $first] first_place
regexp {\( -?\d+ -?\d+ \) \w+ ;$} [lindex $lines $second] second_place
lset lines $first [string map [list $first_place $second_place] [lindex $lines $first]]
lset lines $second [string map [list $second_place $first_place] [lindex $lines $second]]
write_case swapped_lanes $lines lane_columns

# one scan input moved from its chain to scan_en
set lines $original
set index [first_line $lines {\( \S+ SI \)}]
regexp {\( \S+ SI \)} [lindex $lines $index] pin
lset lines $index [string map [list $pin ""] [lindex $lines $index]]
set enable [first_line $lines {^ *- scan_en \( PIN scan_en \)}]
lset lines $enable [string map [list "( PIN scan_en )" "( PIN scan_en ) $pin"] [lindex $lines $enable]]
write_case broken_chain $lines chain_ends

# the APB chain's output taken from a synchronizer's first stage
set lines $original
set chain [expr {[llength [lsearch -all -regexp $lines {^ *- scan_in\[\d+\] \+ NET }]] - 1}]
set port "scan_out\[$chain\]"
set target [first_line $lines {^ *- .*sync\S*stage1\S* QN \)}]
set net [lindex [lindex $lines $target] 1]
set declaration [first_line $lines "^ *- [string map {[ \\[ ] \\]} $port] \\+ NET "]
lset lines $declaration [regsub {\+ NET \S+} [lindex $lines $declaration] "+ NET $net"]
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[string first "( PIN $port )" [lindex $lines $index]] >= 0} {
    lset lines $index [string map [list "( PIN $port )" ""] [lindex $lines $index]]
  }
}
lset lines $target [regsub { QN \)} [lindex $lines $target] " QN ) ( PIN $port )"]
write_case chain_ends_on_synchronizer $lines chain_last_flop

# a result pin on the west edge
set lines $original
set index [first_line $lines {^ *- res_valid \+ NET }]
set placed_line [lsearch -start $index -regexp $lines {\+ PLACED \(}]
lset lines $placed_line [regsub {\( \d+ } [lindex $lines $placed_line] {( 0 }]
write_case result_pin_west $lines pins_result

# a standard cell moved onto a lane
set lines $original
set components [first_line $lines {^COMPONENTS }]
set index [lsearch -start $components -regexp $lines {_ASAP7_75t_\S+ \+ PLACED \(}]
lset lines $index [regsub {\+ PLACED \( \d+ \d+ \)} [lindex $lines $index] {+ PLACED ( 60000 50000 )}]
write_case cell_on_lane $lines keep_outs

# every cell's VDD pin left open
set lines $original
set index [first_line $lines {^ *- VDD .*\( \* VDD \)}]
lset lines $index [string map {"( * VDD )" ""} [lindex $lines $index]]
write_case open_supply $lines supply_pins

# flow settings with a channel wider than the limit
# Settings that take the channel from another file source it and then widen it.
set handle [open $settings]
set text [read $handle]
close $handle
set wide $folder/wide_channel_settings.tcl
set handle [open $wide w]
if {[regexp -line {^set channel_width } $text]} {
  puts -nonewline $handle [regsub -line {^set channel_width .*$} $text {set channel_width 14.0}]
} else {
  puts $handle [list source [file normalize $settings]]
  puts $handle "set channel_width 14.0"
}
close $handle
write_case wide_channel $original flow_settings $wide

close $cases
