# Macro placement

source [file join [file dirname [info script]] dimensions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place one instance by its lower-left corner, mirrored about the y axis on the right.
proc place_at {inst x y side} {
  set orientation [expr {$side eq "right" ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Find the instances by master and name
set tiles {}
set port_macros {}
set sens_banks {}
set memory_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "evt_tile" && [regexp {u_tile_([0-7])$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {[regexp {u_port_([0-7])\W+u_(bank_[01]|queue)\W+u_macro$} $name -> index role]} {
    dict set port_macros $index $role $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_walker_([0-3])\W+u_sens\W+u_macro$} $name -> index]} {
    dict set sens_banks $index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {u_memory\W+u_bank_([01])\W+u_macro$} $name -> index]} {
    dict set memory_banks $index $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $port_macros] != 8 || [dict size $sens_banks] != 4 || [dict size $memory_banks] != 2} {
  utl::error FLW 1 "macro placement found [dict size $tiles] tiles, [dict size $port_macros] ports, [dict size $sens_banks] sensitivity and [dict size $memory_banks] memory banks"
}

# Take the tile's size from its LEF
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin $floorplan::edge_margin
puts "Floorplan: die $die_width x $die_height, tile $tile_width x $tile_height"

# Mirror an x range of the left half onto the right half
proc mirror_x {x width} {
  global die_width
  return [expr {$die_width - $x - $width}]
}

# Rows from the top: port 2r on the left, 2r+1 on the right
set row_bottom {}
foreach row {0 1 2 3} bottom [floorplan::row_bottoms $tile_height] {
  dict set row_bottom $row $bottom
}

# Place the tiles with their pin edges facing the spine
dict for {index inst} $tiles {
  set row [expr {$index / 2}]
  set side [expr {$index % 2 ? "right" : "left"}]
  set x [expr {$side eq "left" ? $margin : [mirror_x $margin $tile_width]}]
  place_at $inst [snap $x 0.054] [dict get $row_bottom $row] $side
}

# Place each port slice beside its tile: banks nearest the tile, then the queue
set spine_left [expr {$margin + $tile_width}]
set bank_0_x [expr {$spine_left + $floorplan::port_channel}]
set bank_1_x [expr {$bank_0_x + $floorplan::bank_width + $floorplan::pin_channel}]
set queue_x [expr {$bank_1_x + $floorplan::bank_width + $floorplan::pin_channel}]
dict for {index roles} $port_macros {
  set row [expr {$index / 2}]
  set side [expr {$index % 2 ? "right" : "left"}]
  set bottom [dict get $row_bottom $row]
  set bank_y [snap [expr {$bottom + ($tile_height - $floorplan::bank_height) / 2}] 0.048]
  set queue_y [snap [expr {$bank_y + $floorplan::bank_height - $floorplan::queue_height}] 0.048]
  foreach {role x width y} [list bank_0 $bank_0_x $floorplan::bank_width $bank_y \
                                 bank_1 $bank_1_x $floorplan::bank_width $bank_y \
                                 queue $queue_x $floorplan::queue_width $queue_y] {
    if {$side eq "right"} {
      set x [mirror_x $x $width]
    }
    place_at [dict get $roles $role] [snap $x 0.054] $y $side
  }
}

# Place the modeled-memory banks in the centre column across the channels between rows 0 and 1 and rows 2 and 3
set centre_x [snap [expr {($die_width - $floorplan::bank_width) / 2}] 0.054]
set memory_extent {}
foreach {index row} {0 1 1 3} {
  set middle [expr {[dict get $row_bottom $row] + $tile_height + $floorplan::tile_channel / 2}]
  set y [snap [expr {$middle - $floorplan::bank_height / 2}] 0.048]
  dict set memory_extent $index [list $y [expr {$y + $floorplan::bank_height}]]
  place_at [dict get $memory_banks $index] $centre_x $y right
}

# Place sensitivity bank k at row k, moved clear of the memory bank beside it
foreach {index memory above} {0 0 1 1 0 0 2 1 1 3 1 0} {
  set middle [expr {[dict get $row_bottom $index] + $tile_height / 2}]
  set y [expr {$middle - $floorplan::sens_height / 2}]
  lassign [dict get $memory_extent $memory] memory_low memory_high
  if {$above} {
    set y [expr {max($y, $memory_high + $floorplan::centre_gap)}]
  } else {
    set y [expr {min($y, $memory_low - $floorplan::centre_gap - $floorplan::sens_height)}]
  }
  place_at [dict get $sens_banks $index] $centre_x [snap $y 0.048] left
}
