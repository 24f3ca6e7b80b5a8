# Floorplan and scan check of the placed tile

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    puts "ok:   $text"
}

# Read the placed design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TILE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
puts "check_floorplan: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Read the flow's settings
set settings [open $::env(CHECK_CONFIG)]
set config [read $settings]
close $settings
proc setting {name} {
    global config
    if {![regexp -line "^export $name \\??= *(.*)$" $config -> value]} {
        error "check_floorplan: $name is not set in $::env(CHECK_CONFIG)"
    }
    return [string trim $value]
}

# Outline: a 2:1 die, height twice the width
puts "check_floorplan: outline"
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - 2.0) > 0.005} {
    fail [format "die is %.2f x %.2f um, height over width %.3f, not 2" \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio]
} else {
    pass [format "die %.2f x %.2f um, 2:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

# Utilization: placed cells over the core, from the 54% start to a routable ceiling
puts "check_floorplan: utilization"
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
if {$utilization < 53.0 || $utilization > 75.0} {
    fail [format "utilization %.1f%% is outside 53 to 75%%" $utilization]
} else {
    pass [format "utilization %.1f%%" $utilization]
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
} else {
    pass "every instance is placed"
}

# Routing layers: signals to M6, pins on M4, supply pins on M6
puts "check_floorplan: routing layers"
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer ne "M6"} {
    fail "MAX_ROUTING_LAYER is $top_layer, not M6"
} else {
    pass "MAX_ROUTING_LAYER is M6"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "[$net getName] has a wire on [$layer getName]"
            }
        }
    }
}

# Pin side and order against the pin order file
puts "check_floorplan: pins"
set order {}
set order_file [open $::env(CHECK_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
    if {[string match "#*" [string trim $line]]} continue
    lappend order {*}$line
}
close $order_file
set placed {}
set off_edge 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] != [$die xMax]} {
                fail "[$bterm getName] is not on the east edge"
                incr off_edge
            }
            if {[[$box getTechLayer] getName] ne "M4"} {
                fail "[$bterm getName] is on [[$box getTechLayer] getName], not M4"
            }
            lappend placed [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
        }
    }
}
set found [lmap entry [lsort -integer -decreasing -index 0 $placed] {lindex $entry 1}]
if {$found ne $order} {
    set index 0
    foreach expected $order actual $found {
        if {$expected ne $actual} {
            fail "pin $index from the north is $actual, the pin order has $expected"
            break
        }
        incr index
    }
} else {
    pass "[llength $found] pins on the east edge in the order of [file tail $::env(CHECK_PIN_ORDER)]"
}

# Pin table of the hand-off against the tile's LEF, row by row
puts "check_floorplan: pin table"
set table_rows {}
set lef_rows {}
if {![info exists ::env(CHECK_PIN_TABLE)] || ![file readable $::env(CHECK_PIN_TABLE)]} {
    fail "no readable pin table (CHECK_PIN_TABLE)"
} elseif {![info exists ::env(CHECK_LEF)] || ![file readable $::env(CHECK_LEF)]} {
    fail "no readable tile LEF (CHECK_LEF)"
} else {
    set table_file [open $::env(CHECK_PIN_TABLE)]
    set table_rows [lrange [split [string trim [read $table_file]] "\n"] 1 end]
    close $table_file

    read_lef $::env(CHECK_LEF)
    set macro [$block getName]
    set master [[ord::get_db] findMaster $macro]
    if {$master eq "NULL"} {
        fail "no macro $macro in $::env(CHECK_LEF)"
    } else {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend pins [list [$mterm getName] [string tolower [$mterm getIoType]] \
                        [expr {[$box xMax] == [$master getWidth] ? "E" : "off the east edge"}] \
                        [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
            }
        }
        set index 0
        foreach pin [lsort -real -decreasing -index 5 $pins] {
            lassign $pin name direction side layer x y
            lappend lef_rows [format "%d,%s,%s,%s,%s,%.4f,%.4f" $index $name $direction $side $layer $x $y]
            incr index
        }
    }
}
if {[llength $lef_rows]} {
    set differences 0
    foreach expected $table_rows actual $lef_rows {
        if {$expected eq $actual} continue
        incr differences
        if {$differences <= 5} {
            fail "pin table row \"$expected\" disagrees with the LEF's \"$actual\""
        }
    }
    if {$differences} {
        fail "$differences of [llength $lef_rows] LEF pins disagree with [file tail $::env(CHECK_PIN_TABLE)]"
    } else {
        pass "[llength $lef_rows] pins of [file tail $::env(CHECK_LEF)] as [file tail $::env(CHECK_PIN_TABLE)] lists them"
    }
}

# Keep-outs: no M5 strap in the pin band, M6 cut back to it, the west fence
puts "check_floorplan: keep-outs"
set band_x [expr {[$core xMax] - round([setting TILE_PIN_BAND] * $dbu)}]
set intruders 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M5 M6} && [$box xMax] > $band_x} {
                incr intruders
            }
        }
    }
}
if {$intruders} {
    fail "$intruders M5 or M6 supply shapes reach into the pin band"
} else {
    pass "M5 and M6 supply shapes stop [setting TILE_PIN_BAND] um short of the pin edge"
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_cells 0
set stray 0
foreach inst [$block getInsts] {
    foreach pattern [setting TILE_WEST_CELLS] {
        if {[string match $pattern [$inst getName]]} {
            incr west_cells
            if {[[$inst getBBox] xMax] > $middle} {
                incr stray
            }
            break
        }
    }
}
if {!$west_cells} {
    fail "no multiplier or shifter cell found"
} elseif {$stray} {
    fail "$stray of $west_cells multiplier and shifter cells lie east of the middle"
} else {
    pass "$west_cells multiplier and shifter cells in the west half"
}

# Macros: none in the tile, and any that appears must be R0 or MY
puts "check_floorplan: macros"
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro [$inst getName] is [$inst getOrient]"
    }
}
pass "$macros macros"

# Scan: every flop a scan flop, three chains, each in one clock domain
puts "check_floorplan: scan chains"
proc driver_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}
proc reader {net pin} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq $pin && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
            return [$term getInst]
        }
    }
    return ""
}
proc buffered {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [regexp {^BUFx} [[[$term getInst] getMaster] getName]]} {
            foreach out [[$term getInst] getITerms] {
                if {[$out isOutputSignal]} {
                    return [$out getNet]
                }
            }
        }
    }
    return ""
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        incr flops
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
        incr plain
        if {$plain <= 5} {
            fail "[$inst getName] ($name) is no scan flop"
        }
    }
}
if {$plain} {
    fail "$plain flops are not scan flops"
} else {
    pass "all $flops flops are scan flops"
}
set domains {clk clk ring_clk}
set visited 0
set enable_faults 0
for {set chain 0} {$chain < 3} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wrong_domain 0
    set reached_out 0
    while {$net ne "NULL" && $net ne "" && $length <= $flops} {
        if {[llength [lmap b [$net getBTerms] {expr {[$b getName] eq "scan_out\[$chain\]" ? $b : [continue]}}]]} {
            set reached_out 1
            break
        }
        set flop [reader $net SI]
        if {$flop eq ""} {
            set net [buffered $net]
            continue
        }
        incr length
        if {[driver_port [[$flop findITerm CLK] getNet]] ne [lindex $domains $chain]} {
            incr wrong_domain
        }
        if {[driver_port [[$flop findITerm SE] getNet]] ne "scan_en"} {
            incr enable_faults
        }
        set net [[$flop findITerm QN] getNet]
    }
    incr visited $length
    if {!$reached_out} {
        fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ($length flops traced)"
    } elseif {$wrong_domain} {
        fail "chain $chain has $wrong_domain flops off [lindex $domains $chain]"
    } else {
        pass "chain $chain: $length flops on [lindex $domains $chain]"
    }
}
if {$visited != $flops} {
    fail "the chains hold $visited of $flops scan flops"
} else {
    pass "the chains hold every scan flop"
}
if {$enable_faults} {
    fail "$enable_faults scan flops have SE off scan_en"
}

# Verdict
if {$failures} {
    puts "check_floorplan: FAIL ($failures findings)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
