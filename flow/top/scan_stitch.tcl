# Scan stitch: the top's own chains, ordered by location after global placement

source [file dirname [info script]]/common.tcl
load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chain numbers follow the lane chains: two for each lane, then the core clock domain,
# then the APB domain.
set lane_count [llength [get_cells -filter "ref_name == lfs_lane"]]
set chains [dict create clk [expr {2 * $lane_count}] apb_pclk [expr {2 * $lane_count + 1}]]

# clock domain of a flop
# Walks up the clock net through buffers, inverters and clock gates to a port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan flops by domain
set members [dict create clk {} apb_pclk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $members $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not from clk or apb_pclk"
  }
  dict lappend members $port $inst
  dict set domain_of [$inst getName] $port
}

# A chain must not end on the first stage of a synchronizer, whose data comes from a flop
# of the other clock domain, nor on a flop whose output already drives a port.
proc can_end_chain {inst domain_of} {
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && [dict exists $domain_of [$source getName]]} {
    if {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]} {
      return 0
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
    return 0
  }
  return 1
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order: a serpentine over an even number of horizontal bands, starting at the end of the
# spine nearer the chain's ports, so the chain also comes back there.
proc serpentine {flops start_x} {
  set points {}
  foreach inst $flops {
    lappend points [concat [list $inst] [centre $inst]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
  set bands [expr {2 * max(1, round(sqrt([llength $points] * $height / (3.0 * $width)) / 2.0))}]
  set band_height [expr {$height / $bands + 1e-6}]
  set from_west [expr {abs($start_x - [lindex $xs 0]) <= abs($start_x - [lindex $xs end])}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set row {}
    foreach point $points {
      if {int(([lindex $point 2] - [lindex $ys 0]) / $band_height) == $band} {
        lappend row $point
      }
    }
    set eastward [expr {($band % 2 == 0) == $from_west}]
    set row [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $row]
    foreach point $row {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low. The tie is cut off, and a buffer from the
# chain's last flop drives the port.
proc free_output_port {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
      foreach iterm $drivers {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          foreach other [$inst getITerms] {
            $other disconnect
          }
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $net
    }
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {domain chain} $chains {
  set flops [dict get $members $domain]
  if {[llength $flops] == 0} {
    error "no scan flops in the $domain domain"
  }
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in_x [expr {[[[$block findBTerm $in_name] getBBox] xMin] / double($dbu)}]
  set order [serpentine $flops $in_x]

  # move a flop that may end the chain to the end
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[can_end_chain [lindex $order $index] $domain_of]} {
      break
    }
  }
  if {$index < 0} {
    error "no flop of the $domain domain may end a chain"
  }
  set last [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $last]]

  set previous [port_net $in_name]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [free_output_port $out_name]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  set location [centre $last]
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain ($domain): [llength $order] flops, ends on [$last getName]"
}

global_connect

save_stage scan_stitch

# Scan inputs are open until here, so unconstrained endpoints are looked for only now.
if {![check_setup -unconstrained_endpoints -no_clock -verbose]} {
  error "unconstrained endpoints or unclocked registers after the scan stitch"
}
