# Netlist of a database for simulation

read_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "scan: wrote $::env(SCAN_NETLIST)"
