# Floorplan check

# Holds a placed top to its floorplan: macros fixed, inside the core, apart
# and facing the spine, channels between tiles of at most 12 um, every port
# on the bottom edge under the spine, every supply pin on its net and the grid
# whole. Source it in a session with the layout loaded. It prints each
# result and stops with an error if any fails.
source [file join [file dirname [info script]] dimensions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0
set max_channel 12.0

proc result {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $text"
  } else {
    incr failed
    puts "FAIL $text"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 38}] "38 macros found ([llength $macros])"

# Check placement status, core bounds and orientation
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed ([$inst getPlacementStatus])"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside "$name lies inside the core"
  set on_right [expr {([$box xMin] + [$box xMax]) / 2 > $centre}]
  set master [[$inst getMaster] getName]
  if {[regexp {u_walker_\d+\W+u_sens} $name]} {
    set expected R0
  } elseif {[regexp {u_memory\W} $name]} {
    set expected MY
  } else {
    set expected [expr {$on_right ? "MY" : "R0"}]
  }
  result [expr {[$inst getOrient] eq $expected}] "$name is $expected ([$inst getOrient])"
}

# Check that no two macros overlap
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
      puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result [expr {$overlaps == 0}] "no macros overlap ($overlaps)"

# Check the channels between tiles in each column
set columns {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "evt_tile"} {
    dict lappend columns [$inst getOrient] [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getName]]
  }
}
set spine_left [$die xMin]
set spine_right [$die xMax]
dict for {orient tiles} $columns {
  set tiles [lsort -integer -index 0 $tiles]
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    set channel [microns [expr {[lindex $tiles $i 0] - [lindex $tiles [expr {$i - 1}] 1]}]]
    result [expr {$channel > 0 && $channel <= $max_channel}] \
      [format "channel %.2f um between %s and %s" $channel [lindex $tiles [expr {$i - 1}] 2] [lindex $tiles $i 2]]
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "evt_tile"} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    set spine_left [expr {max($spine_left, [[$inst getBBox] xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [[$inst getBBox] xMin])}]
  }
}
puts [format "  spine %.2f um wide, die %.2f x %.2f um" [microns [expr {$spine_right - $spine_left}]] \
  [microns [$die dx]] [microns [$die dy]]]

# Check that every port is placed on the bottom edge under the spine
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box yMin] != [$die yMin] || [$box xMin] < $spine_left || [$box xMax] > $spine_right} {
    incr misplaced
    puts "  port [$bterm getName] is off the spine's bottom edge"
  }
}
result [expr {$misplaced == 0}] "every port on the bottom edge under the spine ($misplaced off)"

# Check every supply pin's net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose
      if {$loose <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
result [expr {$loose == 0}] "every supply pin on its net ($loose not)"

# Check that each grid reaches every instance
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result $ok "power grid of $net is whole"
  if {!$ok} {
    puts "  $message"
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  error "floorplan check failed"
}
