# Placed tile netlist with its scan ports

read_db $::env(PLACED_ODB)

# Write every logic cell, leaving out taps, fillers and decaps
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
puts "write_netlist: wrote $::env(PLACED_NETLIST)"
