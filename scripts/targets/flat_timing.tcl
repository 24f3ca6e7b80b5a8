# Flat timing of the top with its tiles as modules

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "flat_timing: corner $corner, mode $mode"

# Load one corner's cells and the SRAMs' views
set platform $::env(PLATFORM_DIR)
foreach vt $::env(FLAT_VT) {
    foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] *_250407.lib*] {
        read_liberty $lib
    }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}

# Link the top with the tile as a module, not a macro
puts "flat_timing: reading $::env(FLAT_TILE_NETLIST)"
read_verilog $::env(FLAT_TILE_NETLIST)
puts "flat_timing: reading $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier evt_top

# Find the tile instances, each linked to its own copy of the module
set tiles {}
foreach cell [get_cells -filter "ref_name =~ evt_tile*" *] {
    if {[get_property $cell is_hierarchical]} {
        lappend tiles [get_full_name $cell]
    }
}
set tiles [lsort $tiles]
if {![llength $tiles]} {
    puts "flat_timing: FAIL no evt_tile instance in the top"
    exit 1
}
puts "flat_timing: [llength $tiles] tiles ([join $tiles {, }]), [llength [get_cells -hierarchical *]] instances"

# Read the top's parasitics, then the tile's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Sort the drivers without parasitics. An output with no load has no wire to
# extract, so the SPEF writer leaves its net out. Every other driver must be
# annotated, or its net is missing from a SPEF.
report_parasitic_annotation -report_unannotated > $reports/parasitic_annotation.rpt
set handle [open $reports/parasitic_annotation.rpt]
set sections {}
set drivers {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        lappend sections $section $count
    } elseif {[llength $sections] && [regexp {^ (\S+)$} $line -> name]} {
        lappend drivers [lindex $sections end-1] $name
    }
}
close $handle
if {[llength $sections] != 4 || [llength $drivers] != 2 * ([lindex $sections 1] + [lindex $sections 3])} {
    puts "flat_timing: FAIL unreadable parasitic annotation report $reports/parasitic_annotation.rpt"
    exit 1
}
set classes [dict create unconnected {} loadless {} missing {}]
foreach {section name} $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet -of_objects [get_ports $name]]
        set cell_pin port
    } else {
        set net [get_nets -quiet -of_objects $pin]
        set cell_pin [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    }
    if {$section eq "unannotated" && $pin ne "" && $net eq ""} {
        set class unconnected
    } elseif {$section eq "unannotated" && $pin ne "" && [llength [get_pins -of_objects $net]] == 1
              && ![llength [get_ports -quiet -of_objects $net]]} {
        set class loadless
    } else {
        set class missing
    }
    dict lappend classes $class [list $name [expr {$net eq "" ? "" : [get_full_name $net]}] $cell_pin]
}

# Report each class by cell pin
puts "flat_timing: [expr {[llength $drivers] / 2}] drivers without parasitics"
set labels {
    unconnected "outputs without a net, accepted"
    loadless "outputs whose net has no load, accepted"
    missing "drivers of loaded nets, not accepted"
}
foreach {class label} $labels {
    set cell_pins [dict create]
    foreach entry [dict get $classes $class] {
        dict incr cell_pins [lindex $entry 2]
    }
    set counts [lsort -index 1 -integer -decreasing [lmap {cell_pin count} $cell_pins {list $cell_pin $count}]]
    if {[llength $counts]} {
        append label " ([join $counts {, }])"
    }
    puts "flat_timing:   [llength [dict get $classes $class]] $label"
}
set missing [dict get $classes missing]
foreach entry [lrange $missing 0 19] {
    lassign $entry name net cell_pin
    puts "  $name ($cell_pin) drives net '$net' without parasitics"
}

# Read the constraints with the tree built, then propagate every clock
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst slacks and the ten worst paths of each group
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pin} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pin} -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_ends.rpt
foreach kind {setup hold} {
    puts "flat_timing: worst $kind endpoints of each path group"
    set handle [open $reports/${kind}_ends.rpt]
    set endpoints 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {\((VIOLATED|MET)\)\s*$} $line]} {
            puts "  $line"
            incr endpoints
        }
    }
    close $handle
    if {!$endpoints} {
        puts "flat_timing: FAIL no endpoint in $reports/${kind}_ends.rpt"
        exit 1
    }
}

# Find the worst hold on paths that start and end inside one tile
set tile_registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    set tile [lindex [split $name /] 0]
    if {$tile in $tiles} {
        dict lappend tile_registers $tile $cell
    }
}
set inside {}
foreach tile $tiles {
    if {![dict exists $tile_registers $tile]} {
        puts "flat_timing: FAIL no register found inside $tile"
        exit 1
    }
    set cells [dict get $tile_registers $tile]
    set paths [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1]
    if {![llength $paths]} {
        puts "flat_timing: FAIL no timed path inside $tile"
        exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    report_checks -path_delay min -from $cells -to $cells -fields {slew cap input_pin} -digits 1 > $reports/hold_inside_$tile.rpt
    lappend inside $tile $slack
    puts [format "flat_timing: worst hold inside %s %.1f ps over %d registers" $tile $slack [llength $cells]]
}

# Judge setup at the slow corner and hold at both
set failures {}
foreach entry [lrange $missing 0 9] {
    lassign $entry name net
    lappend failures "no parasitics on net '$net' driven by $name"
}
if {[llength $missing] > 10} {
    lappend failures "[expr {[llength $missing] - 10}] more drivers of loaded nets without parasitics"
}
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    lappend failures "no worst slack reported (setup '$setup', hold '$hold')"
} else {
    puts [format "flat_timing: worst setup slack %.1f ps%s" $setup [expr {$corner eq "SS" ? "" : " (not judged at $corner)"}]]
    puts [format "flat_timing: worst hold slack %.1f ps" $hold]
    if {$corner eq "SS" && $setup < 0} {
        lappend failures [format "setup slack %.1f ps" $setup]
    }
    if {$hold < 0} {
        lappend failures [format "hold slack %.1f ps" $hold]
    }
}
foreach {tile slack} $inside {
    if {$slack < 0} {
        lappend failures [format "hold slack %.1f ps inside %s" $slack $tile]
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "flat_timing: FAIL $corner $mode: $failure"
    }
    exit 1
}
puts "flat_timing: PASS $corner $mode"
exit 0
