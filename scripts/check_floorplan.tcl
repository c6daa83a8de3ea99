# Floorplan and scan targets of a placed level

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/kit.tcl

# A database (.odb) or a DEF of lfs_top, lfs_top8 or lfs_lane, with the level's locked limits.
# CHECK_SETTINGS names the level's flow settings and CHECK_LEFS any views beyond the kit's.
set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
set limits_file $::env(CHECK_LIMITS)
set report_file $::env(CHECK_REPORT)

# targets
# The top's halos, spine and lane array come from its flow settings, which are first held
# to these figures.
set targets [dict create \
  lfs_top [dict create \
    aspect_ratio 1.5 aspect_tolerance 0.005 channel_max 12.0 spine_min 40.0 \
    lane_columns 3 lane_rows 2 pin_edge_reach 1.0 ram_centre_tolerance 0.05 \
    spine_utilization_max 0.70 apb_channel first] \
  lfs_top8 [dict create \
    aspect_ratio 1.5 aspect_tolerance 0.005 channel_max 12.0 spine_min 40.0 \
    lane_columns 4 lane_rows 2 pin_edge_reach 1.0 ram_centre_tolerance 0.05 \
    spine_utilization_max 0.70 apb_channel middle] \
  lfs_lane [dict create \
    aspect_min 0.9 aspect_max 1.1 utilization 0.53 utilization_tolerance 0.05 \
    macro_count 8 macro_edge_reach 0.5 pin_channel_min 8.0 halo 1.0 pin_edge_reach 1.0 \
    chain_count 4]]
if {![dict exists $targets $level]} {
  error "unknown level $level"
}
set target [dict get $targets $level]

set results {}
proc result {item ok detail} {
  global results
  lappend results [list [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
  global results report_file level
  set failed 0
  set out [open $report_file w]
  foreach line $results {
    puts $out [format "%-4s %-28s %s" {*}$line]
    if {[lindex $line 0] eq "FAIL"} {
      incr failed
    }
  }
  set summary "floorplan check $level: [expr {[llength $results] - $failed}] passed, $failed failed"
  puts $out $summary
  close $out
  puts $summary
  exit [expr {$failed > 0 || [llength $results] == 0}]
}

# design
if {[catch {
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $kit_tech_lef
    set extra {}
    if {[info exists ::env(CHECK_LEFS)]} {
      set extra $::env(CHECK_LEFS)
    }
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs $extra] {
      read_lef $lef
    }
    read_def $design
  }
} message]} {
  result design 0 "cannot read $design: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc routing_level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc first_few {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown ", ..."
  }
  return $shown
}

# flow settings
# A derivative's settings source the six-lane top's, so they are read as a file in an
# interpreter of their own, and only the variables that they set are kept.
set settings [dict create]
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  set reader [interp create]
  set before [$reader eval {info globals}]
  if {[catch {$reader eval [list source $::env(CHECK_SETTINGS)]} message]} {
    result settings 0 "cannot read $::env(CHECK_SETTINGS): $message"
  }
  foreach name [$reader eval {info globals}] {
    if {$name ni $before && ![$reader eval [list array exists $name]]} {
      dict set settings $name [$reader eval [list set $name]]
    }
  }
  interp delete $reader
}
set hierarchy_prefix [expr {[dict exists $settings hierarchy_prefix] ? [dict get $settings hierarchy_prefix] : ""}]

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the flow settings give no $name"
  }
  return [dict get $settings $name]
}

# limits
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
set limit_top_layer ""
set limit_supply_layer ""
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits_text -> limit_top_layer
regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_layer
if {$limit_top_layer eq "" || $limit_supply_layer eq ""} {
  result limits 0 "no \[routing\] top_layer and top_supply_layer in $limits_file"
  finish
}

# netlist tracing
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [expr {[is_buffer $inst] || [is_inverter $inst]}]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# input port that reaches a pin through buffers and inverter pairs (and, for clocks, any
# inverters and clock gates)
proc source_port {iterm {clock 0}} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      if {!$clock && $inversions % 2} {
        return "![$driver getName]"
      }
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set iterm [$inst findITerm A]
    } elseif {[is_inverter $inst]} {
      incr inversions
      set iterm [$inst findITerm A]
    } elseif {$clock && [regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# flop that drives a pin through buffers and inverters
proc source_flop {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# scan elements that a net reaches through buffers and inverters: flop SI pins, lane scan
# inputs and scan output ports
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$inst isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list block $inst $index]
      } elseif {[is_repeater $inst] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# edge, position and layer of a port's pin
proc port_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    return [list none 0 0 ""]
  }
  lassign [box_um [lindex $boxes 0]] x0 y0 x1 y1
  set layer [[[lindex $boxes 0] getTechLayer] getName]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$x0 <= $die_x0 + 1e-3} {
    return [list west $x $y $layer]
  } elseif {$x1 >= $die_x1 - 1e-3} {
    return [list east $x $y $layer]
  } elseif {$y0 <= $die_y0 + 1e-3} {
    return [list south $x $y $layer]
  } elseif {$y1 >= $die_y1 - 1e-3} {
    return [list north $x $y $layer]
  }
  return [list inside $x $y $layer]
}

# pins checked against a rule: side, and a range along it
proc check_pins {item patterns side ranges} {
  global signal_ports
  set count 0
  set misses {}
  foreach bterm $signal_ports {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    lassign [port_side $bterm] where x y
    set along [expr {$where in {west east} ? $y : $x}]
    set inside 0
    foreach range $ranges {
      if {$along >= [lindex $range 0] - 1e-3 && $along <= [lindex $range 1] + 1e-3} {
        set inside 1
      }
    }
    if {$where ne $side || !$inside} {
      lappend misses "$name ($where [format %.2f $along])"
    }
  }
  result $item [expr {$count > 0 && [llength $misses] == 0}] \
    "$count pins on the $side edge expected, [llength $misses] elsewhere [first_few $misses]"
}

# clock port of a flop
proc domain_of {inst} {
  return [source_port [$inst findITerm CLK] 1]
}

# A synchronizer's first stage takes its data from a flop of the other clock domain.
proc first_stage {inst} {
  if {[regexp {sync[^./]*[./]stage1} [$inst getName]]} {
    return 1
  }
  set source [source_flop [$inst findITerm D]]
  return [expr {$source ne "" && [domain_of $source] ne [domain_of $inst]}]
}

# walk of one chain: list of {kind name} steps, the last flop and a fault, if any
proc walk_chain {chain} {
  global block
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    return [list {} "" "scan_in\[$chain\] has no net"]
  }
  set net [$in_port getNet]
  set steps {}
  set last ""
  set visited [dict create]
  for {set count 0} {$count < 200000} {incr count} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
      return [list $steps $last "[llength $loads] scan loads after $where"]
    }
    lassign [lindex $loads 0] kind object index
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        return [list $steps $last "ends on $object"]
      }
      return [list $steps $last ""]
    } elseif {[dict exists $visited "[$object getName] $index"]} {
      return [list $steps $last "loops back to [$object getName]"]
    } elseif {$kind eq "flop"} {
      dict set visited "[$object getName] $index" 1
      lappend steps [list flop $object]
      set last $object
      set net [[$object findITerm QN] getNet]
    } else {
      dict set visited "[$object getName] $index" 1
      lappend steps [list block $object $index]
      set last ""
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    }
    if {$net eq "NULL"} {
      return [list $steps $last "open output after [$object getName]"]
    }
  }
  return [list $steps $last "no end after $count steps"]
}

# Checks
# Anything that stops a check midway is a miss of its own.
if {[catch {
  # outline
  set die [box_um [$block getDieArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set aspect [expr {$die_width / $die_height}]

  # cells by kind
  set blocks {}
  set rams {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock]} {
      if {[$master getName] eq "lfs_lane"} {
        lappend blocks $inst
      } else {
        lappend rams $inst
      }
    } else {
      lappend cells $inst
    }
  }

  set unplaced {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$inst getName]
    }
  }
  result placed [expr {[llength $unplaced] == 0}] \
    "[llength $unplaced] of [llength [$block getInsts]] instances unplaced [first_few $unplaced]"

  # supply pins: every one on a net of its own kind
  set misses {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result supply_pins [expr {$supply_pins > 0 && [llength $misses] == 0}] \
    "$supply_pins supply pins, [llength $misses] open or on a net of the other kind [first_few $misses]"

  set signal_ports {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend signal_ports $bterm
  }

  # pin layers
  set top_level [routing_level $limit_top_layer]
  set misses {}
  foreach bterm $signal_ports {
    lassign [port_side $bterm] where x y layer
    if {$where eq "none"} {
      lappend misses "[$bterm getName] (unplaced)"
    } elseif {[routing_level $layer] > $top_level || [routing_level $layer] < 1} {
      lappend misses "[$bterm getName] ($layer)"
    }
  }
  result pin_layers [expr {[llength $misses] == 0}] \
    "[llength $signal_ports] signal pins placed on routing layers up to $limit_top_layer, misses [llength $misses] [first_few $misses]"

  # routing layers
  # The database keeps the flow's routing range; a DEF does not, and then the level's flow
  # settings give it.
  if {[file extension $design] eq ".odb"} {
    set max_level [$block getMaxRoutingLayer]
    set min_level [$block getMinRoutingLayer]
    set source "database"
  } elseif {[dict exists $settings max_routing_layer]} {
    set max_level [routing_level [setting max_routing_layer]]
    set min_level [routing_level [setting min_routing_layer]]
    set source "flow settings"
  } else {
    set max_level 0
    set min_level 0
    set source "neither database nor flow settings"
  }
  result routing_range [expr {$max_level == $top_level && $min_level >= 1 && $min_level < $max_level}] \
    "signal routing levels $min_level to $max_level from the $source, the limit's top layer $limit_top_layer is level $top_level"

  set supply_level [routing_level $limit_supply_layer]
  set worst_signal 0
  set worst_supply 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layer [$via getTopLayer]
          } else {
            set layer [$box getTechLayer]
          }
          set worst_supply [expr {max($worst_supply, [$layer getRoutingLevel])}]
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set worst_signal [expr {max($worst_signal, [[$decoder getLayer] getRoutingLevel])}]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set worst_signal [expr {max($worst_signal, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
      }
    }
  }
  result signal_wiring [expr {$worst_signal <= $top_level}] \
    "highest signal wiring at level $worst_signal (0: none yet), limit $limit_top_layer"
  result supply_wiring [expr {$worst_supply > 0 && $worst_supply <= $supply_level}] \
    "highest supply wiring at level $worst_supply, limit $limit_supply_layer"

  # scan
  set chain_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]

  # full scan: every flop is a scan flop, but for the reset synchronizers, which test
  # mode bypasses
  set flops {}
  set plain {}
  foreach inst $cells {
    if {![is_flop $inst]} {
      continue
    }
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend flops $inst
    } elseif {![regexp "^[string map {. \\.} $hierarchy_prefix]u_(core|apb)_reset\[./\]stage\[123\]" [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  result full_scan [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain] plain flops [first_few $plain]"

  set misses {}
  foreach inst $flops {
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      lappend misses [$inst getName]
    }
  }
  foreach inst $blocks {
    if {[source_port [$inst findITerm scan_en]] ne "scan_en"} {
      lappend misses [$inst getName]
    }
  }
  result scan_enable [expr {[llength $misses] == 0}] \
    "[llength $misses] scan flops or lanes whose SE is not driven from scan_en [first_few $misses]"

  # chains
  set chain_of [dict create]
  set twice {}
  set chain_faults {}
  set chain_steps [dict create]
  set chain_last [dict create]
  for {set chain 0} {$chain < $chain_ports} {incr chain} {
    lassign [walk_chain $chain] steps last fault
    if {$fault ne ""} {
      lappend chain_faults "chain $chain: $fault"
    }
    dict set chain_steps $chain $steps
    dict set chain_last $chain $last
    foreach step $steps {
      if {[lindex $step 0] eq "flop"} {
        set name [[lindex $step 1] getName]
        if {[dict exists $chain_of $name]} {
          lappend twice $name
        }
        dict set chain_of $name $chain
      }
    }
  }
  result chain_ends [expr {$chain_ports > 0 && [llength $chain_faults] == 0}] \
    "$chain_ports chains from scan_in\[k\] to scan_out\[k\], faults [llength $chain_faults] [first_few $chain_faults]"
  set missing {}
  foreach inst $flops {
    if {![dict exists $chain_of [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  result chain_members [expr {[llength $missing] == 0 && [llength $twice] == 0}] \
    "[dict size $chain_of] of [llength $flops] scan flops on chains, [llength $missing] on none [first_few $missing], [llength $twice] twice [first_few $twice]"

  set bad_ends {}
  dict for {chain last} $chain_last {
    if {$last ne "" && [first_stage $last]} {
      lappend bad_ends "chain $chain ([$last getName])"
    }
  }
  result chain_last_flop [expr {[llength $bad_ends] == 0}] \
    "chains ending on a synchronizer's first stage: [llength $bad_ends] [first_few $bad_ends]"

  # level targets
  if {$level in {lfs_top lfs_top8}} {
    set lane_count [llength $blocks]
    set planned_lanes [expr {[dict get $target lane_columns] * [dict get $target lane_rows]}]
    set expected_chains [expr {2 * $planned_lanes + 2}]
    result chain_count [expr {$chain_ports == $expected_chains && $lane_count == $planned_lanes}] \
      "$chain_ports chains for $lane_count lanes, expected 2 NUM_LANES + 2 = $expected_chains"

    # flow settings against the targets
    set misses {}
    foreach {name compare wanted} [list \
        aspect_ratio == [dict get $target aspect_ratio] \
        channel_width <= [dict get $target channel_max] \
        spine_height >= [dict get $target spine_min] \
        lane_columns == [dict get $target lane_columns] \
        lane_rows == [dict get $target lane_rows] \
        max_routing_layer eq $limit_top_layer \
        top_supply_layer eq $limit_supply_layer] {
      if {![dict exists $settings $name]} {
        lappend misses "$name missing"
        continue
      }
      set value [dict get $settings $name]
      switch -- $compare {
        == {set ok [expr {[string is double -strict $value] && $value == $wanted}]}
        <= {set ok [expr {[string is double -strict $value] && $value <= $wanted}]}
        >= {set ok [expr {[string is double -strict $value] && $value >= $wanted}]}
        eq {set ok [expr {$value eq $wanted}]}
      }
      # A spine set to fill takes what the 3:2 die leaves, and is measured below.
      if {$name eq "spine_height" && $value eq "fill"} {
        set ok 1
      }
      if {!$ok} {
        lappend misses "$name $value"
      }
    }
    result flow_settings [expr {[dict size $settings] > 0 && [llength $misses] == 0}] \
      "outline and routing settings against the targets, misses [llength $misses] [first_few $misses]"

    result outline [expr {abs($aspect - [dict get $target aspect_ratio]) <= [dict get $target aspect_tolerance] * [dict get $target aspect_ratio]}] \
      [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]

    # lane array
    if {$lane_count == 0} {
      result lane_array 0 "no lfs_lane instance"
      finish
    }
    set lane_boxes {}
    foreach inst $blocks {
      lappend lane_boxes [concat [list $inst] [box_um [$inst getBBox]]]
    }
    set xs [lsort -real -unique [lmap entry $lane_boxes {format %.3f [lindex $entry 1]}]]
    set ys [lsort -real -unique [lmap entry $lane_boxes {format %.3f [lindex $entry 2]}]]
    result lane_array [expr {[llength $xs] == [dict get $target lane_columns] && [llength $ys] == [dict get $target lane_rows] && $lane_count == [llength $xs] * [llength $ys]}] \
      "$lane_count lanes in [llength $xs] columns at x = $xs and [llength $ys] rows at y = $ys"

    set south_row {}
    set north_row {}
    foreach entry $lane_boxes {
      if {[format %.3f [lindex $entry 2]] == [lindex $ys 0]} {
        lappend south_row $entry
      } else {
        lappend north_row $entry
      }
    }
    set spine_bottom [tcl::mathfunc::max {*}[lmap entry $south_row {lindex $entry 4}]]
    set spine_top [tcl::mathfunc::min {*}[concat $die_y1 [lmap entry $north_row {lindex $entry 2}]]]
    set spine_height [expr {$spine_top - $spine_bottom}]

    # Lanes that share a column register of the load broadcast share a physical column.
    # The register is traced through the buffers that repair may put before each lane.
    set feeds [dict create]
    foreach entry $lane_boxes {
      set pin [[lindex $entry 0] findITerm ld_valid]
      set register [source_flop $pin]
      if {$register ne ""} {
        set feed [$register getName]
      } else {
        set feed [expr {[$pin getNet] eq "NULL" ? "open" : [[$pin getNet] getName]}]
      }
      dict lappend feeds $feed [format %.3f [lindex $entry 1]]
    }
    set misses {}
    dict for {net columns} $feeds {
      if {$net eq "open" || [llength [lsort -unique $columns]] != 1 || [llength $columns] != [dict get $target lane_rows]} {
        lappend misses "$net at x = [lsort -unique $columns]"
      }
    }
    result lane_columns [expr {[dict size $feeds] == [dict get $target lane_columns] && [llength $misses] == 0}] \
      "[dict size $feeds] load registers, each feeding the lanes of one column, misses [first_few $misses]"
    result spine [expr {$spine_height >= [dict get $target spine_min] - 1e-3}] \
      [format "spine %.3f to %.3f um, %.3f um high" $spine_bottom $spine_top $spine_height]

    # channels between columns
    set channels {}
    set misses {}
    set column_edges {}
    foreach x $xs {
      foreach entry $lane_boxes {
        if {[format %.3f [lindex $entry 1]] == $x} {
          lappend column_edges [list [lindex $entry 1] [lindex $entry 3]]
          break
        }
      }
    }
    for {set column 1} {$column < [llength $column_edges]} {incr column} {
      set left [lindex $column_edges [expr {$column - 1}] 1]
      set right [lindex $column_edges $column 0]
      lappend channels [list $left $right]
      set width [expr {$right - $left}]
      if {$width > [dict get $target channel_max] + 1e-3 || $width <= 0} {
        lappend misses [format "%.3f" $width]
      }
    }
    result channels [expr {[llength $channels] > 0 && [llength $misses] == 0}] \
      "channels [lmap channel $channels {format %.3f [expr {[lindex $channel 1] - [lindex $channel 0]}]}] um, at most [dict get $target channel_max], misses [first_few $misses]"

    # orientation: the south row upright, the north row mirrored about x
    set misses {}
    foreach entry $lane_boxes {
      set inst [lindex $entry 0]
      set wanted [expr {$entry in $south_row ? "R0" : "MX"}]
      if {[$inst getOrient] ne $wanted} {
        lappend misses "[$inst getName] [$inst getOrient]"
      }
    }
    result lane_orientation [expr {[llength $misses] == 0}] \
      "south row R0, north row MX, misses [llength $misses] [first_few $misses]"

    # every lane's signal pins on the edge that faces the spine
    set misses {}
    foreach entry $lane_boxes {
      lassign $entry inst x0 y0 x1 y1
      set edge [expr {$entry in $south_row ? $y1 : $y0}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok || abs([um $y] - $edge) > [dict get $target pin_edge_reach]} {
          lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    result lane_pin_edges [expr {[llength $misses] == 0}] \
      "lane pins more than [dict get $target pin_edge_reach] um from the spine edge: [llength $misses] [first_few $misses]"

    # mode-info macros: in the spine, at its middle, pin edges facing away from each other
    set misses {}
    set ram_centre 0.0
    foreach inst $rams {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set ram_centre [expr {$ram_centre + ($x0 + $x1) / 2.0 / [llength $rams]}]
      if {$y0 < $spine_bottom || $y1 > $spine_top} {
        lappend misses "[$inst getName] outside the spine"
      }
    }
    foreach inst $rams {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set edge [expr {($x0 + $x1) / 2.0 < $ram_centre ? $x0 : $x1}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok || abs([um $x] - $edge) > [dict get $target pin_edge_reach]} {
          lappend misses "[$inst getName] [$inst getOrient] pins inward"
          break
        }
      }
    }
    set offset [expr {abs($ram_centre - ($die_x0 + $die_x1) / 2.0)}]
    if {$offset > [dict get $target ram_centre_tolerance] * $die_width} {
      lappend misses [format "pair %.1f um off the middle" $offset]
    }
    result ram_placement [expr {[llength $rams] == 2 && [llength $misses] == 0}] \
      "[llength $rams] mode-info macros ([join [lmap inst $rams {format "%s %s" [$inst getName] [$inst getOrient]}] {, }]), misses [first_few $misses]"

    # keep-outs: standard cells and rows in the spine only, clear of the macros' halos
    set halo_x [setting macro_halo_x]
    set halo_y [setting macro_halo_y]
    set band [list [expr {$spine_bottom + $halo_y}] [expr {$spine_top - $halo_y}]]
    set keep_outs {}
    foreach inst $rams {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      lappend keep_outs [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    }
    set misses {}
    foreach inst $cells {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      set box [box_um [$inst getBBox]]
      if {[lindex $box 1] < [lindex $band 0] - 1e-3 || [lindex $box 3] > [lindex $band 1] + 1e-3} {
        lappend misses [$inst getName]
        continue
      }
      foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
          lappend misses [$inst getName]
          break
        }
      }
    }
    set stray_rows {}
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] x0 y0 x1 y1
      if {$y0 < [lindex $band 0] - 1e-3 || $y1 > [lindex $band 1] + 1e-3} {
        lappend stray_rows [$row getName]
      }
    }
    result keep_outs [expr {[llength $misses] == 0 && [llength $stray_rows] == 0}] \
      [format "cells outside the spine band %.3f to %.3f or in a macro halo: %d %s; rows outside it: %d" \
        {*}$band [llength $misses] [first_few $misses] [llength $stray_rows]]

    # spine utilization
    set row_area 0.0
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] x0 y0 x1 y1
      set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set cell_area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set macro_area 0.0
    foreach inst [concat $blocks $rams] {
      set master [$inst getMaster]
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
    result spine_utilization [expr {$utilization <= [dict get $target spine_utilization_max]}] \
      [format "cells and taps %.0f um2 in %.0f um2 of rows, %.1f%% (limit %.0f%%); with the macros %.1f%% of the die" \
        $cell_area $row_area [expr {100 * $utilization}] [expr {100 * [dict get $target spine_utilization_max]}] \
        [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

    # pin sides
    set spine [list [list $spine_bottom $spine_top]]
    check_pins pins_clock_reset {clk rst_n} west $spine
    check_pins pins_stream {rs_*} west $spine
    check_pins pins_mode_info {mi_*} north $channels
    check_pins pins_result {res_*} east $spine
    # APB comes up the west channel of three columns, and the middle one of four.
    set apb_channel [expr {[dict get $target apb_channel] eq "middle" ? [llength $channels] / 2 : 0}]
    check_pins pins_apb {apb_*} south [lrange $channels $apb_channel $apb_channel]
    check_pins pins_test {scan_* test_mode} south $channels

    # chains: two through each lane, then one for each clock domain of the top
    set lane_names [dict create]
    foreach inst $blocks {
      if {[regexp {u_lane(\d+)$} [$inst getName] -> number]} {
        dict set lane_names $number [$inst getName]
      }
    }
    set misses {}
    for {set chain 0} {$chain < [expr {2 * $lane_count}]} {incr chain} {
      set number [expr {$chain / 2}]
      set lane [expr {[dict exists $lane_names $number] ? [dict get $lane_names $number] : "u_lane$number"}]
      set first [expr {2 * ($chain % 2)}]
      set wanted [list "$lane $first" "$lane [expr {$first + 1}]"]
      set seen [lmap step [dict get $chain_steps $chain] {
        expr {[lindex $step 0] eq "block" ? "[[lindex $step 1] getName] [lindex $step 2]" : [[lindex $step 1] getName]}
      }]
      if {$seen ne $wanted} {
        lappend misses "chain $chain through {$seen}"
      }
    }
    foreach {chain domain} [list [expr {2 * $lane_count}] clk [expr {2 * $lane_count + 1}] apb_pclk] {
      set count 0
      foreach step [dict get $chain_steps $chain] {
        if {[lindex $step 0] ne "flop"} {
          lappend misses "chain $chain passes [[lindex $step 1] getName]"
        } elseif {[domain_of [lindex $step 1]] ne $domain} {
          lappend misses "chain $chain holds [[lindex $step 1] getName] of [domain_of [lindex $step 1]]"
        } else {
          incr count
        }
      }
      if {$count == 0} {
        lappend misses "chain $chain has no $domain flop"
      }
    }
    result chain_plan [expr {[llength $misses] == 0}] \
      "lane chains 2i and 2i+1 through lane i, chain [expr {2 * $lane_count}] clk and [expr {2 * $lane_count + 1}] apb_pclk flops only, misses [llength $misses] [first_few $misses]"
  } else {
    result chain_count [expr {$chain_ports == [dict get $target chain_count]}] \
      "$chain_ports chains, expected [dict get $target chain_count]"

    result outline [expr {$aspect >= [dict get $target aspect_min] && $aspect <= [dict get $target aspect_max]}] \
      [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]

    # macros in one row along the south edge, each pin edge facing a channel
    set misses {}
    set boxes [lsort -real -index 1 [lmap inst $rams {concat [list $inst] [box_um [$inst getBBox]]}]]
    foreach entry $boxes {
      lassign $entry inst x0 y0 x1 y1
      if {$y0 - $die_y0 > [dict get $target macro_edge_reach]} {
        lappend misses "[$inst getName] [format %.2f $y0] um above the south edge"
      }
    }
    for {set index 0} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes $index] inst x0 y0 x1 y1
      set west 0
      set east 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {abs([um $x] - $x0) <= 1.0} {
          incr west
        } else {
          incr east
        }
      }
      if {$west > 0 && $east > 0} {
        lappend misses "[$inst getName] has pins on two edges"
        continue
      }
      if {$west > 0} {
        set neighbour [expr {$index > 0 ? [lindex $boxes [expr {$index - 1}] 3] : $die_x0}]
        set channel [expr {$x0 - $neighbour}]
      } else {
        set neighbour [expr {$index < [llength $boxes] - 1 ? [lindex $boxes [expr {$index + 1}] 1] : $die_x1}]
        set channel [expr {$neighbour - $x1}]
      }
      if {$channel < [dict get $target pin_channel_min]} {
        lappend misses [format "%s %s faces %.2f um" [$inst getName] [$inst getOrient] $channel]
      }
    }
    result macro_row [expr {[llength $rams] == [dict get $target macro_count] && [llength $misses] == 0}] \
      "[llength $rams] macros along the south edge with pin edges on channels of at least [dict get $target pin_channel_min] um, misses [llength $misses] [first_few $misses]"

    # keep-outs: no standard cell within the halo of a macro
    set halo [dict get $target halo]
    set misses {}
    foreach inst $cells {
      set box [box_um [$inst getBBox]]
      foreach entry $boxes {
        lassign $entry macro x0 y0 x1 y1
        if {[overlaps $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
          lappend misses [$inst getName]
          break
        }
      }
    }
    result keep_outs [expr {[llength $misses] == 0}] \
      "cells within $halo um of a macro: [llength $misses] [first_few $misses]"

    # utilization, macros counted
    set area 0.0
    foreach inst [concat $cells $rams] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$area / ($die_width * $die_height)}]
    result utilization [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
      [format "cells, taps and macros %.0f um2 of %.0f um2, %.1f%% (target %.0f +- %.0f)" $area [expr {$die_width * $die_height}] \
        [expr {100 * $utilization}] [expr {100 * [dict get $target utilization]}] [expr {100 * [dict get $target utilization_tolerance]}]]

    check_pins pins_north {*} north [list [list $die_x0 $die_x1]]

    set misses {}
    dict for {chain steps} $chain_steps {
      foreach step $steps {
        if {[lindex $step 0] ne "flop"} {
          lappend misses "chain $chain passes [[lindex $step 1] getName]"
        }
      }
    }
    result chain_plan [expr {[llength $misses] == 0}] "chains hold flops only, misses [first_few $misses]"
  }
} message]} {
  result check 0 "stopped: $message"
}

finish
