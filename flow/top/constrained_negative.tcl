# Negative test of check_constrained: on the clock tree's database it must pass, and with one
# flop cut off its clock it must fail.

source [file dirname [info script]]/common.tcl
source $flow_dir/clock_taps.tcl

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
check_constrained
puts "unaltered database: passed"

set flop [lindex [get_cells -filter "ref_name =~ SDFH*"] 0]
set iterm [[ord::get_db_block] findInst [get_full_name $flop]]
[$iterm findITerm CLK] disconnect
if {[catch {check_constrained} message]} {
  puts "flop [get_full_name $flop] off its clock: failed as expected"
  puts [lindex [split $message "\n"] 0]
} else {
  error "flop [get_full_name $flop] off its clock: the check passed"
}
