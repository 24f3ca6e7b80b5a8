# Abstract and supply netlist of a routed level

# Read the final database
read_db $::env(VIEW_ODB)
puts "views: $::env(VIEW_ODB)"

# Write the abstract: signal and supply pins, and each used layer as one obstruction
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views: wrote $::env(VIEW_LEF)"

# Write the netlist with supply pins. Taps, fill and decaps stay in, since
# they connect to the rails.
if {[info exists ::env(VIEW_POWER_NETLIST)]} {
    write_verilog -include_pwr_gnd $::env(VIEW_POWER_NETLIST)
    puts "views: wrote $::env(VIEW_POWER_NETLIST)"
}
