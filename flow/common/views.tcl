# Slow-corner timing views for a layout session

source flow/common/kit.tcl

foreach lib [concat $kit_slow_libs $kit_macro_libs] {
  read_liberty $lib
}
