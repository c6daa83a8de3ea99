# Top-level constraints (times in ps, loads in fF)

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "lfs_top.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
set apb_period 10000
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The mode-info SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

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
if {$sdc_mode eq "shift"} {
  # Shift: both reset synchronizers are bypassed, so the tester owns the resets.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Function: the resets pass through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Each budget is the specification's figure, counted from the mean clock
# arrival at the top's registers. The same absolute figures hold in shift mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Reconstruction and source stream
set rs_inputs [get_ports {rs_valid rs_first rs_tag[*] rs_data[*]}]
set_input_delay {*}$core_outside -max 650 $rs_inputs
set_input_delay {*}$core_outside -min 0 $rs_inputs
set_output_delay {*}$core_outside -max 650 [get_ports rs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rs_ready]

# Mode-info stream
set mi_inputs [get_ports {mi_valid mi_first mi_data[*]}]
set_input_delay {*}$core_outside -max 450 $mi_inputs
set_input_delay {*}$core_outside -min 0 $mi_inputs
set_output_delay {*}$core_outside -max 450 [get_ports mi_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mi_ready]

# Result stream
set res_outputs [get_ports {res_valid res_first res_data[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 400 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test ports
# Chains 0 to 2 NUM_LANES - 1 run from a south pin to a lane's pin edge at the
# spine and back, up to about 300 um (400 ps) of top wire each way. A lane
# wants its inputs by 550 ps and gives its outputs by 300 ps, so the top's
# scan inputs arrive by 150 ps and its scan outputs get 300 ps. The core
# domain's own chain and scan_en and test_mode take the same budgets. The APB
# domain's chain is last and takes the APB budgets.
set chain_count [llength [get_ports {scan_in[*]}]]
set apb_chain [expr {$chain_count - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_inputs]
set_input_delay {*}$core_outside -max 150 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 300 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max 4000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

# Clock domain crossings
# Status flags and the Gray-coded counters cross from clk to apb_pclk, and the
# CTRL bits from apb_pclk to clk, each through a two-flop synchronizer. A
# Gray code stays valid only while its bits arrive within one period of the
# faster clock, and the same bound keeps CTRL within four core cycles, so
# both directions are bounded by the core period.
set crossing_bound [expr {min($clk_period, $apb_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# The crossings are asynchronous, so they have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Asynchronous resets
# Each reset pin is sampled by a synchronizer in its own domain, so it
# is given that domain's clock: at the clock's source for the core reset, and
# with the APB budget for the APB reset. It must reach its synchronizer within
# one period of that clock, so that both edges of the pin are seen at the
# third clock edge after them. In shift mode the same bound covers the bypass
# to the flops.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 4000 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
# The resets are asynchronous to both clocks, so they have no hold relation.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
