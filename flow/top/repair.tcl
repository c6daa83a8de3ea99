# Placement repair at the slow corner, clocks still ideal

source [file dirname [info script]]/common.tcl
load_stage scan_stitch

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

global_connect

save_stage repair
