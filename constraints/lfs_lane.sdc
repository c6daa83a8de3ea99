# Lane partition constraints (times in ps, loads in fF)

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "lfs_lane.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Test mode
# The layout flow sets SDC_FREE_SCAN_ENABLE to 1, so that the shift paths
# are repaired for hold together with the functional ones. Sign-off holds
# scan_en in each mode.
if {[info exists ::SDC_FREE_SCAN_ENABLE]} {
  set free_scan_enable $::SDC_FREE_SCAN_ENABLE
} elseif {[info exists ::env(SDC_FREE_SCAN_ENABLE)]} {
  set free_scan_enable $::env(SDC_FREE_SCAN_ENABLE)
} else {
  set free_scan_enable 0
}
if {!$free_scan_enable} {
  if {$sdc_mode eq "shift"} {
    # Shift: every chain shifts and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Function: scan is off.
    set_case_analysis 0 [get_ports scan_en]
  }
}
# No cell of the lane reads test_mode today, and a case analysis that
# reaches nothing would be an exception without a path, so test_mode is held
# only where the pin has loads.
set test_mode_loads [get_pins -quiet -of_objects [get_nets -quiet test_mode] -filter "direction == input"]
if {[llength $test_mode_loads]} {
  # Test mode is 1 in shift and 0 in function.
  set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports test_mode]
}

# Port drivers and loads
# The lane's timing views are written with SDC_PORT_DRIVERS at 0, because a
# driving cell on the clock port would be counted into every arc of the view.
if {[info exists ::SDC_PORT_DRIVERS]} {
  set port_drivers $::SDC_PORT_DRIVERS
} elseif {[info exists ::env(SDC_PORT_DRIVERS)]} {
  set port_drivers $::env(SDC_PORT_DRIVERS)
} else {
  set port_drivers 1
}
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
#
# The lane's ports are timed against the mean clock arrival at the lane's own
# registers, which the top balances with its own registers. Every lane input
# is launched by a top register one cycle earlier: the sequencer for cmd_ and
# lvl_, the column register of the load broadcast for ld_, the top's reset
# synchronizer for rst_n, and the previous lane's chain or a top pin for the
# scan inputs. The longest such hop is the edge command from the sequencer at
# the spine centre to the far end of an outer lane column, about 260 um.
#
#   top register clock to output at SS with 5% derate      60
#   260 um of buffered wire on M4 and M5                   ~390
#   margin                                                  100
#   arrival at the lane pin                                 550
#
# That leaves the lane 1000 - 550 - 30 (uncertainty) = 420 ps, less setup,
# from the pin to its input register, which lies beside the pin.
#
# Every lane output leaves a flop, and the winner selection at the spine's
# east end is up to about 400 um from an outer lane's pins. The lane takes
# 300 ps for its clock to output and the pin buffer, so the output delay is
# 700 ps and the top keeps 670 ps for the wire.
#
# The minimum delays are 0: the top's registers launch on the same mean
# arrival, and their own clock to output is left as hold margin.
#
# The same absolute budgets hold in shift mode, where the 10 ns period makes
# them loose.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 550 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

set lane_outputs [all_outputs]
set_output_delay {*}$outside -max 700 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
