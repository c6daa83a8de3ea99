# Procedures of the kit-update ECO, shared by both levels

set kit_update $::env(KIT_UPDATE_DIR)
set rules $kit_update/rcx_patterns.rules

set banned_cells {}
set channel [open $kit_update/banned_cells.txt]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    dict set banned_cells [lindex [split $line \t] 0] 1
  }
}
close $channel
if {[dict size $banned_cells] == 0} {
  error "eco: $kit_update/banned_cells.txt lists no cell"
}

# Banned cells of the libraries that this session has read
proc banned_lib_cells {} {
  global banned_cells
  set found {}
  foreach name [dict keys $banned_cells] {
    foreach cell [get_lib_cells -quiet */$name] {
      lappend found $cell
    }
  }
  return $found
}

proc banned_instances {} {
  global banned_cells
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned_cells [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Masters by instance, fill left out, to find what the ECO changed
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}

proc changed_instances {start} {
  set changed {}
  dict for {name master} [cell_masters] {
    if {![dict exists $start $name] || [dict get $start $name] ne $master} {
      lappend changed $name
    }
  }
  return $changed
}

proc removed_instances {start} {
  set now [cell_masters]
  set removed {}
  foreach name [dict keys $start] {
    if {![dict exists $now $name]} {
      lappend removed $name
    }
  }
  return $removed
}

# Setup and hold of the functional mode, and hold of shift, at both corners
# The level's own command puts the session into a mode (func, shift) or
# back to the free scan enable that hold repair works with.
proc timing_figures {file mode_command} {
  set figures [dict create]
  file delete $file
  foreach mode {func shift} {
    {*}$mode_command $mode
    foreach corner {SS FF} {
      if {$mode eq "func"} {
        dict set figures ${mode}_${corner}_setup [format %.1f [worst_slack -max -scene $corner]]
      }
      dict set figures ${mode}_${corner}_hold [format %.1f [worst_slack -min -scene $corner]]
      set channel [open $file a]
      puts $channel "mode $mode corner $corner"
      close $channel
      report_check_types -scenes $corner -max_delay -min_delay -digits 1 >> $file
    }
  }
  {*}$mode_command free
  return $figures
}

# Whether the figures ask for repair
proc repair_needed {figures setup_margin hold_margin} {
  set needed [expr {[llength [banned_instances]] > 0}]
  dict for {key slack} $figures {
    if {[string match *_setup $key] && $slack < $setup_margin} {
      set needed 1
    }
    if {[string match *_hold $key] && $slack < $hold_margin} {
      set needed 1
    }
  }
  return $needed
}

# Banned cells
# An AOI or OAI cell with a three-input stage has no allowed cell of like
# pins, so it is split into AND or OR gates, one for each group of two or
# more inputs, ahead of a NOR or NAND gate. Repair sizes them afterwards.
proc swap_banned_cells {} {
  set block [ord::get_db_block]
  set gates {AND2 AND2x2 AND3 AND3x1 OR2 OR2x2 OR3 OR3x1 NOR2 NOR2x1 NOR3 NOR3x1 NAND2 NAND2x1 NAND3 NAND3x1}
  # Instances are found again by name, since a handle may not outlive the
  # cells destroyed before it.
  foreach name [lmap inst [banned_instances] {$inst getName}] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(AOI|OAI)\d+x\w+_ASAP7_75t_(R|L)$} $master -> kind flavour]} {
      error "eco: no allowed replacement for $name ($master)"
    }
    set inputs [dict create]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        dict lappend inputs [string index [$mterm getName] 0] [$mterm getName]
      }
    }
    set location [$inst getLocation]
    set output [[$inst findITerm Y] getNet]
    set stage_nets {}
    set index 0
    foreach letter [lsort [dict keys $inputs]] {
      set pins [lsort [dict get $inputs $letter]]
      if {[llength $pins] == 1} {
        lappend stage_nets [[$inst findITerm [lindex $pins 0]] getNet]
        continue
      }
      set cell [dict get $gates [expr {$kind eq "AOI" ? "AND" : "OR"}][llength $pins]]
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour] ${name}_group$index]
      set net [odb::dbNet_create $block ${name}_group${index}_out]
      foreach pin $pins gate_pin [lrange {A B C} 0 [llength $pins]-1] {
        [$gate findITerm $gate_pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm Y] connect $net
      $gate setLocation {*}$location
      $gate setPlacementStatus PLACED
      lappend stage_nets $net
      incr index
    }
    set cell [dict get $gates [expr {$kind eq "AOI" ? "NOR" : "NAND"}][llength $stage_nets]]
    odb::dbInst_destroy $inst
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour] $name]
    foreach net $stage_nets gate_pin [lrange {A B C} 0 [llength $stage_nets]-1] {
      [$gate findITerm $gate_pin] connect $net
    }
    [$gate findITerm Y] connect $output
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    puts "eco: $name ($master) split into [expr {$index + 1}] cells"
  }
}

# Placement around the changes
# Every unchanged cell is locked while the placer legalizes, so that only
# new and resized cells move, and gets its own status back afterwards.
proc lock_unchanged {changed} {
  global held_status
  set held_status [dict create]
  set free [dict create]
  foreach name $changed {
    dict set free $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $free [$inst getName]] && $status eq "PLACED"} {
      dict set held_status [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_unchanged {} {
  global held_status
  set block [ord::get_db_block]
  dict for {name status} $held_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Wires of the nets on changed cells are taken out, so that the router
# draws them again to the new pins.
proc reroute_nets_of {changed} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count nets taken out for routing again"
}

# One round of the ECO on the routed layout
# Fill comes out so that new and larger cells find room, and goes back in
# once the router is done.
proc repair_layout {mode_command setup_margin hold_margin drc_report} {
  set start [cell_masters]
  remove_fillers
  global_route -start_incremental
  swap_banned_cells

  {*}$mode_command func
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  {*}$mode_command free
  repair_timing -hold -hold_margin $hold_margin

  set changed [changed_instances $start]
  lock_unchanged $changed
  detailed_placement
  unlock_unchanged
  check_placement -verbose
  reroute_nets_of $changed
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1

  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
