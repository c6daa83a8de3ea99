# Power grid: rails in the spine, M7 over the lanes, M8 and M9 mesh to the bumps

source [file dirname [info script]]/common.tcl
source $flow_dir/bumps.tcl
load_stage pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 straps come in VDD and VSS pairs centred on the bump array, so every bump
# lands on its own net's strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set mesh_pitch [expr {$bump_pitch / $mesh_pairs_per_bump}]
set mesh_offset_x [expr {fmod([lindex [bump_axis $die_width] 0] - $bump_strap_separation / 2.0 - $core_x, $mesh_pitch)}]
set mesh_offset_y [expr {fmod([lindex [bump_axis $die_height] 0] - $bump_strap_separation / 2.0 - $core_y, $mesh_pitch)}]
set mesh_spacing [expr {$bump_strap_separation - $bump_strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 pairs stand every 5.4 um, because at 10.8 um the static drop in the middle of the spine
# came out about a third higher.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset_x -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 6 -max_columns 6

# lanes: supply pins on M6, reached from the M7 straps
define_pdn_grid -name lanes -macro -cells lfs_lane -voltage_domains CORE -halo 0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# mode-info macros: supply pins on M4, reached from the M5 straps
define_pdn_grid -name rams -macro -cells fakeram7_128x64 -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# every bump site on the centre line of its own net's strap
set sites [open $build_dir/bump_sites.txt w]
foreach site [bump_sites $die_width $die_height] {
  lassign $site net x y
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_supply_layer
          && abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) < 0.01
          && [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "bump site $net ($x, $y) is not on a $net strap of $top_supply_layer"
  }
  puts $sites [format "%s %s %.3f %.3f" $net $top_supply_layer $x $y]
}
close $sites

save_stage pdn
