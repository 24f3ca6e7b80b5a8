# Tile pin table from its LEF

# Read the abstract on the kit's technology
read_lef $::env(PIN_TECH_LEF)
read_lef $::env(PIN_LEF)
set master [[ord::get_db] findMaster evt_tile]
if {$master eq "NULL"} {
    puts "tile_pins: FAIL no macro evt_tile in $::env(PIN_LEF)"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Find the side, layer and centre of every signal pin
set rows {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
        puts "tile_pins: FAIL [$mterm getName] has [llength $boxes] shapes, not one"
        exit 1
    }
    set box [lindex $boxes 0]
    if {[$box xMax] == $width} {
        set side E
    } elseif {[$box xMin] == 0} {
        set side W
    } elseif {[$box yMax] == $height} {
        set side N
    } elseif {[$box yMin] == 0} {
        set side S
    } else {
        puts "tile_pins: FAIL [$mterm getName] lies on no edge"
        exit 1
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend rows [list [$mterm getName] [string tolower [$mterm getIoType]] $side [[$box getTechLayer] getName] $x $y]
}

# Order the pins along their edge: east and west from north to south, north
# and south from west to east
set ordered {}
foreach side {N E S W} {
    set along [expr {$side in {E W} ? 5 : 4}]
    set direction [expr {$side in {E W} ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $direction -index $along [lsearch -all -inline -index 2 $rows $side]]
}

# Write the table
set table [open $::env(PIN_TABLE) w]
puts $table "order,pin,direction,side,layer,x_um,y_um"
set index 0
foreach row $ordered {
    lassign $row name direction side layer x y
    puts $table [format "%d,%s,%s,%s,%s,%.4f,%.4f" $index $name $direction $side $layer $x $y]
    incr index
}
close $table
puts "tile_pins: wrote $index pins to $::env(PIN_TABLE)"
