# Clock arrival at the top's port registers, balanced by hand
#
# Sign-off holds the registers on the top's port paths within 5% of the period
# of their mean clock arrival, so that the port budgets, which count from that
# mean, hold for each register. The tree builder balances the whole tree, not
# this set, and leaves a few port registers on leaves far later or earlier
# than the rest. Each register more than balance_limit ps from the mean moves
# to a nearby leaf of the same part of the tree (the same clock gate, or none)
# whose registers switch nearest the mean. No cell is added or moved.
#
# Source it after the tree is built, with the SDC read and the parasitics
# estimated; clock_arrival.tcl must be sourced first.

set ::balance_limit 15.0
set ::balance_reach 50.0

# The net at the top of a net's part of the tree: up through buffers and
# inverters to the first net that a clock gate, a port or no cell drives
proc balance_part_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "clock_balance: tree buffer [$inst getName] has no input"
    }
  }
  error "clock_balance: no root above [$net getName]"
}

# The clock port above a part of the tree, through clock gates
proc balance_clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [balance_part_root $net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Registers on the top's port paths, as instances
proc balance_port_registers {} {
  set block [ord::get_db_block]
  set cells {}
  foreach port [get_ports *] {
    # The flow leaves the scan enable free, but sign-off holds it in the
    # functional mode, where neither it nor the scan inputs reach a register
    set port_name [get_full_name $port]
    if {$port_name in {clk ring_clk scan_en} || [string match scan_in* $port_name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
    } else {
      lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
    }
  }
  set registers {}
  foreach cell [lsort -unique $cells] {
    if {[get_property $cell is_macro]} {
      continue
    }
    # Flip-flops only: the clock gates hang where the tree and the macro
    # taps put them
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || ![string match *DF* [[$inst getMaster] getName]] ||
        [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lappend registers $inst
  }
  return $registers
}

proc balance_arrival {inst} {
  return [late_arrival [get_pins "[$inst getName]/CLK"]]
}

# Leaves of the tree by part: nets driven by a tree buffer that clock at
# least one register, each with its driver's place and its registers' mean
# arrival
proc balance_leaves {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks] ||
        ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set times {}
    foreach sink $sinks {
      set late [late_arrival [get_pins "[[$sink getInst] getName]/CLK"]]
      if {$late ne ""} {
        lappend times $late
      }
    }
    if {![llength $times]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves [[balance_part_root $net] getName] \
      [list $net $x $y [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $leaves
}

proc balance_summary {label registers} {
  set by_clock [dict create]
  foreach inst $registers {
    set late [balance_arrival $inst]
    if {$late ne ""} {
      dict lappend by_clock [balance_clock_port [[$inst findITerm CLK] getNet]] [list $inst $late]
    }
  }
  set means [dict create]
  dict for {clock entries} $by_clock {
    set times [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_name ""
    foreach entry $entries {
      lassign $entry inst late
      if {abs($late - $mean) > abs($worst)} {
        set worst [expr {$late - $mean}]
        set worst_name [$inst getName]
      }
    }
    puts [format "clock_balance: %s, clock %s: %d port registers, mean %.1f ps, largest offset %+.1f ps at %s" \
      $label $clock [llength $entries] $mean $worst $worst_name]
    dict set means $clock [list $mean $entries]
  }
  return $means
}

proc balance_clock_ports {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers [balance_port_registers]
  set leaves [balance_leaves]
  set moved 0
  dict for {clock state} [balance_summary before $registers] {
    lassign $state mean entries
    foreach entry $entries {
      lassign $entry inst late
      set offset [expr {$late - $mean}]
      if {abs($offset) <= $::balance_limit} {
        continue
      }
      set iterm [$inst findITerm CLK]
      set current [$iterm getNet]
      set part [[balance_part_root $current] getName]
      if {![dict exists $leaves $part]} {
        continue
      }
      lassign [$inst getLocation] x y
      set best ""
      set best_cost ""
      foreach leaf [dict get $leaves $part] {
        lassign $leaf net leaf_x leaf_y leaf_arrival
        set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
        if {$net eq $current || $distance > $::balance_reach} {
          continue
        }
        set cost [expr {abs($leaf_arrival - $mean)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq "" || $best_cost > abs($offset) - 10.0} {
        puts [format "clock_balance: %s at %+.1f ps has no better leaf within %.0f um" \
          [$inst getName] $offset $::balance_reach]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "clock_balance: %s from %s (%+.1f ps) to %s (leaf %.1f ps off the mean)" \
        [$inst getName] [$current getName] $offset [$best getName] [expr {$best_cost}]]
    }
  }
  estimate_parasitics -placement
  balance_summary after $registers
  puts "clock_balance: $moved port registers moved to another leaf"
}

balance_clock_ports
