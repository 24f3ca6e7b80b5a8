# Port placement

# Every port lies on the bottom edge under the spine, between the tiles: the
# host's input side and scan inputs on the left, clocks, resets and the ring
# in the middle, the host's output side and scan outputs on the right.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine between the two tile columns
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "evt_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set spine_left [expr {$spine_left / double($dbu) + 2.0}]
set spine_right [expr {$spine_right / double($dbu) - 2.0}]
set third [expr {($spine_right - $spine_left) / 3.0}]
set middle_left [expr {$spine_left + $third}]
set middle_right [expr {$spine_right - $third}]
puts "Ports on the bottom edge from $spine_left to $spine_right"

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Keep bus bits in order
set_io_pin_constraint -region bottom:$spine_left-$middle_left -group -order \
  -pin_names [port_names {scan_en scan_in* host_in_valid host_in_ready host_in_data*}]
set_io_pin_constraint -region bottom:$middle_left-$middle_right -group -order \
  -pin_names [port_names {rst_n clk ring_clk ring_rst_n ring_in ring_shift ring_update ring_out}]
set_io_pin_constraint -region bottom:$middle_right-$spine_right -group -order \
  -pin_names [port_names {host_out_valid host_out_ready host_out_data* scan_out*}]
