# Judge each macro clock pin's advance against the window that its paths allow
#
# Reads the tables that port_clocks.tcl wrote at SS and FF. Clocking a macro's
# pin later by d takes d from the hold slack of the paths into its inputs and
# from the setup slack of the paths out of its outputs; clocking it earlier
# takes d from the setup slack into its inputs and the hold slack out of its
# outputs. So the pin may move later by min(hold in at FF, setup out at SS)
# and earlier by min(setup in at SS, hold out at FF), and the advance that its
# paths allow runs from the built advance less the first to the built advance
# plus the second. A shift of the tree at FF is smaller than at SS (about 0.6
# times), so taking the FF slack as a shift at SS is the cautious side. Each
# pin must keep CLOCK_WINDOW_MARGIN ps of room on both sides. The planned
# advance is shown beside the window, and is not judged.
#
# Usage: tclsh port_clocks_judge.tcl SS_TABLE FF_TABLE PLANNED_SRAM PLANNED_TILE MARGIN

lassign $argv ss_table ff_table planned_sram planned_tile margin
if {$margin eq ""} {
    puts "port_clocks: FAIL usage: port_clocks_judge.tcl SS_TABLE FF_TABLE PLANNED_SRAM PLANNED_TILE MARGIN"
    exit 1
}

# Read a table into a dict of pin -> {field value ...}
proc read_table {path corner} {
    set fields {master arrival registers mean advance offset setup_in setup_out hold_in hold_out}
    set rows [dict create]
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 11} {
            puts "port_clocks: FAIL unparsed line in the $corner table: $line"
            exit 1
        }
        set row [dict create]
        foreach field $fields value [lrange $line 1 end] {
            dict set row $field $value
        }
        dict set rows [lindex $line 0] $row
    }
    close $handle
    if {![dict size $rows]} {
        puts "port_clocks: FAIL the $corner table $path has no clock pin"
        exit 1
    }
    return $rows
}

set ss [read_table $ss_table SS]
set ff [read_table $ff_table FF]

# Least of the slacks that are timed, or "" if none is
proc least {args} {
    set values [lsearch -all -inline -not $args -]
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

set failures 0
set masters [dict create]
puts [format "  %-40s %8s %8s %18s %8s %8s" "clock pin" planned advance "paths allow" later earlier]
foreach pin [lsort [dict keys $ss]] {
    if {![dict exists $ff $pin]} {
        puts "FAIL: $pin is missing from the FF table"
        incr failures
        continue
    }
    set at_ss [dict get $ss $pin]
    set at_ff [dict get $ff $pin]
    set master [dict get $at_ss master]
    dict incr masters $master
    set planned [expr {$master eq "evt_tile" ? $planned_tile : $planned_sram}]
    set advance [dict get $at_ss advance]
    set later [least [dict get $at_ff hold_in] [dict get $at_ss setup_out]]
    set earlier [least [dict get $at_ss setup_in] [dict get $at_ff hold_out]]
    if {$later eq "" || $earlier eq ""} {
        puts "FAIL: $pin has no timed path on one side (later $later, earlier $earlier)"
        incr failures
        continue
    }
    set low [expr {$advance - $later}]
    set high [expr {$advance + $earlier}]
    puts [format "  %-40s %8.1f %8.1f %8.1f to %6.1f %8.1f %8.1f" $pin $planned $advance $low $high $later $earlier]
    if {$later < $margin || $earlier < $margin} {
        puts [format "FAIL: %s leads its registers by %.1f ps; its paths allow %.1f to %.1f ps, which leaves %.1f ps of room later and %.1f ps earlier, against a margin of %.1f ps" \
            $pin $advance $low $high $later $earlier $margin]
        incr failures
    }
}
foreach pin [dict keys $ff] {
    if {![dict exists $ss $pin]} {
        puts "FAIL: $pin is missing from the SS table"
        incr failures
    }
}
if {![dict exists $masters evt_tile] || [dict size $masters] < 2} {
    puts "FAIL: found clock pins of [join [dict keys $masters] {, }] only, expected the tile and the SRAMs"
    incr failures
}
if {$failures} {
    puts "port_clocks: FAIL ($failures findings over [dict size $ss] clock pins)"
    exit 1
}
puts "port_clocks: PASS [dict size $ss] tile and SRAM clock pins, each inside the advance that its paths allow, with a margin of $margin ps"
exit 0
