# Routed timing repair

# The tree was repaired on estimated wires, and the spine's crowded centre
# routes some nets and clock leaves the long way round. Repair setup and hold
# on the extracted wires, let only the new and resized cells move, and route
# their nets again.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set block [ord::get_db_block]

# Route again where the first call stopped with violations. The router
# stops a route whose count no longer falls, and a further call goes on
# from its wires; the channel between port 7's first bank and tile 7 kept
# 86 to 280 shorts after one call in four runs.
for {set call 1} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
  puts "route_eco: [detailed_route_num_drvs] routing violations left, routing again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "route_eco: [detailed_route_num_drvs] routing violations before the repair"

# Extract the wires and read them back at each corner, since the timer sees
# only what is read as parasitics
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
eco_extract
puts "route_eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# One round of repair on the extracted wires: repair, legalize only the new
# and resized cells, take the wires off their nets and route those again
proc eco_round {setup_args} {
  set block [ord::get_db_block]

  # Note each cell's master and place, to find what the repair touched
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair with the routes kept in the global router's view
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 {*}$setup_args -verbose
  repair_timing -hold -hold_margin 8 -verbose

  # Legalize the new and resized cells around the others, which stay put
  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a touched or moved cell
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route_eco: [llength $touched] cells new or resized, [dict size $nets] nets to route again"

  # Route the changed nets
  global_route -end_incremental
  detailed_route {*}$::all_args
  eco_extract
}

# The first round changes few cells. Where setup is still short on the new
# wires, a second round repairs without that limit: the first round of the
# closing run of release 1.0 left one read path of a walker's sensitivity
# bank 10 ps short.
eco_round {-few_cells -skip_last_gasp}
set setup_slack [sta::worst_slack -max]
puts [format "route_eco: worst setup slack %.1f ps after the first round" $setup_slack]
if {$setup_slack < 0} {
  eco_round {}
}

# Judge the result on the new wires
puts "route_eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
