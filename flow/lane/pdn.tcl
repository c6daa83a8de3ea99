# Lane power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M1 and M2 follow the rows. M5 straps run north to south and M6 straps
# west to east, both over the macros, whose own M1 to M4 leave M5 and M6
# free. The M6 straps are the lane's supply pins, which the top's M7 straps
# land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies
# The macros bring VDD and VSS as M4 stripes across their full width, which
# the M5 straps above them cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
