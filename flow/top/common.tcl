# Setup common to the top's stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/settings.tcl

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

# Placement repairs setup in the functional mode, with scan_en held as sign-off holds it.
# Shift paths need hold repair, which comes once the clock tree is built.
proc read_constraints {} {
  global kit_wire_rc dont_use_cells
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(TOP_SDC)
  source $kit_wire_rc
  # The kit's table gives M8 and M9 no resistance, which stops power analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
}

proc load_stage {name} {
  global liberty_files build_dir
  foreach file $liberty_files {
    read_liberty $file
  }
  read_db $build_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
