# Scan chains stitched by placement

set block [ord::get_db_block]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} break
        set next "NULL"
        foreach term [$driver getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal] && $pin in {CLK A}} {
                set next [$term getNet]
            }
        }
        set net $next
    }
    return ""
}

# Loads of a net other than scan inputs, which a stitched chain adds to
# every flop's output
proc functional_loads {net} {
    return [lmap term [$net getITerms] {
        expr {[$term isInputSignal] && [[$term getMTerm] getName] ne "SI" ? $term : [continue]}
    }]
}

# Follow a net through up to a number of gates that are each its only load:
# buffers and inverters, and with any_gate also the gate of a synchronous
# reset, which stands between a synchronizer's two stages
proc through_gates {net depth_limit any_gate} {
    for {set depth 0} {$depth < $depth_limit} {incr depth} {
        set loads [functional_loads $net]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE" || [regexp {^(ICG|TIE)} [$master getName]] ||
            (!$any_gate && ![regexp {^(BUF|INV)x} [$master getName]])} {
            return $net
        }
        set next "NULL"
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set next [$term getNet]
            }
        }
        if {$next eq "NULL"} {
            return $net
        }
        set net $next
    }
    return $net
}

proc term {inst pin} {
    return [$inst findITerm $pin]
}

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [term $inst CLK]]
    if {$port eq ""} {
        error "tile_scan_stitch: no clock port found for [$inst getName]"
    }
    dict lappend domains $port $inst
}
dict for {port flops} $domains {
    puts "tile_scan_stitch: [llength $flops] scan flops on $port"
}
foreach port [dict keys $domains] {
    if {$port ni {clk ring_clk}} {
        error "tile_scan_stitch: scan flops on an unexpected clock $port"
    }
}

# Keep flop-to-flop stages together (synchronizers), so that no stage but the
# last of a synchronizer feeds anything but the next stage. A first stage is
# followed through its reset gate to its second stage, other flops through
# one buffer or inverter only, so that the chains keep to placement order.
if {![info exists ::scan_stage_depth]} {
    set ::scan_stage_depth 8
}
set ::scan_next_stage [dict create]
set ::scan_has_previous [dict create]
foreach inst [concat {*}[dict values $domains]] {
    set out [[term $inst QN] getNet]
    if {$out eq "NULL"} continue
    if {[string match *stage_1* [$inst getName]]} {
        set net [through_gates $out $::scan_stage_depth 1]
    } else {
        set net [through_gates $out 1 0]
    }
    set loads [functional_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {[clock_port [term $other CLK]] ne [clock_port [term $inst CLK]]} continue
    if {[dict exists $::scan_has_previous $other]} continue
    dict set ::scan_next_stage $inst $other
    dict set ::scan_has_previous $other 1
}

# Stop unless every synchronizer's first stage leads straight into its own
# second stage, because a chain that ends on a first stage, or an unrelated
# flop after it, loads the flop that may go metastable
set synchronizers 0
foreach inst [concat {*}[dict values $domains]] {
    set name [$inst getName]
    if {![string match *stage_1* $name]} continue
    set partner [$block findInst [string map {stage_1 stage_2} $name]]
    if {$partner eq "NULL"} {
        error "tile_scan_stitch: no second stage after $name"
    }
    if {![dict exists $::scan_next_stage $inst] || [dict get $::scan_next_stage $inst] ne $partner} {
        error "tile_scan_stitch: $name is not linked to its second stage"
    }
    incr synchronizers
}
if {$synchronizers == 0} {
    error "tile_scan_stitch: no synchronizer first stage found"
}
puts "tile_scan_stitch: $synchronizers synchronizer first stages lead into their second stages"

# Segments start at a flop with no previous stage
proc segments_of {flops} {
    set segments {}
    foreach inst $flops {
        if {[dict exists $::scan_has_previous $inst]} continue
        set segment [list $inst]
        while {[dict exists $::scan_next_stage $inst]} {
            set inst [dict get $::scan_next_stage $inst]
            lappend segment $inst
        }
        lappend segments $segment
    }
    return $segments
}

# Place of a flop for ordering: its own, or once the clock tree is built,
# that of the cell driving its clock pin, so that neighbours in a chain share
# a clock leaf and their shift paths need no hold buffers
proc order_point {inst} {
    set box [$inst getBBox]
    if {[info exists ::scan_order_by_leaf] && $::scan_order_by_leaf} {
        foreach term [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set leaf [[$term getInst] getBBox]
                return [list [$leaf xMin] [$leaf yMin] [$box yMin]]
            }
        }
    }
    return [list [$box xMin] [$box yMin] [$box yMin]]
}

# Order segments in a U: north along the east band, back south along the west band
proc u_order {segments} {
    set xs [lsort -integer [lmap s $segments {lindex [order_point [lindex $s 0]] 0}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set east {}
    set west {}
    foreach segment $segments {
        lassign [order_point [lindex $segment 0]] x y own_y
        set key [list $y $x $own_y $segment]
        if {$x >= $split} {
            lappend east $key
        } else {
            lappend west $key
        }
    }
    set ordered {}
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $east]]] {
        lappend ordered {*}[lindex $key 3]
    }
    foreach key [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $west]]] {
        lappend ordered {*}[lindex $key 3]
    }
    return $ordered
}

# Split the clk domain into an east and a west chain of even length
set main_segments [lsort -command {apply {{a b} {
    expr {[lindex [order_point [lindex $b 0]] 0] - [lindex [order_point [lindex $a 0]] 0]}
}}} [segments_of [dict get $domains clk]]]
set total [llength [dict get $domains clk]]
set east_chain {}
set west_chain {}
foreach segment $main_segments {
    if {[llength $east_chain] < $total / 2} {
        lappend east_chain $segment
    } else {
        lappend west_chain $segment
    }
}
set chains [list [u_order $east_chain] [u_order $west_chain] [u_order [segments_of [dict get $domains ring_clk]]]]

# Find the net behind an input port, past its port buffer
proc port_input_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return [through_gates $net 1 0]
}

# Connect the enables, once: a later stitch keeps the enable's buffer tree
if {![info exists ::scan_order_by_leaf] || !$::scan_order_by_leaf} {
    set enable_net [port_input_net scan_en]
    set gate_enables [lmap inst [$block getInsts] {
        expr {[string match ICG* [[$inst getMaster] getName]] ? [[term $inst SE] getNet] : [continue]}
    }]
    if {[llength $gate_enables]} {
        set enable_net [lindex $gate_enables 0]
    }
    foreach inst [concat {*}[dict values $domains]] {
        [term $inst SE] connect $enable_net
    }
}

# A net driven by a tie cell alone
proc tie_only {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && ![string match TIE* [[[$term getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Stitch each chain from scan_in[k] to scan_out[k]; chains invert, as SDFH has only QN
set index 0
foreach chain $chains {
    set previous [port_input_net "scan_in\[$index\]"]
    foreach inst $chain {
        [term $inst SI] connect $previous
        set previous [[term $inst QN] getNet]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    set driver ""
    if {$old ne "NULL"} {
        foreach t [$old getITerms] {
            if {[$t isOutputSignal]} {
                set driver [$t getInst]
            }
        }
    }
    if {$driver ne "" && [regexp {^BUFx} [[$driver getMaster] getName]]} {
        set input [term $driver A]
        set tie [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        set tie $old
        $bterm disconnect
        $bterm connect $previous
    }

    # Remove the tie cell that drove the port, once nothing else reads it
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [tie_only $tie]} {
        set readers [lmap t [$tie getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]
        if {![llength $readers]} {
            foreach t [$tie getITerms] {
                odb::dbInst_destroy [$t getInst]
            }
            odb::dbNet_destroy $tie
        }
    }
    puts "tile_scan_stitch: chain $index has [llength $chain] flops"
    incr index
}
