# Global routing overflow of a routed top

# Route the whole netlist globally again, with the flow's layers and
# margins, so that the database before the ECO and the one after it are
# measured alike, and note where the ECO's cells stand.
set_thread_count $::env(THREADS)
read_db $::env(GRT_ODB)
source $::env(GRT_LAYERS_TCL)
set block [ord::get_db_block]

# Drop the detailed wires and guides in this session alone, so that every
# net is routed again
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
}
global_route -congestion_report_file $::env(GRT_REPORT) -verbose

set units [$block getDefUnits]
set handle [open $::env(GRT_CELLS) w]
set die [$block getDieArea]
puts $handle "die [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
    if {[string match *eco_case_* [$inst getName]]} {
        set box [$inst getBBox]
        puts $handle "[$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]"
    }
}
close $handle
