# Clock report at the port registers

# Prints the insertion and spread of the registers on the top's port paths
# for each clock, and the advance of every SRAM and tile clock pin over its own
# port registers. Source it in a session with the tree built and the SDC read.
source [file join [file dirname [info script]] clock_arrival.tcl]

# Registers on port paths, by clock
foreach clock_name {clk ring_clk} {
  set ports [get_ports -quiet [expr {$clock_name eq "clk" ? "host_*" : "ring_*"}]]
  set cells {}
  foreach port $ports {
    if {[get_full_name $port] eq "ring_clk"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
    } else {
      lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
    }
  }
  set times {}
  foreach cell [lsort -unique $cells] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {![llength $clock_pin] || [get_property $cell is_macro]} {
      continue
    }
    set late [late_arrival $clock_pin]
    if {$late ne ""} {
      lappend times $late
    }
  }
  if {![llength $times]} {
    puts "Clock $clock_name: no port register found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]
  puts [format "Clock %s: %d port registers, insertion mean %.1f ps (%.1f to %.1f), largest offset from the mean %.1f ps" \
    $clock_name [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread]
}

# Advance of each macro clock pin
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "evt_tile" && ![string match fake* $master]} {
    continue
  }
  set mean [mean_arrival [port_register_clocks $inst]]
  foreach pin_name {clk rclk wclk} {
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {![llength $pin]} {
      continue
    }
    set late [late_arrival $pin]
    if {$late eq "" || $mean eq ""} {
      puts "Clock of [$inst getName]/$pin_name: not timed"
      continue
    }
    puts [format "Clock of %s/%s: %.1f ps, port registers %.1f ps, advance %.1f ps" \
      [$inst getName] $pin_name $late $mean [expr {$mean - $late}]]
  }
}
