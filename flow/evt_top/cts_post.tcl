# Macro clock pins and timing repair after the tree

source [file join [file dirname [info script]] clock_arrival.tcl]

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM clock pins land this much ahead of the registers that drive them, and
# a tile's clk pin ahead of the top's port registers by the tile's own insertion.
set sram_advance 55.0
set tile_advance $::env(TILE_CLOCK_INSERTION)

# Find the tree net nearest the root whose driver is no later than the target
proc tap_net {leaf_net root_name target} {
  set net $leaf_net
  set chosen $net
  while {[$net getName] ne $root_name} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set arrival [late_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    set chosen $net
    if {$arrival ne "" && $arrival <= $target} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
    set chosen $net
  }
  return $chosen
}

# Hang each macro clock pin on the register tree at its planned advance
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $root_name]
  set registers [port_register_clocks $inst]
  set advance [expr {[[$inst getMaster] getName] eq "evt_tile" ? $tile_advance : $sram_advance}]
  set mean [mean_arrival $registers]
  if {$mean eq ""} {
    $iterm connect $root
    puts "Clock of $inst_name/$pin_name: no clocked port register, on the root net"
    continue
  }

  # Start from the leaf net of the register nearest the mean
  set nearest ""
  set best ""
  foreach register $registers {
    set late [late_arrival $register]
    if {$late ne "" && ($best eq "" || abs($late - $mean) < $best)} {
      set best [expr {abs($late - $mean)}]
      set nearest [get_full_name $register]
    }
  }
  set leaf [[[$block findInst [string range $nearest 0 end-4]] findITerm CLK] getNet]
  set net [tap_net $leaf $root_name [expr {$mean - $advance}]]
  $iterm connect $net
  puts [format "Clock of %s/%s: port registers at %.1f ps, target %.1f ps, on net %s" \
    $inst_name $pin_name $mean [expr {$mean - $advance}] [$net getName]]
}
estimate_parasitics -placement

# Repair timing with the macro clocks in place
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] clock_report.tcl]
