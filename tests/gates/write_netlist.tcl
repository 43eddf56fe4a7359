# Netlist of a layout database

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE) from $::env(NETLIST_DB)"
