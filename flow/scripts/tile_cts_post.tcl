# Timing repair after the clock tree

# Stitch the chains again, ordered by clock leaf
set ::scan_order_by_leaf 1
source $::env(TILE_FLOW_SCRIPTS)/tile_scan_stitch.tcl

# Remove buffers that the new order left driving nothing
set block [ord::get_db_block]
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getBTerms]] || [llength [$out getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
        set again 1
    }
}
puts "tile_cts: $removed buffers without loads removed"

# Buffer the scan outputs. Stitching joins each chain's last flop straight to
# its port, so the port would load the flop and its functional fanout.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach index {0 1 2} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set chain_net [$bterm getNet]
    set driver ""
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength [$chain_net getITerms]] == 1} {
        continue
    }
    set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMax] - 2 * [$buffer_master getWidth]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "tile_cts: buffered scan_out\[$index\]"
}

# Read the constraints again with the tree built, so that the port delays
# count from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# Report the insertion before repair
foreach corner {slow fast} {
    puts [format "tile_cts: clk insertion at the %s corner %.1f ps before repair" \
        $corner [mean_clock_arrival clk $corner]]
}
report_clock_skew

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
report_worst_slack -max
report_worst_slack -min
report_tns
