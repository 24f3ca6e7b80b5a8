# Clock arrival at the top's macro clock pins and the room that their paths
# leave, at one corner
#
# Run once at SS and once at FF, each in a session of its own, with the
# routed top and its parasitics. For every tile and SRAM clock pin it writes
# one line to CLOCK_OUTPUT: the pin's arrival, the mean arrival of the
# registers on its data pins, the advance (that mean less the pin's arrival),
# the largest offset of one of those registers from their mean, and the worst
# setup and hold slack of the paths into the macro's data inputs and out of
# its data outputs. port_clocks_judge.tcl judges the two corners together.

# Load the corner's cells, the macros' views and the routed top
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF}} {
    error "port_clocks: corner $corner, expected SS or FF"
}
set platform $::env(PLATFORM_DIR)
foreach vt $::env(CLOCK_VT) {
    foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] *_250407.lib*] {
        read_liberty $lib
    }
}
foreach lib $::env(CLOCK_MACRO_LIBS) {
    read_liberty $lib
}
puts "port_clocks: reading $::env(CLOCK_ODB) at $corner"
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Rising arrival of a clock at a pin, midway between early and late, in ps, or "" if none
proc pin_arrival {pin {clock clk}} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Collect the edge-triggered registers with a CLK pin
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {![get_property $cell is_macro] && [llength [get_pins -quiet $name/CLK]]} {
        dict set registers $name 1
    }
}

# Clock pins of the main-clock registers that drive or take a list of pins
proc port_registers {pins} {
    global registers
    set inputs [get_pins -quiet $pins -filter "direction == input"]
    set outputs [get_pins -quiet $pins -filter "direction == output"]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells]
    }
    set found {}
    foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        if {![dict exists $registers $name]} continue
        set arrival [pin_arrival [get_pins $name/CLK]]
        if {$arrival ne ""} {
            lappend found $name $arrival
        }
    }
    return $found
}

# Mean and largest offset from it of a list of times
proc spread {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]
    return [list $mean $offset]
}

# Worst slack of a property over a list of pins, or "" where no path is timed
proc worst_slack {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# List each macro's clock pins and the data pins that they time
set macro_ports {
    evt_tile           {clk {op_* res_* upd_*}}
    fakeram_256x128    {clk {addr_in* ce_in we_in wd_in* rd_out*}}
    fakeram_256x64     {clk {addr_in* ce_in we_in wd_in* rd_out*}}
    fakeregfile_128x64 {rclk {raddr_in* ren_in rdata_out*} wclk {waddr_in* wen_in wmask_in* wdata_in*}}
}

set failures 0
set output [open $::env(CLOCK_OUTPUT) w]
puts $output "# pin master arrival registers mean advance offset setup_in setup_out hold_in hold_out (ps, $corner)"
puts [format "  %-40s %8s %5s %8s %8s %6s %9s %9s %9s %9s" "clock pin" arrival regs mean advance offset \
    setup_in setup_out hold_in hold_out]
set judged 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_ports $master]} continue
    set name [$inst getName]
    dict for {clock_pin patterns} [dict get $macro_ports $master] {
        set label $name/$clock_pin
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $name/$pattern]
        }
        set inputs [get_pins -quiet $pins -filter "direction == input"]
        set outputs [get_pins -quiet $pins -filter "direction == output"]
        set arrival [pin_arrival [get_pins $label]]
        set found [port_registers $pins]
        if {$arrival eq "" || ![llength $found]} {
            puts "FAIL: $label: [expr {$arrival eq "" ? "no clk arrival at the pin" : "no clk register on its [llength $pins] pins"}]"
            incr failures
            continue
        }
        lassign [spread [dict values $found]] mean offset
        set advance [expr {$mean - $arrival}]
        set slacks [list [worst_slack $inputs slack_max] [worst_slack $outputs slack_max] \
            [worst_slack $inputs slack_min] [worst_slack $outputs slack_min]]
        set shown [lmap slack $slacks {expr {$slack eq "" ? "-" : [format %.1f $slack]}}]
        puts [format "  %-40s %8.1f %5d %8.1f %8.1f %6.1f %9s %9s %9s %9s" $label $arrival [dict size $found] \
            $mean $advance $offset {*}$shown]
        puts $output [join [list $label $master [format %.2f $arrival] [dict size $found] [format %.2f $mean] \
            [format %.2f $advance] [format %.2f $offset] {*}$shown] " "]
        incr judged
    }
}
close $output

# Report the host and ring port registers, which sign-off judges
foreach {clock_name pattern} {clk host_* ring_clk ring_*} {
    set cells {}
    foreach port [get_ports $pattern] {
        if {[get_full_name $port] eq "ring_clk"} continue
        if {[get_property $port direction] eq "input"} {
            lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
        } else {
            lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
        }
    }
    set times {}
    foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        if {![dict exists $registers $name]} continue
        set arrival [pin_arrival [get_pins $name/CLK] $clock_name]
        if {$arrival ne ""} {
            lappend times $arrival
        }
    }
    if {[llength $times]} {
        lassign [spread $times] mean offset
        puts [format "port_clocks: %s port registers on %s at %s: %d, mean %.1f ps, largest offset %.1f ps (not judged here)" \
            [string trimright $pattern _*] $clock_name $corner [llength $times] $mean $offset]
    }
}

if {$failures || !$judged} {
    puts "port_clocks: FAIL at $corner ($failures clock pins not timed, $judged timed)"
    exit 1
}
puts "port_clocks: $judged tile and SRAM clock pins timed at $corner"
exit 0
