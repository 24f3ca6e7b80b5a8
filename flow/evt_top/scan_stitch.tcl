# Top scan chains stitched by placement

# Find the driving pin of a net, or "" for a port or no driver
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc scan_is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# Find the clock port behind a net, through buffers, inverters and clock gates.
# Results are kept per net, since the roots have thousands of loads.
set ::scan_clock_of_net [dict create]
proc scan_clock_port {net} {
  set visited {}
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::scan_clock_of_net $net]} {
      set port [dict get $::scan_clock_of_net $net]
      break
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} break
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  foreach net $visited {
    dict set ::scan_clock_of_net $net $port
  }
  return $port
}

# Follow a net through up to a number of gates that are each its only load,
# as synthesis and the repairs before the tree leave them between two stages:
# buffers and inverters, and with any_gate also a synchronous reset's gate
proc scan_through_gates {net depth_limit any_gate} {
  for {set depth 0} {$depth < $depth_limit} {incr depth} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [regexp {^(ICG|DHL|DLL|TIE)} [$master getName]] ||
        (!$any_gate && ![regexp {^(BUF|INV)x} [$master getName]])} {
      return $net
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

# Find the net behind an input port, past its port buffer
proc scan_port_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]]
    $bterm connect $net
  }
  set loads [scan_loads $net]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set buffered [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$buffered ne "NULL"} {
      return $buffered
    }
  }
  return $net
}

# Walk back from an output port through buffers that drive nothing else.
# Returns the source net and the pin that a chain's end takes over: the input
# of the buffer nearest the source, or the port itself.
proc scan_output_source {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: $name is not connected"
  }
  set sink $bterm
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
      return [list $net $sink]
    }
    set input [[$driver getInst] findITerm A]
    set sink $input
    set net [$input getNet]
    if {$net eq "NULL"} {
      error "scan_stitch: buffer [[$driver getInst] getName] before $name has no input"
    }
    if {[llength [scan_loads $net]] != 1 || [llength [$net getBTerms]]} {
      return [list $net $sink]
    }
  }
}

# Move a pin or port onto another net
proc scan_reconnect {term net} {
  $term disconnect
  $term connect $net
}

# Remove buffers and tie cells that a splice left driving nothing
proc scan_remove_unloaded {net} {
  while {$net ne "NULL" && [llength [scan_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx|TIE)} $master]} break
      if {[scan_is_buffer $inst]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_point {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc scan_distance {x y point} {
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}

# Order items {key entry_x entry_y exit_x exit_y} by nearest neighbour from a
# point, searching a grid of buckets ring by ring. Returns the ordered keys and
# the last exit point.
proc scan_nearest_order {items x y} {
  set count [llength $items]
  if {$count == 0} {
    return [list {} $x $y]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set left_x [tcl::mathfunc::min {*}$xs]
  set bottom_y [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left_x}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom_y}]

  # Keep the given order when nothing is placed
  if {$width == 0 && $height == 0} {
    set last [lindex $items end]
    return [list [lmap item $items {lindex $item 0}] [lindex $last 3] [lindex $last 4]]
  }

  # Size the buckets for about four items each
  set size [expr {max(1, int(2.0 * sqrt((double($width) + 1) * ($height + 1) / $count)))}]
  set columns [expr {$width / $size + 1}]
  set rows [expr {$height / $size + 1}]
  array set bucket {}
  set index 0
  foreach item $items {
    set column [expr {([lindex $item 1] - $left_x) / $size}]
    set row [expr {([lindex $item 2] - $bottom_y) / $size}]
    lappend bucket($column,$row) $index
    incr index
  }

  set order {}
  for {set remaining $count} {$remaining > 0} {incr remaining -1} {
    set column [expr {($x - $left_x) / $size}]
    set row [expr {($y - $bottom_y) / $size}]
    set reach [expr {max(abs($column), abs($columns - 1 - $column), abs($row), abs($rows - 1 - $row))}]
    set best -1
    set best_distance 0
    for {set ring 0} {$ring <= $reach} {incr ring} {
      set cells {}
      for {set i [expr {max(0, $column - $ring)}]} {$i <= min($columns - 1, $column + $ring)} {incr i} {
        lappend cells $i,[expr {$row - $ring}] $i,[expr {$row + $ring}]
      }
      for {set j [expr {max(0, $row - $ring + 1)}]} {$j <= min($rows - 1, $row + $ring - 1)} {incr j} {
        lappend cells [expr {$column - $ring}],$j [expr {$column + $ring}],$j
      }
      foreach cell [lsort -unique $cells] {
        if {![info exists bucket($cell)]} continue
        foreach candidate $bucket($cell) {
          set item [lindex $items $candidate]
          set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
            set best_cell $cell
          }
        }
      }
      if {$best >= 0 && $best_distance <= $ring * $size} break
    }
    set members $bucket($best_cell)
    set members [lreplace $members [lsearch -exact -integer $members $best] [lsearch -exact -integer $members $best]]
    if {[llength $members]} {
      set bucket($best_cell) $members
    } else {
      unset bucket($best_cell)
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set x [lindex $item 3]
    set y [lindex $item 4]
  }
  return [list $order $x $y]
}

# Order a chain's segments by clock net, then by place within each net. The
# clock nets are leaf nets once the tree is built, so that neighbours in a
# chain share a leaf and their shift paths need little hold repair.
proc scan_order_chain {segments x y} {
  set groups [dict create]
  foreach segment $segments {
    dict lappend groups [[[lindex $segment 0] findITerm CLK] getNet] $segment
  }

  # Take each clock net at its driver, or at the mean of its flops
  set group_items {}
  dict for {net members} $groups {
    set driver [scan_driver $net]
    if {$driver ne ""} {
      lassign [scan_point [$driver getInst]] group_x group_y
    } else {
      set group_x 0
      set group_y 0
      foreach segment $members {
        lassign [scan_point [lindex $segment 0]] flop_x flop_y
        incr group_x $flop_x
        incr group_y $flop_y
      }
      set group_x [expr {$group_x / [llength $members]}]
      set group_y [expr {$group_y / [llength $members]}]
    }
    lappend group_items [list $net $group_x $group_y $group_x $group_y]
  }

  set chain {}
  while {[llength $group_items]} {
    set nearest 0
    set nearest_distance -1
    set index 0
    foreach item $group_items {
      set distance [scan_distance $x $y [lrange $item 1 2]]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set net [lindex $group_items $nearest 0]
    set group_items [lreplace $group_items $nearest $nearest]

    set items {}
    set by_key [dict create]
    set index 0
    foreach segment [dict get $groups $net] {
      lappend items [list $index {*}[scan_point [lindex $segment 0]] {*}[scan_point [lindex $segment end]]]
      dict set by_key $index $segment
      incr index
    }
    lassign [scan_nearest_order $items $x $y] keys x y
    foreach key $keys {
      lappend chain {*}[dict get $by_key $key]
    }
  }
  return $chain
}

# Stitch a chain from a source net and return the net of its last flop
proc scan_stitch_chain {chain source} {
  set previous $source
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

proc scan_iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc scan_bterm_point {name} {
  set pins [[[ord::get_db_block] findBTerm $name] getBPins]
  if {[llength $pins] == 0} {
    return {0 0}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin]]
}

# Stitch in a scope of its own, because the hook is sourced inside the
# caller's procedure and would otherwise overwrite its variables
proc scan_stitch_top {} {
  set block [ord::get_db_block]

  # Collect the scan flops whose scan input is still open
  set open_flops {}
  set stitched 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      lappend open_flops $inst
    } else {
      incr stitched
    }
  }
  if {[llength $open_flops] == 0} {
    error "scan_stitch: no scan flop with an open scan input"
  }
  if {$stitched} {
    error "scan_stitch: $stitched scan flops are stitched already, [llength $open_flops] are open"
  }
  puts "scan_stitch: [llength $open_flops] scan flops to stitch"

  # Sort each flop into a chain: ring clock flops into chain 8, main clock flops
  # of port t into chain t and the rest into the shared logic
  set group_of [dict create]
  set group_size [dict create]
  foreach inst $open_flops {
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq "ring_clk"} {
      set group 8
    } elseif {$port eq "clk"} {
      set group shared
      if {[regexp {^\\?u_port_([0-7])[./]} [$inst getName] -> index]} {
        set group $index
      }
    } elseif {$port eq ""} {
      error "scan_stitch: no clock port found for [$inst getName]"
    } else {
      error "scan_stitch: [$inst getName] is clocked by $port"
    }
    dict set group_of $inst $group
    dict incr group_size $group
  }
  foreach group {0 1 2 3 4 5 6 7 8 shared} {
    if {![dict exists $group_size $group]} {
      error "scan_stitch: no scan flop found for group $group"
    }
  }

  # Keep flop-to-flop stages of one group together (synchronizers), so that a
  # chain never ends on a stage that feeds only the next one
  set ::scan_next_stage [dict create]
  set has_previous [dict create]
  foreach inst $open_flops {
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} continue
    # A synchronizer's first stage is followed as far as its second; other
    # flops through one gate only, so that the chains keep to placement order
    if {[string match *stage_1* [$inst getName]]} {
      set net [scan_through_gates $out 8 1]
    } else {
      set net [scan_through_gates $out 1 0]
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $group_of $other]} continue
    if {[dict get $group_of $other] ne [dict get $group_of $inst] || [dict exists $has_previous $other]} continue

    # Skip a link that would close a loop, as a toggle flop's would
    set step $other
    while {$step ne $inst && [dict exists $::scan_next_stage $step]} {
      set step [dict get $::scan_next_stage $step]
    }
    if {$step eq $inst} continue
    dict set ::scan_next_stage $inst $other
    dict set has_previous $other 1
  }

  # Segments start at a flop with no previous stage
  set segments [dict create]
  set placed 0
  foreach inst $open_flops {
    if {[dict exists $has_previous $inst]} continue
    set segment [list $inst]
    while {[dict exists $::scan_next_stage $inst]} {
      set inst [dict get $::scan_next_stage $inst]
      lappend segment $inst
    }
    dict lappend segments [dict get $group_of [lindex $segment 0]] $segment
    incr placed [llength $segment]
  }
  if {$placed != [llength $open_flops]} {
    error "scan_stitch: [expr {[llength $open_flops] - $placed}] flops are in a loop of stages"
  }
  puts "scan_stitch: [dict size $::scan_next_stage] stage links kept in order"

  # Every synchronizer's first stage must lead straight into its second, so
  # that no chain ends on it and its output feeds its own second stage only
  set open_names [dict create]
  foreach inst $open_flops {
    dict set open_names [$inst getName] $inst
  }
  set synchronizers 0
  dict for {name inst} $open_names {
    if {![string match *stage_1* $name]} continue
    set partner_name [string map {stage_1 stage_2} $name]
    if {![dict exists $open_names $partner_name]} {
      error "scan_stitch: no scan flop $partner_name after $name"
    }
    if {![dict exists $::scan_next_stage $inst] ||
        [dict get $::scan_next_stage $inst] ne [dict get $open_names $partner_name]} {
      error "scan_stitch: $name is not linked to $partner_name"
    }
    incr synchronizers
  }
  puts "scan_stitch: $synchronizers synchronizer first stages lead into their second stages"

  # Split the shared logic into three chains of even length along its longer side
  set shared [dict get $segments shared]
  set xs [lmap segment $shared {lindex [scan_point [lindex $segment 0]] 0}]
  set ys [lmap segment $shared {lindex [scan_point [lindex $segment 0]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >=
                  [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
  set keyed [lmap segment $shared {list $segment [lindex [scan_point [lindex $segment 0]] $axis]}]
  set total [dict get $group_size shared]
  set filled 0
  foreach entry [lsort -integer -index 1 $keyed] {
    set segment [lindex $entry 0]
    dict lappend segments [expr {9 + min(2, 3 * $filled / $total)}] $segment
    incr filled [llength $segment]
  }

  # Connect every scan enable to the port's net
  set enable_net [scan_port_input_net scan_en]
  foreach inst $open_flops {
    [$inst findITerm SE] connect $enable_net
  }

  # Chains 0 to 7: the tile's second main chain, then the port's own flops
  set stitched_count 0
  foreach index {0 1 2 3 4 5 6 7} {
    set port "scan_out\[$index\]"
    lassign [scan_output_source $port] source sink
    set driver [scan_driver $source]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "evt_tile" ||
        [[$driver getMTerm] getName] ne "scan_out\[1\]"} {
      error "scan_stitch: $port is not driven by a tile's scan_out\[1\]"
    }
    set tile [[$driver getInst] getName]
    set chain [scan_order_chain [dict get $segments $index] {*}[scan_iterm_point $driver]]
    set last [scan_stitch_chain $chain $source]
    scan_reconnect $sink $last
    incr stitched_count [llength $chain]
    puts "scan_stitch: chain $index has [llength $chain] flops from $tile/scan_out\[1\] to $port"
  }

  # Chain 8: the top's ring flops after the last tile's ring chain, so that
  # the tiles' ring chains stay joined as the RTL joins them
  set port "scan_out\[8\]"
  lassign [scan_output_source $port] source sink
  set driver [scan_driver $source]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "evt_tile" ||
      [[$driver getMTerm] getName] ne "scan_out\[2\]"} {
    error "scan_stitch: $port is not driven by a tile's scan_out\[2\]"
  }
  set tile [[$driver getInst] getName]
  set chain [scan_order_chain [dict get $segments 8] {*}[scan_iterm_point $driver]]
  set last [scan_stitch_chain $chain $source]
  scan_reconnect $sink $last
  incr stitched_count [llength $chain]
  puts "scan_stitch: chain 8 has [llength $chain] flops from $tile/scan_out\[2\] to $port"

  # Chains 9 to 11: the shared logic, in place of the tied outputs
  foreach index {9 10 11} {
    set port "scan_out\[$index\]"
    lassign [scan_output_source $port] tie sink
    set driver [scan_driver $tie]
    if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "scan_stitch: $port is driven by [[$driver getInst] getName], not by a tie cell"
    }
    set chain [scan_order_chain [dict get $segments $index] {*}[scan_bterm_point "scan_in\[$index\]"]]
    set first_net [scan_port_input_net "scan_in\[$index\]"]
    set last [scan_stitch_chain $chain $first_net]
    scan_reconnect $sink $last
    scan_remove_unloaded $tie
    incr stitched_count [llength $chain]
    puts "scan_stitch: chain $index has [llength $chain] flops from scan_in\[$index\] to $port"
  }

  if {$stitched_count != [llength $open_flops]} {
    error "scan_stitch: $stitched_count of [llength $open_flops] scan flops stitched"
  }
  puts "scan_stitch: all $stitched_count scan flops stitched into 12 chains"
}

scan_stitch_top
