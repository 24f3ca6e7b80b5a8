# Tile floorplan: pin field, scan flops and the west region

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Read the pin order, north to south
set order {}
set order_file [open $::env(TILE_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
    if {[string match "#*" [string trim $line]]} continue
    lappend order {*}$line
}
close $order_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $order [$bterm getName]] < 0} {
        error "tile_floorplan: port [$bterm getName] is missing from $::env(TILE_PIN_ORDER)"
    }
}
foreach name $order {
    if {[$block findBTerm $name] eq "NULL"} {
        error "tile_floorplan: $name in the pin order is no port of the design"
    }
}

# Spread the pins evenly over the east edge on M4 tracks
set pin_layer M4
set track_pitch 0.048
set track_offset 0.012
set edge_margin $::env(TILE_PIN_MARGIN)
set count [llength $order]
set spacing [expr {($die_height - 2.0 * $edge_margin) / $count}]
if {$spacing < 2 * $track_pitch} {
    error "tile_floorplan: $count pins need [expr {2 * $track_pitch * $count}] um of edge"
}
puts "tile_floorplan: placing $count pins on the east edge, [format %.3f $spacing] um apart"
set index 0
foreach name $order {
    set y [expr {$die_height - $edge_margin - ($index + 0.5) * $spacing}]
    set y [expr {$track_offset + $track_pitch * round(($y - $track_offset) / $track_pitch)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
    incr index
}

# Replace every rising-edge flop by its scan twin under the same name. SE and
# SI stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} continue
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$twin eq "NULL"} {
        error "tile_floorplan: no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "tile_floorplan: $swapped flops replaced by scan flops"

# Fence the multiplier and shifter into a west strip sized to their share of
# the cell area, so that they lie in the outer half, away from the pin field
set core [$block getCoreArea]
set members {}
set member_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total_area [expr {$total_area + $area}]
    foreach pattern $::env(TILE_WEST_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            lappend members $inst
            set member_area [expr {$member_area + $area}]
            break
        }
    }
}
if {![llength $members]} {
    error "tile_floorplan: no cell matches TILE_WEST_CELLS ($::env(TILE_WEST_CELLS))"
}
set share [expr {$member_area / $total_area}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip [expr {$site_width * round($share * [$core dx] / $site_width)}]
set region [odb::dbRegion_create $block west]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] [$core yMax]
foreach inst $members {
    $region addInst $inst
}
puts [format "tile_floorplan: %d cells (%.1f%% of the area) fenced into the west %.2f um" \
    [llength $members] [expr {100.0 * $share}] [expr {double($strip) / $dbu}]]
