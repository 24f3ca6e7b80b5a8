# Constraint check on a netlist or a placed database

# Load the design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TILE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_verilog $design
    link_design $::env(DESIGN_NAME)
}

# Make every query pattern that matches nothing an error
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::tile_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options [lrange $args 0 end-1]
        set patterns [lindex $args end]
        if {"-quiet" ni $args && [lindex $options end] ni {-filter -of_objects} && ![string match -* $patterns]} {
            foreach pattern $patterns {
                if {![llength [::tile_QUERY -quiet {*}$options $pattern]]} {
                    error "tile_constraints: QUERY $pattern matches nothing"
                }
            }
        }
        return [uplevel 1 [list ::tile_QUERY {*}$args]]
    }]
}

# Read the constraints of one mode
puts "tile_constraints: $design in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(CHECK_SDC)

# Fail on any gap that check_setup finds
set report $::env(CHECK_REPORT)
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set findings [open $report]
set text [read $findings]
close $findings
if {[string trim $text] ne ""} {
    puts $text
    error "tile_constraints: check_setup found gaps in mode $::env(SIGNOFF_MODE), see $report"
}
puts "tile_constraints: check_setup clean in mode $::env(SIGNOFF_MODE)"
