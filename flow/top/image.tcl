# Layout picture of a placed level, drawn by OpenROAD from the DEF

source [file dirname [file normalize [info script]]]/../common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The display controls exist only in the GUI, so the drawing runs inside a hidden one. At the
# top, cells are smaller than a pixel and are not drawn, so a density map shows them.
set drawing {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(IMAGE_DENSITY)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
gui::show $drawing false
