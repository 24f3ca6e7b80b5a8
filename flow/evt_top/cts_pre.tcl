# Macro clock pins off the tree

# The tree builder puts SRAMs and tiles on a macro tree of their own, which
# lands far from the plan in both directions. Their clock pins are taken off
# here and hung on the register tree once it is built (cts_post.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "evt_tile"} {
    set clock_pins {clk}
  } elseif {[string match fake* $master]} {
    set clock_pins {clk rclk wclk}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin ni $clock_pins || $net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the tree"
