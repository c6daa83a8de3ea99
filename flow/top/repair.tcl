# Placement repair at the slow corner, clocks still ideal

source [file dirname [info script]]/common.tcl
load_stage scan_stitch

# port buffers
# Every switching port gets a buffer of its own between it and the logic, as sign-off
# asks. Without them repair left a few APB inputs wired straight to gates.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in {clk apb_pclk}} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -load_pins [get_ports $name] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_net]
  }
  # Repair takes out buffers that it does not need for timing, so these are kept apart.
  set_dont_touch $buffer
  incr port_buffers
}
puts "port buffers: $port_buffers"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

global_connect

save_stage repair
