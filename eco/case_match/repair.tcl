# Case-match ECO: win back setup on the routed change

# The tile's output multiplexers sit behind the first stage's own next-state
# logic, which already ran close to the period through the adder's compare,
# and the router's repairs around the new cells move neighbouring wires by a
# fraction of a picosecond. Each regular-threshold cell on a path short of
# the target takes its low-threshold twin, which has the same footprint and
# pins, so that no cell moves and no wire changes. At the top, whose
# thinnest path is low-threshold already, its cells take the super-low twin.
# A swap that would bring a fast-corner hold path under its margin is
# undone. Where a path is still short, like input pins of its cells are
# swapped, and only the nets whose pins changed are routed again.
set_thread_count $::env(THREADS)
read_db $::env(ECO_ROUTE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports
source $::env(ECO_LAYERS_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]

# Load both corners with the flow's wires, and the flavours that the swaps
# may reach
set flavours [lsort -unique [concat L R [lmap step $::env(ECO_SWAPS) {lindex [split $step :] 1}]]]
foreach vt $flavours {
    if {$vt ni {L R}} {
        read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}
define_corners slow fast
foreach corner {slow fast} letters {SS FF} {
    foreach vt $flavours {
        foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}VT_${letters}_nldm_2*.lib*] {
            if {![string match *_250407* $lib]} {
                read_liberty -corner $corner $lib
            }
        }
    }
    foreach lib $::env(ECO_MACRO_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
define_process_corner -ext_model_index 0 X
proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
eco_extract $reports/repair.spef
set target $::env(ECO_SETUP_TARGET)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc worst {kind} {
    return [sta::worst_slack -$kind]
}
puts [format "repair: before, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# Swap every cell of the step's flavour whose output lies on a path short
# of the target, and every register whose data input ends one, clock cells
# aside, and time again; then the next step, from the regular flavour to
# the low one, and at the top from the low one to the super-low one
set swapped [dict create]
foreach step $::env(ECO_SWAPS) {
lassign [split $step :] from to
for {set round 1} {$round <= 6 && [worst max] < $target} {incr round} {
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$from $master] || [string match ICG* $master]} {
            continue
        }
        set short 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                set pin [get_pins [$inst getName]/D]
                if {[get_property $pin slack_max] < $target} {
                    set short 1
                }
                continue
            }
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                set short 0
                break
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slack_max] < $target} {
                set short 1
            }
        }
        if {!$short} {
            continue
        }
        set twin [$db findMaster [string range $master 0 end-[string length $from]]$to]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        if {![dict exists $swapped [$inst getName]]} {
            dict set swapped [$inst getName] $master
        }
        incr count
    }
    puts [format "repair: %s to %s, round %d, %d cells swapped, setup %.1f ps" $from $to $round $count [worst max]]
    if {$count == 0} {
        break
    }
}
}

# Undo swaps on cells whose fast-corner hold fell under the margin
set undone 0
dict for {name master} $swapped {
    set cell [get_cells $name]
    set worst_hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_min]
        if {$slack < $worst_hold} {
            set worst_hold $slack
        }
    }
    if {$worst_hold < $hold_margin} {
        [$block findInst $name] swapMaster [$db findMaster $master]
        dict unset swapped $name
        incr undone
    }
}
set handle [open $reports/repair_swapped.txt w]
dict for {name master} $swapped {
    puts $handle "$name $master"
}
close $handle
puts [format "repair: %d cells swapped to a faster flavour, %d undone for hold; setup %.1f ps, hold %.1f ps" \
    [dict size $swapped] $undone [worst max] [worst min]]

# Where a path is still short, let the repair swap like input pins of its
# cells (the inputs of one AND or OR), which changes neither a cell nor its
# place, and route again the nets whose pins changed
set changed_nets [dict create]
if {[worst max] < $target} {
    set pins_before [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $target] {
        foreach point [get_property $path points] {
            set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {$inst ne "NULL"} {
                foreach iterm [$inst getITerms] {
                    dict set pins_before [$inst getName]/[[$iterm getMTerm] getName] [$iterm getNet]
                }
            }
        }
    }
    global_route -start_incremental
    repair_timing -setup -sequence swap -match_cell_footprint -skip_last_gasp -setup_margin $target -verbose
    dict for {key net} $pins_before {
        lassign [split $key /] name pin
        set now [[$block findInst $name] findITerm $pin]
        if {[$now getNet] ne $net} {
            foreach touched [list $net [$now getNet]] {
                if {$touched ne "NULL"} {
                    dict set changed_nets [$touched getName] $touched
                }
            }
        }
    }
    if {[dict size $changed_nets] > 0} {
        eco_route $changed_nets {} $reports
        eco_extract $reports/repair.spef
    }
}
puts [format "repair: %d nets with swapped pins routed again; setup %.1f ps, hold %.1f ps" [dict size $changed_nets] [worst max] [worst min]]
report_checks -path_delay max -group_path_count 5 -format end > $reports/repair_setup.rpt
write_db $::env(ECO_REPAIR_ODB)
