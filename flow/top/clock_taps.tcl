# Clock arrivals, early taps for the mode-info macros and the stage reports

set tap_count 0

# arrival at a pin, midway between early and late, for the rising edge of clock
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# {pin arrival} of every rising-edge flop clocked by clock, so clock gates and macros are left out
proc register_arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} {
      continue
    }
    set time [pin_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend found [get_full_name $pin] $time
    }
  }
  return $found
}

proc mean_register_arrival {clock corner} {
  set times [dict values [register_arrivals $clock $corner]]
  if {![llength $times]} {
    error "no register of $clock has an arrival at $corner"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# nets of the clock network below a port, through the tree's buffers and inverters
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Tap for a macro clock pin on the clk tree, as near the target arrival as the tree allows.
# The pin hangs on a buffer of its own beside it, so its load and wire do not slow the
# registers on the tapped net. Nets are first ranked by the arrival at their sink nearest the
# pin, every micron between counting as a quarter picosecond, with about 40 ps for the
# buffer. The buffer is then tried on the best few, and stays on the one that brings the pin
# closest to the target.
proc early_tap {iterm target corner} {
  global tap_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [iterm_location $iterm] pin_x pin_y

  set ranked {}
  foreach net [clock_tree_nets clk] {
    set nearest ""
    set nearest_distance 1e9
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      lassign [iterm_location $sink] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest $sink
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set time [pin_arrival [get_pins [iterm_name $nearest]] clk $corner]
    if {$time ne ""} {
      lappend ranked [list $net [expr {abs($time + 40.0 - $target) + 0.25 * $nearest_distance}]]
    }
  }
  if {![llength $ranked]} {
    error "no clk tree net for [[$iterm getInst] getName]"
  }

  # buffer just outside the macro, on the side of its pins
  incr tap_count
  set name "macro_clock_tap_$tap_count"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
  set box [[$iterm getInst] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set side [expr {$pin_x < $middle ? -1 : 1}]
  set edge [expr {($side < 0 ? [$box xMin] : [$box xMax]) / double($dbu)}]
  set x [expr {$edge + $side * 4.0}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  # A net named as its cell would stop netlist readers that keep one name space.
  set output [odb::dbNet_create $block "macro_clock_net_$tap_count"]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set input [$buffer findITerm A]

  set pin [iterm_name $iterm]
  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 7] {
    set net [lindex $candidate 0]
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival [get_pins $pin] clk $corner] - $target)}]
    $input disconnect
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $input connect $best
  set_dont_touch [get_cells $name]
  estimate_parasitics -placement
  return $best
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insertion delay that a macro's timing view gives its clock pin, for a rising edge of the
# given slew. The table is read by the slew index and interpolated.
proc view_insertion {file pin slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $file"
  }
  set body [string range $text $start end]
  set at [string first "timing_type : max_clock_tree_path;" $body]
  if {$at < 0} {
    error "no insertion delay for $pin in $file"
  }
  set body [string range $body $at end]
  if {[regexp {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body -> value]} {
    return $value
  }
  if {![regexp {cell_rise\(([^)]*)\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)} $body -> template index values]} {
    error "insertion delay table for $pin in $file not understood"
  }
  if {$index eq ""} {
    set pattern "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> index]} {
      error "table template $template in $file not understood"
    }
  }
  set index [split $index ,]
  set values [split $values ,]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set point 1} {$point < [llength $index]} {incr point} {
    set low [lindex $index [expr {$point - 1}]]
    set high [lindex $index $point]
    if {$slew <= $high} {
      set share [expr {double($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values [expr {$point - 1}]] * (1 - $share) + [lindex $values $point] * $share}]
    }
  }
  return [lindex $values end]
}

# greatest rising slew at a pin in one corner
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
    error "slew at [get_full_name $pin] not understood: $text"
  }
  return $high
}

# registers of a clock that capture from or launch to a port, ignoring clock, reset and test
# control inputs
proc port_registers {clock} {
  set skip {clk apb_pclk rst_n apb_presetn scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set arrivals [register_arrivals $clock SS]
  set result {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[dict exists $arrivals [get_full_name $pin]]} {
        lappend result [get_full_name $pin]
      }
    }
  }
  return [lsort -unique $result]
}

# Stage report: slack by corner, and where each clock arrives
proc report_stage {stage} {
  global build_dir
  set file [open $build_dir/reports/$stage.txt w]
  foreach corner {SS FF} {
    puts $file [format "%s setup worst slack %.1f ps" $corner [worst_slack -max -scene $corner]]
    puts $file [format "%s hold worst slack %.1f ps" $corner [worst_slack -min -scene $corner]]
  }
  puts $file [format "SS setup total negative slack %.1f ps" [total_negative_slack -max -scene SS]]

  foreach clock {clk apb_pclk} {
    set port_pins [port_registers $clock]
    foreach corner {SS FF} {
      set arrivals [register_arrivals $clock $corner]
      set times [lsort -real [dict values $arrivals]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $file [format "%s %s registers %d: arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
        $clock $corner [llength $times] [lindex $times 0] [lindex $times end] $mean \
        [expr {[lindex $times end] - [lindex $times 0]}]]
      set worst 0.0
      foreach pin $port_pins {
        set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
      }
      puts $file [format "%s %s port registers %d: farthest %.1f ps from the mean" \
        $clock $corner [llength $port_pins] $worst]
      if {$clock ne "clk"} {
        continue
      }
      set view [expr {$corner eq "SS" ? $::env(TOP_LANE_LIB) : $::env(TOP_LANE_LIB_FAST)}]
      foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lfs_lane"] {get_full_name $cell}]] {
        set lane_pin [get_pins $lane/clk]
        set pin_time [pin_arrival $lane_pin clk $corner]
        set insertion [view_insertion $view clk [pin_slew $lane_pin $corner]]
        puts $file [format "%s %s lane %s: clock pin %.1f ps, view insertion %.1f ps, lane registers %.1f ps, %.1f ps from the mean" \
          $clock $corner $lane $pin_time $insertion [expr {$pin_time + $insertion}] \
          [expr {$pin_time + $insertion - $mean}]]
      }
      foreach ram [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram7_128x64"] {get_full_name $cell}]] {
        set pin_time [pin_arrival [get_pins $ram/clk] clk $corner]
        puts $file [format "%s %s macro %s: clock pin %.1f ps, %.1f ps before the mean" \
          $clock $corner $ram $pin_time [expr {$mean - $pin_time}]]
      }
    }
  }
  close $file

  report_checks -scene SS -path_delay max -group_path_count 20 -format full_clock_expanded > $build_dir/reports/${stage}_setup.rpt
  foreach corner {SS FF} {
    report_checks -scene $corner -path_delay min -group_path_count 20 -format full_clock_expanded > $build_dir/reports/${stage}_hold_$corner.rpt
  }
  report_check_types -scenes SS -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_electrical.rpt
  report_clock_skew -scenes SS > $build_dir/reports/${stage}_skew.rpt
  report_design_area > $build_dir/reports/${stage}_area.rpt
}

# hold of the shift mode, added to the stage report
proc report_shift_hold {stage} {
  global build_dir
  set file [open $build_dir/reports/$stage.txt a]
  foreach corner {SS FF} {
    puts $file [format "%s hold worst slack in the shift mode %.1f ps" $corner [worst_slack -min -scene $corner]]
  }
  close $file
  foreach corner {SS FF} {
    report_checks -scene $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/${stage}_shift_hold_$corner.rpt
  }
}

# Inputs that the RTL leaves unread (apb_pwdata[31:2]) have a port delay but no load. Once the
# port delays name a reference pin, the timer lists such a port as an unconstrained endpoint,
# so the check on constraints is made here with exactly those ports set aside.
proc check_constrained {} {
  set block [ord::get_db_block]
  with_output_to_variable text {set ::constraints_clean [check_setup -unconstrained_endpoints -no_clock -verbose]}
  if {$::constraints_clean} {
    return
  }
  set unexpected {}
  set unread {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend unread $name
        continue
      }
    }
    lappend unexpected $name
  }
  if {[llength $unexpected] || ![llength $unread]} {
    error "constraints: [llength $unexpected] unconstrained endpoints or unclocked registers, such as [lindex $unexpected 0]\n$text"
  }
  puts "constraints: [llength $unread] unread inputs set aside, such as [lindex $unread 0]"
}
