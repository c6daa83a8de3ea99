# Setup common to the top's stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
# A configuration names its own settings, which start from the six-lane top's.
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
} else {
  source $flow_dir/settings.tcl
}

set build_dir $::env(TOP_DIR)
set_thread_count $::env(TOOL_THREADS)

# Without a timing view of the lane, the lanes are black boxes and every path into or out
# of them goes untimed.
set liberty_files [concat $kit_slow_libs $kit_macro_libs]
set lanes_timed [expr {[info exists ::env(TOP_LANE_LIB)] && $::env(TOP_LANE_LIB) ne ""}]
if {$lanes_timed} {
  lappend liberty_files $::env(TOP_LANE_LIB)
}

# Repair adds no scan flops or clock gates of its own.
set dont_use_cells [concat $kit_dont_use {SDF* ICG*}]

# A level built on the updated kit takes its technology LEF, its layer RC table and its
# extraction rules from the kit-update copy named by TOP_UPDATED_KIT, and repair is never
# offered a banned cell.
if {[info exists ::env(TOP_UPDATED_KIT)] && $::env(TOP_UPDATED_KIT) ne ""} {
  set updated_kit $::env(TOP_UPDATED_KIT)
  set kit_tech_lef $updated_kit/[file tail $kit_tech_lef]
  set kit_wire_rc $updated_kit/setRC.tcl
  set kit_rcx_rules $updated_kit/rcx_patterns.rules
  set channel [open $updated_kit/banned_cells.txt]
  set updated_kit_banned {}
  set banned_count 0
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend updated_kit_banned [lindex [split $line \t] 0]
      incr banned_count
    }
  }
  close $channel
  foreach file [list $kit_tech_lef $kit_wire_rc $kit_rcx_rules] {
    if {![file exists $file]} {
      error "updated kit: no $file"
    }
  }
  if {$banned_count == 0} {
    error "updated kit: $updated_kit/banned_cells.txt lists no cell"
  }
}

# Placement repairs setup in the functional mode, with scan_en held as sign-off holds it.
# Shift paths need hold repair, which comes once the clock tree is built.
proc read_constraints {{mode func}} {
  global kit_wire_rc dont_use_cells updated_kit_banned
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(TOP_SDC)
  source $kit_wire_rc
  # The kit's table gives M8 and M9 no resistance, which stops power analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
  # The banned cells of the libraries that the session has read; the rest are never offered.
  if {[info exists updated_kit_banned]} {
    foreach name $updated_kit_banned {
      set cells [get_lib_cells -quiet */$name]
      if {[llength $cells]} {
        set_dont_use $cells
      }
    }
  }
}

proc load_stage {name} {
  global liberty_files build_dir
  foreach file $liberty_files {
    read_liberty $file
  }
  read_db $build_dir/$name.odb
  read_constraints
}

# From the clock tree on, a stage loads the slow corner for setup and both corners for hold.
# The macros have a typical view only, which serves both corners. A library name may be read
# only once, so the fast corner reads a copy under a name of its own.
proc fast_macro_view {file} {
  global build_dir
  file mkdir $build_dir/views
  set copy $build_dir/views/[file rootname [file tail $file]]_FF.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text {library(\1_FF)} text
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

proc load_stage_corners {name} {
  global kit_slow_libs kit_fast_libs kit_macro_libs build_dir
  define_corners SS FF
  foreach file [concat $kit_slow_libs $kit_macro_libs [list $::env(TOP_LANE_LIB)]] {
    read_liberty -corner SS $file
  }
  foreach file [concat $kit_fast_libs [lmap macro $kit_macro_libs {fast_macro_view $macro}] [list $::env(TOP_LANE_LIB_FAST)]] {
    read_liberty -corner FF $file
  }
  read_db $build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
