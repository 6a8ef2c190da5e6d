# Netlist of a placed level, for simulation
read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
