#!/usr/bin/env tclsh
# Threshold voltage mix of a netlist or DEF

proc fail {message} {
    puts "check_vt_share: FAIL $message"
    exit 1
}

# Read the arguments: [-limit PERCENT] FILE
set limit 32.0
set path ""
for {set index 0} {$index < $argc} {incr index} {
    set argument [lindex $argv $index]
    if {$argument eq "-limit"} {
        incr index
        set limit [lindex $argv $index]
    } else {
        set path $argument
    }
}
if {$path eq "" || ![string is double -strict $limit]} {
    fail "usage: check_vt_share.tcl \[-limit PERCENT\] NETLIST.v|LAYOUT.def"
}
if {![file readable $path]} {
    fail "cannot read $path"
}
puts "check_vt_share: reading $path"
set handle [open $path]
set text [read $handle]
close $handle

# Count instances by master, from the COMPONENTS section of a DEF
set masters [dict create]
proc count {master number} {
    dict incr ::masters $master $number
}

if {[regexp -nocase {\.def$} $path]} {
    set declared -1
    set found 0
    set inside 0
    foreach line [split $text "\n"] {
        if {!$inside} {
            if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            count $master 1
            incr found
        }
    }
    if {$declared < 0} {
        fail "no COMPONENTS section in $path"
    }
    if {$found != $declared} {
        fail "read $found components where the DEF declares $declared"
    }
} else {
    # Count a Verilog netlist per module, then expand the hierarchy from its top
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
    set module_cells [dict create]
    set module ""
    set unparsed 0
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\S+)} $statement -> name]} {
            set module $name
            dict set module_cells $module {}
            continue
        }
        if {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            set module ""
            set statement [string trim $rest]
            if {$statement eq ""} continue
            if {[regexp {^module\s+(\S+)} $statement -> name]} {
                set module $name
                dict set module_cells $module {}
                continue
            }
        }
        set first [lindex [regexp -inline {^\S+} $statement] 0]
        if {$first in $keywords} continue
        if {$module ne "" && [regexp {^([A-Za-z_]\w*)\s+(#\([^()]*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master]} {
            set cells [dict get $module_cells $module]
            dict incr cells $master
            dict set module_cells $module $cells
            continue
        }
        incr unparsed
        if {$unparsed <= 5} {
            puts "check_vt_share: unparsed statement: [string range $statement 0 80]"
        }
    }
    if {$unparsed} {
        fail "$unparsed statements of $path not understood"
    }
    set instantiated {}
    dict for {name cells} $module_cells {
        lappend instantiated {*}[dict keys $cells]
    }
    set tops [lmap name [dict keys $module_cells] {expr {$name in $instantiated ? [continue] : $name}}]
    if {[llength $tops] != 1} {
        fail "expected one top module in $path, found [llength $tops] ([join $tops {, }])"
    }
    proc expand {name multiple} {
        dict for {master number} [dict get $::module_cells $name] {
            if {[dict exists $::module_cells $master]} {
                expand $master [expr {$multiple * $number}]
            } else {
                count $master [expr {$multiple * $number}]
            }
        }
    }
    expand [lindex $tops 0] 1
}

# Sort masters into flavours, leaving physical-only cells and macros out of the share
set flavors [dict create R 0 L 0 SL 0]
set physical 0
set macros [dict create]
dict for {master number} $masters {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical $number
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
        dict incr flavors $flavor $number
    } elseif {[regexp {_ASAP7_} $master]} {
        fail "no threshold flavour in the cell name $master"
    } else {
        dict incr macros $master $number
    }
}
set cells [expr {[dict get $flavors R] + [dict get $flavors L] + [dict get $flavors SL]}]
if {$cells == 0} {
    fail "no standard cells found in $path"
}
puts "check_vt_share: $cells standard cells, $physical tap, filler and decap cells left out"
dict for {master number} $macros {
    puts "check_vt_share: $number $master left out (macro or block)"
}
foreach {flavor label} {R RVT L LVT SL SLVT} {
    set number [dict get $flavors $flavor]
    puts [format "  %-5s %7d  %5.1f%%" $label $number [expr {100.0 * $number / $cells}]]
}

# Judge the SLVT share
set share [expr {100.0 * [dict get $flavors SL] / $cells}]
if {$share > $limit} {
    fail [format "SLVT holds %.1f%% of the cells, above the %.1f%% limit" $share $limit]
}
puts [format "check_vt_share: PASS SLVT %.1f%% of %d cells, limit %.1f%%" $share $cells $limit]
