# Top cell count

# Read the netlist with the macros as blocks
foreach lef $::env(COUNT_LEFS) {
  read_lef $lef
}
read_verilog $::env(COUNT_NETLIST)
link_design evt_top
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

source [file join [file dirname [info script]] slice_cells.tcl]
set owner [slice_groups $block]

# Count by group. Registers are counted with the area of their scan twins
# too, since the floorplan replaces every flop by one.
set groups {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$inst getName]
  set group [expr {[dict exists $owner $name] ? [dict get $owner $name] : "shared"}]
  set area [area_of $master]
  set scan_area $area
  set register 0
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
    set register 1
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$twin ne "NULL"} {
      set scan_area [area_of $twin]
    }
  }
  foreach {key value} [list cells 1 registers $register area $area scan_area $scan_area] {
    dict set groups $group $key [expr {([dict exists $groups $group $key] ? [dict get $groups $group $key] : 0) + $value}]
  }
}

# Write the table
set report [open $::env(COUNT_REPORT) w]
puts $report [format "%-10s %9s %9s %11s %13s" group cells registers "area um2" "scan um2"]
set total {cells 0 registers 0 area 0.0 scan_area 0.0}
foreach group [lsort [dict keys $groups]] {
  set row [dict get $groups $group]
  puts $report [format "%-10s %9d %9d %11.1f %13.1f" $group {*}[lmap key {cells registers area scan_area} {dict get $row $key}]]
  foreach key {cells registers area scan_area} {
    dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
  }
}
puts $report [format "%-10s %9d %9d %11.1f %13.1f" total {*}[lmap key {cells registers area scan_area} {dict get $total $key}]]
puts $report "macros excluded: $macros"
close $report
puts "cell_count: [dict get $total cells] cells of the top's own, $macros macros excluded"
