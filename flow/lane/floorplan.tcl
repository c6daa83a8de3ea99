# Lane floorplan

source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
source flow/common/views.tcl

read_verilog $::env(LANE_NETLIST)
link_design lfs_lane
set ::env(SDC_FREE_SCAN_ENABLE) 1
read_sdc $::env(LANE_SDC)
source $kit_wire_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# Outline
# The eight macros stand in one row along the south edge, and the bank
# channels and the band along the north edge take the rest. The area is the
# routed lane's own at 53% utilization with the macros counted:
#
#   standard cells after scan, tree and repair     5,442 um2
#   macros and taps                                7,120 um2
#   together                                      12,562 um2
#   die at 53%                                    23,702 um2
#
# The shape follows from the top, which must come out exactly 3:2 around
# three columns and two rows of lanes with 12 um channels, a 40 um spine and
# 2 um edges: 3 W + 28 = 1.5 (2 H + 44), so W = H + 12.67 um. With
# W H = 23,702 um2 that gives H = 147.7 and W = 160.4 um, rounded up to
# whole rows (an even count) and whole sites:
#
#   height, 548 rows of 0.27 um     147.960 um
#   width, 2,974 sites of 0.054 um  160.596 um
#   die                             23,762 um2 (52.9%)
#
# Core and die are the same, as the lane has no ring: the top's straps meet
# the lane's grid on M6.
set site_width 0.054
set row_height 0.27
set die_width [expr {2974 * $site_width}]
set die_height [expr {548 * $row_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_tracks

# The lane routes on M1 to M6 and leaves M7 and above to the top.
set_routing_layers -signal M2-M6 -clock M4-M6

# Macros
# West to east the banks are LS, LW, CW and CS: the working banks in the
# middle below the filter pipes, the source banks at the sides. The two
# macros of a bank face each other across one channel, which holds that
# bank's address and data registers. fakeram pins are on the left edge, so a
# macro whose channel lies east of it is mirrored (MY). Neighbouring banks
# stand back to back with a narrow gap that has no rows.
set back_gap 1.08
set macro_plan {
  ls fakeram_256x128 MY
  ls fakeram7_256x32 R0
  lw fakeram_256x128 MY
  lw fakeram7_256x32 R0
  cw fakeram7_256x32 MY
  cw fakeram_256x128 R0
  cs fakeram7_256x32 MY
  cs fakeram_256x128 R0
}
set macro_insts {}
set macro_width_sum 0.0
set dbu [$block getDbUnitsPerMicron]
foreach {bank master orient} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -nocase "(^|\\.)u_(bank_)?${bank}\\." [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "bank $bank: expected one $master, found [llength $found]"
  }
  set inst [lindex $found 0]
  lappend macro_insts $inst $orient
  set macro_width_sum [expr {$macro_width_sum + double([[$inst getMaster] getWidth]) / $dbu}]
}
set channel [expr {($die_width - $macro_width_sum - 3 * $back_gap) / 4.0}]
puts "lane floorplan: channel width [format %.2f $channel] um"

set x 0.0
set index 0
foreach {inst orient} $macro_insts {
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$x + ($index % 2 == 0 ? $channel : $back_gap)}]
  incr index
}

# Rows and taps
# Rows keep 1 um from the macros. The tap pitch of 25 um keeps every cell
# within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0

# Power grid
source flow/lane/pdn.tcl

# Pins
# All signal pins are on the north edge, which faces the spine at the top.
# The load broadcast arrives from the receiver at the west end of the spine,
# commands and levels from the sequencer at its centre, and the sums go to
# the winner selection at its east end, so the groups follow that order.
# The north row of lanes is mirrored about the x axis at the top, which keeps
# west and east. Each scan chain's two pins sit over the quarter of the lane
# that the chain covers.
set edge_margin 2.0
set load_end [expr {0.42 * $die_width}]
set control_end [expr {0.68 * $die_width}]
set_io_pin_constraint -pin_names [get_ports {ld_*}] \
  -region "top:$edge_margin-$load_end"
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en test_mode cmd_* lvl_*}] \
  -region "top:$load_end-$control_end"
set_io_pin_constraint -pin_names [get_ports {err_*}] \
  -region "top:$control_end-[expr {$die_width - $edge_margin}]"
for {set chain 0} {$chain < 4} {incr chain} {
  set quarter_middle [expr {($chain + 0.5) * $die_width / 4}]
  set_io_pin_constraint -pin_names [get_ports "scan_in\[$chain\] scan_out\[$chain\]"] \
    -region "top:[expr {$quarter_middle - 3}]-[expr {$quarter_middle + 3}]"
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Scan flops
source flow/lane/scan_swap.tcl

report_design_area
write_db $::env(LANE_DIR)/1_floorplan.odb
write_def $::env(LANE_DIR)/1_floorplan.def
write_abstract_lef -bloat_occupied_layers $::env(LANE_DIR)/lfs_lane.lef
