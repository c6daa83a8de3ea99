# Tap cells in the spine rows

source [file dirname [info script]]/common.tcl
load_stage pdn

tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
global_connect

save_stage tapcell
