# Case-match ECO: add the change's cells to a routed database and route them

set_thread_count $::env(THREADS)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_DELTA)
source $::env(ECO_TAPS)
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Route on the layers and with the margins of the level's own flow
source $::env(ECO_LAYERS_TCL)
source [file join [file dirname [info script]] eco_procs.tcl]

# Note every start cell, keep the global routes of the start and follow the
# edits from here, and take the fillers out for now
set start_cells [eco_note_cells]
puts "eco: [dict size $start_cells] cells in [file tail $::env(ECO_START_ODB)]"
global_route -start_incremental
set fillers [eco_take_fillers]

# Find what each port of the change meets, one copy after another
set new_cells {}
set anchors [dict create]
set port_nets [dict create]
set replaced {}
set touched_nets [dict create]

foreach copy $delta_instances {
    lassign $copy prefix taps
    set pin_taps {}
    set copy_points {}
    foreach port $delta_ports {
        lassign $port direction name width
        if {![dict exists $taps $name]} {
            eco_fail "$prefix: port $name of $delta_module has no tap"
        }
        set spec [dict get $taps $name]
        set bits [list ""]
        if {$width > 0} {
            set bits {}
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend bits $bit
            }
        }
        foreach bit $bits {
            set port_bit [expr {$bit eq "" ? $name : "${name}\[$bit\]"}]
            set kind [lindex $spec 0]
            set object [expr {$bit eq "" ? [lindex $spec 1] : [format [lindex $spec 1] $bit]}]
            switch -- $kind {
                qn {
                    set flop [find_inst $object]
                    lappend copy_points [inst_centre $flop]
                    set net [[find_iterm $flop QN] getNet]
                    dict set anchors net:[$net getName] [inst_centre $flop]
                    dict set touched_nets [$net getName] $net
                }
                d {
                    set flop [find_inst $object]
                    lappend copy_points [inst_centre $flop]
                    set net [[find_iterm $flop D] getNet]
                    dict set anchors net:[$net getName] [inst_centre $flop]
                    dict set touched_nets [$net getName] $net
                }
                pin {
                    set macro [find_inst $object]
                    set pin [format [lindex $spec 2] $bit]
                    set net [[find_iterm $macro $pin] getNet]
                    lappend pin_taps $net
                    dict set touched_nets [$net getName] $net
                }
                d_replace {
                    set flop [find_inst $object]
                    lappend copy_points [inst_centre $flop]
                    set net [new_net "${prefix}${name}"]
                    lappend replaced [list [find_iterm $flop D] $net]
                    dict set anchors net:[$net getName] [inst_centre $flop]
                }
                default {
                    eco_fail "$prefix: unknown tap kind $kind on $name"
                }
            }
            if {$net eq "NULL"} {
                eco_fail "$prefix: $port_bit meets an unconnected pin of $object"
            }
            dict set port_nets $prefix $port_bit $net
        }
    }

    # A macro's output net already runs past the copy's registers to its
    # loads, and its data settles early, so the copy meets it there: the
    # next states that arrive late then have short wires to the output
    set sum_x 0.0
    set sum_y 0.0
    foreach point $copy_points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    foreach net $pin_taps {
        if {[llength $copy_points] == 0} {
            eco_fail "$prefix: [$net getName] has no register of the copy to meet it by"
        }
        dict set anchors net:[$net getName] [list [expr {$sum_x / [llength $copy_points]}] [expr {$sum_y / [llength $copy_points]}]]
    }

    # Add the change's cells and their own nets
    foreach cell $delta_cells {
        lassign $cell cell_name master_name pins
        set inst [new_cell $master_name "${prefix}[string trim $cell_name _]"]
        lappend new_cells $inst
        foreach {pin net_name} $pins {
            if {[dict exists $port_nets $prefix $net_name]} {
                set net [dict get $port_nets $prefix $net_name]
            } else {
                set net [$block findNet "${prefix}n[string trim $net_name _]"]
                if {$net eq "NULL"} {
                    set net [new_net "${prefix}n[string trim $net_name _]"]
                }
                dict set port_nets $prefix $net_name $net
            }
            [find_iterm $inst $pin] connect $net
        }
    }
}

# Hand each replaced next-state pin to the change's output
foreach pair $replaced {
    lassign $pair iterm net
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set touched_nets [$old getName] $old
}
puts "eco: [llength $new_cells] cells added, [llength $replaced] next-state pins taken over"
global_connect

# Place each new cell where its nets pull it: taps beside their registers,
# the change's cells at the mean of the pins they meet, a few rounds over
set position [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchors $name]} {
        dict set position $name [dict get $anchors $name]
    }
}
set sum_x 0.0
set sum_y 0.0
dict for {key point} $anchors {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre [list [expr {$sum_x / [dict size $anchors]}] [expr {$sum_y / [dict size $anchors]}]]
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        dict set position [$inst getName] $centre
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $anchors $name]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[dict exists $anchors net:[$net getName]]} {
                set points [list [dict get $anchors net:[$net getName]]]
            } else {
                set points {}
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $position $other_name]} {
                    lappend points [dict get $position $other_name]
                }
            }
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, then put back the fillers they leave free
eco_legalize $start_cells
eco_put_back_fillers $fillers $new_cells $reports/fillers_removed.txt
write_db $::env(ECO_INSERT_ODB)

# Route, and fill the sites left beside the new cells
eco_route $touched_nets $new_cells $reports
eco_fill $fillers ECO_FILLER_

write_db $::env(ECO_ROUTE_ODB)
puts "eco: routed database written, [detailed_route_num_drvs] routing violations"
