# Verilog netlist of a placed database, for the shift simulation
set db_file $::env(NETLIST_DB)
set out_file $::env(NETLIST_OUT)
if {![file exists $db_file]} {
  puts "ERROR: no database $db_file"
  exit 1
}

read_db $db_file
write_verilog $out_file
puts "netlist of $db_file written to $out_file"
