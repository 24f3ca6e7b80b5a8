# Tile SPEF without the net of one register output

set register {u_operand.a_value[0]$_DFF_P_}
set spef_name [string map {. \\. [ \\[ ] \\] $ \\$} $register]
set input [open $env(CASE_INPUT)]
set output [open $env(CASE_OUTPUT) w]

# Copy every line except the one *D_NET section that the register's QN drives
set index ""
set names [dict create]
set section {}
set removed ""
while {[gets $input line] >= 0} {
    if {![llength $section] && [regexp {^\*(\d+) (\S+)$} $line -> number name]} {
        dict set names $number $name
        if {$name eq $spef_name} {
            set index $number
        }
    }
    if {[string match {\*D_NET *} $line]} {
        set section [list $line]
        continue
    }
    if {![llength $section]} {
        puts $output $line
        continue
    }
    lappend section $line
    if {$line ne "*END"} continue
    if {$index ne "" && [lsearch -glob $section "\\*I \\*$index:QN O *"] >= 0} {
        set removed [dict get $names [string range [lindex [split [lindex $section 0]] 1] 1 end]]
    } else {
        puts $output [join $section "\n"]
    }
    set section {}
}
close $input
close $output

if {$removed eq ""} {
    puts "case: FAIL no *D_NET section driven by $register/QN in $env(CASE_INPUT)"
    exit 1
}
puts "case: net $removed, driven by $register/QN, removed from the SPEF"
