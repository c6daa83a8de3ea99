# Flat timing across the levels at one corner: the top's netlist linked with
# the lanes' netlist, each level's parasitics, and setup and hold between the
# top's registers and the lanes' registers in both directions.
set timing_corner $::env(FLAT_CORNER)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set sdc $::env(FLAT_SDC)
set lane_spef [expr {[info exists ::env(FLAT_LANE_SPEF)] ? $::env(FLAT_LANE_SPEF) : ""}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set no_parasitics [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
set design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "lfs_top"}]
set lane_count [expr {[info exists ::env(FLAT_LANES)] ? $::env(FLAT_LANES) : 6}]

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

foreach file [list $lane_netlist $top_netlist $sdc] {
  if {![file exists $file]} {
    stop "missing input $file"
  }
}
if {!$no_parasitics} {
  foreach file [list $lane_spef $top_spef] {
    if {$file eq "" || ![file exists $file]} {
      stop "missing parasitics '$file' (a trial without them needs FLAT_NO_SPEF=1)"
    }
  }
}

# Views of the corner
set ::env(KIT_FLAVOURS) "RVT LVT SLVT"
source flow/common/kit.tcl
switch $timing_corner {
  SS { set libs $kit_slow_libs }
  FF { set libs $kit_fast_libs }
  default { stop "unknown corner $timing_corner" }
}
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty $lib
}

# Both netlists, linked at the top
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $design
read_sdc $sdc

# Lanes by their cell, as the derivative's names start with u_top.
set lanes [lsort -dictionary [lmap lane [get_cells -hierarchical -filter "ref_name == lfs_lane"] {get_full_name $lane}]]
if {[llength $lanes] != $lane_count} {
  stop "$design holds [llength $lanes] lanes ([join $lanes {, }]), expected $lane_count"
}

# A trial on placed netlists has no clock tree, so its clocks stay ideal.
if {!$no_parasitics} {
  set_propagated_clock [all_clocks]
}

if {!$no_parasitics} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# Registers of each level
set top_registers {}
set lane_registers {}
proc in_lane {name} {
  global lanes
  foreach lane $lanes {
    if {[string equal -length [string length $lane/] $lane/ $name]} {
      return 1
    }
  }
  return 0
}
foreach register [all_registers -cells] {
  if {[in_lane [get_full_name $register]]} {
    lappend lane_registers $register
  } else {
    lappend top_registers $register
  }
}
puts "flat $timing_corner: [llength $top_registers] top registers, [llength $lane_registers] lane registers"
if {[llength $top_registers] == 0 || [llength $lane_registers] == 0} {
  stop "registers of a level not found"
}

# Worst path of each direction and check
set failures 0
foreach {direction from to} [list top_to_lane $top_registers $lane_registers lane_to_top $lane_registers $top_registers] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "flat $timing_corner $direction $check: no path"
      incr failures
      continue
    }
    set end [lindex $ends 0]
    set slack [$end slack]
    set endpoint [get_full_name [[$end vertex] pin]]
    puts [format "flat %s %s %s: slack %.1f ps at %s" $timing_corner $direction $check [expr {$slack * 1e12}] $endpoint]
    if {$slack < 0} {
      incr failures
    }
  }
}
if {$no_parasitics} {
  puts "flat $timing_corner: no parasitics were read, so these figures are a trial of the script only"
}
if {$failures} {
  puts "FLAT-TIMING FAIL: $failures checks missed or without paths"
  exit 1
}
puts "FLAT-TIMING PASS"
