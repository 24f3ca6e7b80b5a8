# Macro clock pins and timing repair after the tree

source [file join [file dirname [info script]] clock_arrival.tcl]

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM clock pins land this much ahead of the registers that drive them, and
# a tile's clk pin ahead of the top's port registers by the tile's own insertion.
set sram_advance 55.0
set tile_advance $::env(TILE_CLOCK_INSERTION)

# Driver of a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers of the free part of a tree, from its root net down to the first
# clock gate or register
proc free_tree_drivers {root_net} {
  set drivers {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend drivers $out
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $drivers
}

# Arrival and place of every free tree buffer of each clock
set clock_roots {}
foreach entry $::macro_clock_pins {
  lappend clock_roots [lindex $entry 4]
}
set ::tap_candidates {}
foreach root_name [lsort -unique $clock_roots] {
  set root [$block findNet $root_name]
  set candidates {}
  foreach driver [free_tree_drivers $root] {
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]] || [string match CKINV* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [late_arrival [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [$driver getNet] $arrival $x $y]
  }
  dict set ::tap_candidates $root_name $candidates
  puts "Clock root $root_name: [llength $candidates] free tree buffers to tap"
}

# Tap for a buffer at (x, y) that should switch at the target: the free tree
# buffer whose output time, plus the new wire at about 0.3 ps/um, comes
# nearest. Buffers within 60 um are taken first, and never beyond 120 um,
# since a long wire on the trunk would slow every register below it.
proc choose_tap {root_name target x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best ""
  set best_cost ""
  foreach reach {60 120} {
    foreach candidate [dict get $::tap_candidates $root_name] {
      lassign $candidate net arrival cx cy
      set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs($target - $arrival - 0.3 * $distance)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne "" && $best_cost <= 15.0} {
      break
    }
  }
  if {$best eq ""} {
    error "choose_tap: no free tree buffer of $root_name within 120 um"
  }
  return $best
}

# Give each macro clock pin a buffer of its own beside it, so that its wire
# and load stay off the tree, and fit the buffer's tap to the planned advance.
# Where the macro has a clock gate of its own, the gate drives the buffer and
# takes the tap.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set buffer_delay 25.0
set gate_delay 45.0
set hung {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry macro_name macro_pin inst_name pin_name root_name
  set macro [$block findInst $macro_name]
  set macro_iterm [$macro findITerm $macro_pin]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set advance [expr {[[$macro getMaster] getName] eq "evt_tile" ? $tile_advance : $sram_advance}]
  set mean [mean_arrival [port_register_clocks $macro]]
  if {$mean eq ""} {
    $iterm connect [$block findNet $root_name]
    puts "Clock of $inst_name/$pin_name: no clocked port register, on the root net"
    continue
  }
  set box [$macro_iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  incr index
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delay $buffer_delay
  if {$inst_name ne $macro_name} {
    # The gate's output net feeds the buffer, and the buffer the macro
    set gated [$macro_iterm getNet]
    $macro_iterm disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $macro_iterm connect $net
    set delay [expr {$buffer_delay + $gate_delay}]
    set tap_iterm $iterm
  } else {
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set tap_iterm [$buffer findITerm A]
  }
  set target [expr {$mean - $advance}]
  $tap_iterm connect [choose_tap $root_name [expr {$target - $delay}] $x $y]
  lappend hung [list $macro_name $macro_pin $tap_iterm $root_name $advance $x $y]
}
detailed_placement
estimate_parasitics -placement

# Measure each pin against its registers as they now stand, and move the
# taps that missed by more than 15 ps, up to three times
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  set moved_now 0
  foreach entry $hung {
    lassign $entry macro_name macro_pin tap_iterm root_name advance x y
    set mean [mean_arrival [port_register_clocks [$block findInst $macro_name]]]
    set target [expr {$mean - $advance}]
    set late [late_arrival [get_pins $macro_name/$macro_pin]]
    set tap_driver [net_driver [$tap_iterm getNet]]
    if {$late eq "" || abs($late - $target) <= 15.0 || $tap_driver eq ""} {
      continue
    }
    set tap_arrival [late_arrival [get_pins "[[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]"]]
    lassign [[$tap_driver getInst] getLocation] tap_x tap_y
    set wire_delay [expr {0.3 * double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set tap [choose_tap $root_name [expr {$target - ($late - $tap_arrival - $wire_delay)}] $x $y]
    if {$tap eq [$tap_iterm getNet]} {
      continue
    }
    $tap_iterm disconnect
    $tap_iterm connect $tap
    incr moved_now
  }
  estimate_parasitics -placement
  incr moved $moved_now
  if {!$moved_now} {
    break
  }
}
puts "Macro clock taps moved after measuring: $moved"
foreach entry $hung {
  lassign $entry macro_name macro_pin tap_iterm root_name advance
  set mean [mean_arrival [port_register_clocks [$block findInst $macro_name]]]
  set late [late_arrival [get_pins $macro_name/$macro_pin]]
  puts [format "Clock of %s/%s: port registers at %.1f ps, target %.1f ps, at %s ps, tap %s" $macro_name $macro_pin \
    $mean [expr {$mean - $advance}] $late [[$tap_iterm getNet] getName]]
}

# Bring the port registers that the tree left far from their mean onto
# nearby leaves
source [file join [file dirname [info script]] clock_balance.tcl]

# Stitch the top's scan chains behind the finished tree, and balance
# again, because each chain's last flop now drives its scan_out port and
# so counts as a port register
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Buffer the scan enable, which now reaches every top flop
repair_design

# Repair timing with the macro clocks in place
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] clock_report.tcl]
