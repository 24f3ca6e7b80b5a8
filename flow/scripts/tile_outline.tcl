# Tile outline from the synthesized area

# Read the netlist and sum the cell area
foreach lef $::env(OUTLINE_LEFS) {
    read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for the starting utilization with a 2:1 die and even margins
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set margin $::env(OUTLINE_MARGIN)
set core_width [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $area / $utilization)) / 4.0}]

# Snap the die width to five sites so that both edges fall on the site and row grids,
# or keep the width given, which the top's floorplan is built on
set step 0.27
set die_width [expr {$step * round(($core_width + 2.0 * $margin) / $step)}]
if {[info exists ::env(OUTLINE_DIE_WIDTH)]} {
    set die_width $::env(OUTLINE_DIE_WIDTH)
}
set die_height [expr {2.0 * $die_width}]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set core_area [expr {($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin)}]
puts [format "outline: cell area %.1f um2, die %.2f x %.2f um, starting utilization %.1f%%" \
    $area $die_width $die_height [expr {100.0 * $area / $core_area}]]

# Write the areas as make variables
set out [open $::env(OUTLINE_OUTPUT) w]
puts $out [format "DIE_AREA := 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "CORE_AREA := %.3f %.3f %.3f %.3f" {*}$core]
close $out
