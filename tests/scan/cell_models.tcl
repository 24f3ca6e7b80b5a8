# Cell models for zero-delay netlist simulation

set sources [regexp -all -inline {\S+} $env(MODEL_SOURCES)]
set output $env(MODEL_OUTPUT)
set flavors [regexp -all -inline {\S+} $env(MODEL_FLAVORS)]
set clock_to_output 0.02

set primitives [dict create]
set modules [dict create]

# Split each source into primitives and modules, first definition kept
foreach source $sources {
    if {![file readable $source]} {
        puts "cell_models: FAIL cannot read $source"
        exit 1
    }
    set handle [open $source]
    set text [read $handle]
    close $handle
    set block ""
    foreach line [split $text "\n"] {
        if {$block eq "" && [regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
            set block $line
            continue
        }
        if {$block eq ""} continue
        append block "\n" $line
        if {[regexp "^\\s*end$kind\\M" $line]} {
            set table [expr {$kind eq "primitive" ? "primitives" : "modules"}]
            if {![dict exists [set $table] $name]} {
                dict set $table $name $block
            }
            set block ""
        }
    }
}

if {[dict size $modules] == 0} {
    puts "cell_models: FAIL no module found in $sources"
    exit 1
}

# Drop the timing section and tie its delayed inputs to the pins, so that the
# models need no simulator option. Flop outputs get a small delay, because clock
# gates and buffers add zero-time stages to the clock and a flop could otherwise
# catch the value that its neighbour took at the same edge.
proc plain_module {block delay} {
    regsub -all {\mspecify\M.*?\mendspecify\M} $block {} block
    set inputs {}
    foreach {match names} [regexp -all -inline -line {^\s*input\s+([^;]*);} $block] {
        lappend inputs {*}[regexp -all -inline {\w+} $names]
    }
    set ties ""
    foreach pin [lsort -unique [regexp -all -inline {\mdelayed_\w+} $block]] {
        set name [string range $pin 8 end]
        if {$name in $inputs} {
            append ties "\tassign $pin = $name;\n"
        }
    }
    if {$ties ne "" && ![regsub {\n(\s*// Function)} $block "\n$ties\\1" block]} {
        puts "cell_models: FAIL no place for the delayed inputs in [lindex [split $block] 1]"
        exit 1
    }
    if {[regexp {altos_dff} $block]} {
        regsub -all -line {^(\s*)buf\s*\((QN?),} $block "\\1buf #($delay) (\\2," block
    }
    return $block
}

# Write each primitive once and each RVT module under every flavour asked for,
# since the kit ships behavioural models for RVT alone
set handle [open $output w]
puts $handle "`timescale 1ns / 1ps"
dict for {name block} $primitives {
    puts $handle "\n$block"
}
set written 0
foreach flavor $flavors {
    dict for {name block} $modules {
        if {![regexp {_ASAP7_75t_R$} $name]} continue
        set renamed [regsub {_R$} $name "_$flavor"]
        set block [plain_module $block $clock_to_output]
        puts $handle "\n[regsub "\\m$name\\M" $block $renamed]"
        incr written
    }
}
close $handle
puts "cell_models: [dict size $primitives] primitives and $written modules ([join $flavors {, }]) in $output"
