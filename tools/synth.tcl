# Synthesis of one level by gatesyn, set up by the SYNTH_ variables of tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set rtl $::env(SYNTH_RTL)
set sdc $::env(SYNTH_SDC)
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
file mkdir $out/reports

source flow/common/kit.tcl
set_thread_count $threads

# Libraries
# The slow corner sets the cells, and the macros' views come last because
# the first library sets the units (ps and fF).
read_liberty {*}$kit_slow_libs
read_liberty {*}$kit_macro_libs
# A level built on the updated kit is never offered a cell that the update
# bans: SYNTH_BANNED names the list, one cell first on each line.
set banned {}
if {[info exists ::env(SYNTH_BANNED)] && $::env(SYNTH_BANNED) ne ""} {
  set channel [open $::env(SYNTH_BANNED)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend banned [lindex [split $line \t] 0]
    }
  }
  close $channel
  if {![llength $banned]} {
    error "synthesis: $::env(SYNTH_BANNED) lists no cell"
  }
}
set_dont_use [concat $kit_dont_use {SDF*} $banned]
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_macro_lefs

# Registers
# Registers keep their names and their polarity, and none is dropped or
# merged for being constant or equal, so that the sign-off check of the
# netlist against the RTL can pair them and layout can swap them for scan
# flops one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set read_words [list -top $top -ignore_assertions]
foreach module $blackboxes {
  lappend read_words -blackbox $module
}
read_rtl {*}$read_words {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages

# Results
write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt

# Cell summary
set total 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set flops 0
set clock_gates 0
set buffers 0
set inverters 0
array set flavour_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[string match fakeram* $master] || $master in $blackboxes} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr total
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  } elseif {[string match ICG* $master]} {
    incr clock_gates
  } elseif {[string match BUF* $master]} {
    incr buffers
  } elseif {[string match INV* $master]} {
    incr inverters
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    incr flavour_count($flavour)
  }
}
set summary [open $out/reports/summary.txt w]
puts $summary "cells $total"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
puts $summary "buffers $buffers"
puts $summary "inverters $inverters"
puts $summary "rvt $flavour_count(R)"
puts $summary "lvt $flavour_count(L)"
puts $summary "slvt $flavour_count(SL)"
puts $summary [format "slvt_pct %.1f" [expr {$total ? 100.0 * $flavour_count(SL) / $total : 0.0}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary "ideal_clock_worst_slack_ps [worst_slack -max]"
puts $summary "ideal_clock_total_negative_slack_ps [total_negative_slack -max]"
close $summary
