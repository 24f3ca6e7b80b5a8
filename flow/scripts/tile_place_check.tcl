# Scan stitching and constraint check after the first global placement

source $::env(TILE_FLOW_SCRIPTS)/tile_scan_stitch.tcl

# Fail on any gap that check_setup finds once the chains are stitched
set report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set findings [open $report]
set text [read $findings]
close $findings
if {[string trim $text] ne ""} {
    puts $text
    error "tile_place_check: check_setup found gaps, see $report"
}
puts "tile_place_check: check_setup clean"
