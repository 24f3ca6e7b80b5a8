# Placed netlist for the equivalence check

# Read the placed database
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# Take the scan outputs off, since the RTL ties them low
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Write the netlist without tap and filler cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
puts "write_equiv_netlist: wrote $::env(EQUIV_NETLIST)"
