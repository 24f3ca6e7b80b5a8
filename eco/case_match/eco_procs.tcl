# Case-match ECO: steps that each stage repeats

proc eco_fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name in the start database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        eco_fail "net $name exists already"
    }
    return $net
}

proc new_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        eco_fail "no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        eco_fail "instance $name exists already"
    }
    return $inst
}

# Note every cell's master, place and status
proc eco_note_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

# Take out every filler for now, noting each
proc eco_take_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    puts "eco: [llength $fillers] fillers taken out for now"
    return $fillers
}

# Legalize the new cells alone, every other cell locked meanwhile, and fail
# if any of those moved
proc eco_legalize {kept_cells} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $kept_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $kept_cells $name]} {
            lassign [dict get $kept_cells $name] master location orient status
            if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                puts "eco: cell $name moved"
                incr moved
            }
        }
    }
    if {$moved > 0} {
        eco_fail "$moved cells moved in legalization"
    }
}

# Put back every filler that no new cell covers, and list the others
proc eco_put_back_fillers {fillers new_cells list_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set kept 0
    set removed {}
    foreach filler $fillers {
        lassign $filler name master_name location orient status
        set master [$db findMaster $master_name]
        lassign $location x y
        set x_end [expr {$x + [$master getWidth]}]
        set covered 0
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr kept
    }
    global_connect
    set handle [open $list_file w]
    puts $handle [join $removed "\n"]
    close $handle
    puts "eco: $kept fillers put back, [llength $removed] taken out where new cells stand"
}

# Route every net that gained or lost a pin, and those of the new cells:
# global routing goes on from the start's routes, then the detailed router
# runs until it is clean, three calls at most
proc eco_route {touched_nets new_cells reports} {
    dict for {name net} $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    set handle [open $reports/nets_rerouted.txt w]
    puts $handle [join [lsort [dict keys $touched_nets]] "\n"]
    close $handle
    puts "eco: [dict size $touched_nets] nets to route"
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt

    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    puts "eco: [detailed_route_num_drvs] routing violations after the first call"
    for {set call 2} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
        detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
        puts "eco: [detailed_route_num_drvs] routing violations after call $call"
    }
}

# Fill the sites left beside the new cells with the fillers' own masters
proc eco_fill {fillers prefix} {
    set masters [lsort -unique [lmap filler $fillers {lindex $filler 1}]]
    filler_placement -prefix $prefix $masters
    global_connect
}
