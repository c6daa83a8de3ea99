# Lane clock tree, repair at both corners and detailed placement

source flow/lane/corners.tcl
read_db $::env(LANE_DIR)/3_place.odb
set ::env(SDC_FREE_SCAN_ENABLE) 1
read_sdc $::env(LANE_SDC)
source $kit_wire_rc
set_wire_rc -clock -layer M5
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LANE_DIR)/reports

# Net names
# The scan enable tree names each buffer and its output net alike. A
# Verilog reader refuses a wire and an instance of one name, and a SPEF
# node of such a net is read as the buffer's pin, so the net is renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "cts: $renamed nets renamed apart from their drivers"

# SRAM clock pins off the tree
# The macros' views ask 50 ps of hold at every corner, more than a flop's
# clock to output gives at FF. Their clock pins are kept off the tree and
# later fed from it about 50 ps ahead of the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "cts: [$inst getName]/clk is not on clk"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}

# Tree
# LVT buffers keep the insertion short. Leaves aim at 50 ps of slew at SS,
# which keeps the clock pins well under 60 ps at the typical corner.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25 \
  -max_sink_slew 50
estimate_parasitics -placement

# Mean register arrival
# The SRAMs are off the clock here, so their pins have no arrival.
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  puts "cts: mean arrival over $count register clock pins"
  return [expr {$total / $count}]
}

# Tree nets with the slow arrival at their drivers
proc tree_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst_name [[$iterm getInst] getName]
        set arrival [get_property [get_pins $inst_name/[[$iterm getMTerm] getName]] arrival_max_rise]
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net $arrival $x $y]
      }
    }
  }
  if {![llength $taps]} {
    error "cts: no tree nets found"
  }
  return $taps
}

# SRAM taps
# Each macro gets the tree net whose arrival, plus its buffer, comes nearest
# to 50 ps before the mean, with nearby nets preferred (0.5 ps a micron).
# A second pass corrects each choice by the buffer delay it really showed.
set sram_lead 50.0
set tap_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set mean [mean_register_arrival]
set target [expr {$mean - $sram_lead}]
set taps [tree_taps]
set buffer_delay {}
foreach iterm $sram_pins {
  dict set buffer_delay [[$iterm getInst] getName] 20.0
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach iterm $sram_pins {
    set macro [$iterm getInst]
    set name [$macro getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival + [dict get $buffer_delay $name] - $target) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    set buffer_name "sram_clock_[string map {. _ \[ _ \] _} $name]"
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block $tap_buffer_master $buffer_name]
      set sram_net [odb::dbNet_create $block "${buffer_name}_net"]
      $sram_net setSigType CLOCK
      [$buffer findITerm Y] connect $sram_net
      $iterm connect $sram_net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 0]
    dict set chosen $name [list $buffer [lindex $best 1]]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  foreach iterm $sram_pins {
    set name [[$iterm getInst] getName]
    lassign [dict get $chosen $name] buffer tap_arrival
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    dict set buffer_delay $name [expr {$arrival - $tap_arrival}]
  }
}
set fp [open $reports/4_cts_sram_clock.txt w]
puts $fp [format "mean register arrival at SS %.1f ps, SRAM target %.1f ps" $mean $target]
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts $fp [format "%-28s %6.1f ps, %+6.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
}
close $fp

# Ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Hold is repaired to 10 ps at both corners: a few ps for routing, and 5 ps
# because hold inside the lane reads worse when the top is timed flat.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# Legal placement
detailed_placement
optimize_mirroring
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Results
estimate_parasitics -placement
proc note {file text} {
  set fp [open $file a]
  puts $fp $text
  close $fp
}
file delete $reports/4_cts.txt
note $reports/4_cts.txt "instances [llength [$block getInsts]]"
report_design_area >> $reports/4_cts.txt
report_worst_slack -max -digits 1 >> $reports/4_cts.txt
report_tns -digits 1 >> $reports/4_cts.txt
report_worst_slack -min -digits 1 >> $reports/4_cts.txt
foreach corner {SS FF} {
  note $reports/4_cts.txt "corner $corner"
  note $reports/4_cts.txt "setup"
  report_check_types -scenes $corner -max_delay -digits 1 >> $reports/4_cts.txt
  note $reports/4_cts.txt "hold"
  report_check_types -scenes $corner -min_delay -digits 1 >> $reports/4_cts.txt
  report_clock_latency -scenes $corner -digits 1 >> $reports/4_cts.txt
  report_clock_skew -scenes $corner -digits 1 >> $reports/4_cts.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
write_db $::env(LANE_DIR)/4_cts.odb
write_def $::env(LANE_DIR)/4_cts.def
