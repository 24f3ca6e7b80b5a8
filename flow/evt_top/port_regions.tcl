# Port select regions

# Global placement drew each port's select registers towards the wake
# registers in the spine centre, up to 200 um from the queue whose read
# address they drive. Hold them in a strip along the top of the port's second
# bank and queue. The placer keeps every other cell out of a region, whatever
# its type, so the strip is no larger than the registers need.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Size the strip and name the cells it holds
set strip_height 8.0
set members_pattern {^u_port_([0-7])\W+u_select\W}

# Find each port's queue and second bank
set macros {}
foreach inst [$block getInsts] {
  if {[regexp {^u_port_([0-7])\W+u_(queue|bank_1)\W+u_macro$} [$inst getName] -> index role]} {
    dict set macros $index $role [$inst getBBox]
  }
}

# Draw one region for each port
set groups {}
dict for {index roles} $macros {
  set queue [dict get $roles queue]
  set bank [dict get $roles bank_1]
  set x1 [expr {min([$queue xMin], [$bank xMin])}]
  set x2 [expr {max([$queue xMax], [$bank xMax])}]
  set y1 [$queue yMax]
  set y2 [expr {min([$core yMax], $y1 + round($strip_height * $dbu))}]
  set region [odb::dbRegion_create $block port_${index}_select]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  dict set groups $index [odb::dbGroup_create $region port_${index}_select]
  puts [format "port %d select region %.2f %.2f %.2f %.2f" $index \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# Add the named select cells
set members {}
foreach inst [$block getInsts] {
  if {[regexp $members_pattern [$inst getName] -> index]} {
    [dict get $groups $index] addInst $inst
    dict incr members $index
  }
}
dict for {index count} $members {
  puts "port $index select region holds $count cells"
}
