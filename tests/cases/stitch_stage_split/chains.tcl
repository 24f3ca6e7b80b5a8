# Synchronizer stages in the stitched chains

# Read the database
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Scan inputs that a net reaches, through buffers and inverters
proc scan_inputs_of {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_inputs_of [$out getNet]]
                }
            }
        }
    }
    return $found
}

# Check that each first stage's scan successor is its own second stage
set checked 0
set failed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match *stage_1* $name]} continue
    set partner [string map {stage_1 stage_2} $name]
    set next [lmap other [scan_inputs_of [[$inst findITerm QN] getNet]] {$other getName}]
    if {$next eq [list $partner]} {
        puts "ok:   $name shifts into $partner"
    } else {
        puts "FAIL: $name shifts into [expr {[llength $next] ? [join $next {, }] : {no flop}}], not $partner"
        incr failed
    }
    incr checked
}
if {$checked == 0} {
    error "chains: no synchronizer first stage found"
}
if {$failed} {
    error "chains: $failed of $checked synchronizer first stages are split from their second stage"
}
puts "chains: all $checked synchronizer first stages shift into their second stages"
