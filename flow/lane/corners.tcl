# Slow and fast timing views, for the stages that repair hold

source flow/common/kit.tcl
define_corners SS FF
foreach lib [concat $kit_slow_libs $kit_macro_libs] {
  read_liberty -corner SS $lib
}
foreach lib [concat $kit_fast_libs $kit_macro_libs] {
  read_liberty -corner FF $lib
}
