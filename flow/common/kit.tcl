# ASAP7 views shared by synthesis and layout at both levels

if {[info exists ::env(FLOW_HOME)]} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# Threshold flavours
# RVT and LVT are used freely. SLVT is held back, because the specification
# allows it on at most 32% of the cells.
set kit_flavours {RVT LVT}
if {[info exists ::env(KIT_FLAVOURS)]} {
  set kit_flavours $::env(KIT_FLAVOURS)
}

# Cell views by corner
set kit_slow_libs {}
set kit_typical_libs {}
set kit_fast_libs {}
foreach flavour $kit_flavours {
  foreach {corner list_name} {SS kit_slow_libs TT kit_typical_libs FF kit_fast_libs} {
    lappend $list_name \
      $kit_lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
}

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour $kit_flavours {
  set tag [string map {SLVT SL LVT L RVT R} $flavour]
  lappend kit_cell_lefs $kit_lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# SRAM macros
# Their Liberty views are typical only and serve every corner. They are
# read after the cells, because the first library sets the units.
set kit_macros {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
set kit_macro_lefs [lmap macro $kit_macros {string cat $kit_lef_dir/ $macro .lef}]
set kit_macro_libs [lmap macro $kit_macros {string cat $kit_lib_dir/ $macro .lib}]

# Cells that are never chosen
# DFFHQx4 and the falling-edge flops have no scan twin. The fractional drive
# strengths follow the platform's own ban, which keeps pin access easy.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*}

# Layout helpers
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_wire_rc $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules
