# Bump feed points

# Prints the [power] sources of the sign-off configuration for the tile LEF
# given as the argument: one bump every 50 um from the origin that
# dimensions.tcl derives, VDD where column plus row is even, each fed at five
# points on its own net's M9 strap under the 16 um pad. The strap offsets
# follow the M9 pairs of pdn.tcl.
source [file join [file dirname [info script]] dimensions.tcl]

set lef [open [lindex $argv 0]]
set text [read $lef]
close $lef
regexp {MACRO\s+evt_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> tile_width tile_height
lassign [floorplan::die_size $tile_width $tile_height] width height

set pitch $floorplan::bump_pitch
set half_pad [expr {$floorplan::bump_pad / 2}]
lassign [floorplan::bump_origin $width $height] origin_x origin_y
set strap_offset {VSS -1.5625 VDD 1.5625}
set points {VDD {} VSS {}}
for {set column 0} {$origin_x + $column * $pitch + $half_pad <= $width} {incr column} {
  for {set row 0} {$origin_y + $row * $pitch + $half_pad <= $height} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$origin_x + $column * $pitch + [dict get $strap_offset $net]}]
    set y [expr {$origin_y + $row * $pitch}]
    foreach step {-6 -3 0 3 6} {
      dict lappend points $net [format {["M9", %.4f, %.2f]} $x [expr {$y + $step}]]
    }
  }
}
dict for {net list} $points {
  puts "sources.$net = \[[join $list {, }]\]"
}
