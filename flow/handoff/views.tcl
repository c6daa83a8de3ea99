# Timing view of one level at one corner in one mode, and in the function
# mode the parasitics of that corner
# One corner a session, because with several loaded every view would get
# the slow corner's clock to output.

source flow/common/kit.tcl
set corner $::env(HANDOFF_CORNER)
switch $corner {
  SS {set libs $kit_slow_libs}
  TT {set libs $kit_typical_libs}
  FF {set libs $kit_fast_libs}
  default {error "views.tcl: unknown corner $corner"}
}
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "views.tcl: unknown mode $mode"
}
foreach lib [concat $libs $kit_macro_libs $::env(HANDOFF_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]

# Constraints for the view
# A driving cell on the clock port would be counted into every arc of the
# view, and the core's own drivers take its place, so set_driving_cell lines
# are left out of a copy. The top's SDC has no switch for its drivers. The
# timing model drops exceptions with -to or -through, so the copy leaves them
# out too and the log lists them. At the top they are the bounds on the
# crossings between clk and apb_pclk.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped {}
foreach line $lines {
  set drivers [regexp {^\s*set_driving_cell\M} $line]
  set exception [regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M.*\s-(to|through)\M} $line]
  if {$drivers || $exception} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "views.tcl: a line to leave out of $::env(HANDOFF_SDC) goes on to the next line"
    }
    lappend dropped [string trim $line]
    continue
  }
  lappend kept $line
}
file mkdir $::env(HANDOFF_WORK)
set sdc_copy $::env(HANDOFF_WORK)/${design}_${mode}_${corner}_view.sdc
set copy [open $sdc_copy w]
puts -nonewline $copy [join $kept \n]
close $copy
foreach line $dropped {
  puts "views: left out: $line"
}

# Parasitics
# The function-mode session extracts the wires and writes the SPEF file, and
# both modes' views are made from that file.
if {$mode eq "func"} {
  source $::env(HANDOFF_WIRE_RC)
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
}
read_spef $::env(HANDOFF_SPEF)

# Each view holds scan_en (and test_mode where it has loads) as sign-off's
# mode does: at 0 in the function mode, where the scan paths drop out, and at
# 1 in the shift mode, whose clock is the 100 MHz shift clock. The port
# budgets name the register nearest the mean clock arrival, so the SDC is
# read once the wires are in.
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_PORT_DRIVERS) 0
set ::env(SDC_FREE_SCAN_ENABLE) 0
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# The top sets its unread inputs aside, as its own stages do.
if {$design in {lfs_top lfs_top8}} {
  source flow/top/clock_taps.tcl
  check_constrained
}

write_timing_model -library_name ${design}_${mode}_$corner $::env(HANDOFF_LIBERTY)
