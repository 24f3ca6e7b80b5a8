# Supply and macro checks after the grid

set block [ord::get_db_block]

# Every supply pin of every instance is on a supply net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            if {$floating < 10} {
                puts "tile_supply_check: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr floating
        }
    }
}
if {$floating} {
    error "tile_supply_check: $floating supply pins are unconnected"
}

# Each supply net reaches its pins through the grid
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "tile_supply_check: $net_name fails check_power_grid"
    }
}

# Macros lie inside the core, on the manufacturing grid, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        error "tile_supply_check: macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "tile_supply_check: macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "tile_supply_check: macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
            error "tile_supply_check: macros [$inst getName] and [$other getName] overlap"
        }
    }
}
puts "tile_supply_check: supplies connected, [llength $macros] macros legal"
