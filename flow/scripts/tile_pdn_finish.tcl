# Tile power grid: pin band and supply checks

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_band $::env(TILE_PIN_BAND)

# Cut the M6 straps back to the pin band's edge, where no M5 strap meets them
set band_x [expr {[$core xMax] - round($pin_band * $dbu)}]
set layer [[ord::get_db_tech] findLayer M6]
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box xMax] <= $band_x} continue
            set shape [list [$box xMin] [$box yMin] $band_x [$box yMax]]
            set kind [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$shape $kind
            incr trimmed
        }
    }
}
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer || [$box xMax] <= $band_x} continue
                set shape [list [$box xMin] [$box yMin] $band_x [$box yMax]]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer {*}$shape
            }
        }
    }
}
puts "tile_pdn: $trimmed M6 straps cut back at the pin band"

source $::env(TILE_FLOW_SCRIPTS)/tile_supply_check.tcl
