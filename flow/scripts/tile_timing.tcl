# Placed timing of the tile at the slow corner

# Load the placed database
set platform $::env(PLATFORM_DIR)
foreach vt $::env(TILE_VT) {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_db $::env(TIMING_ODB)
puts "tile_timing: $::env(TIMING_ODB) in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report setup and the worst paths
set reports $::env(TIMING_REPORTS)
file mkdir $reports
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_worst_slack -min > $reports/hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/hold_ends.rpt
report_design_area > $reports/area.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end > $reports/setup_violations.rpt
set handle [open $reports/setup_violations.rpt]
set violations [regexp -all {VIOLATED} [read $handle]]
close $handle
puts "tile_timing: $violations setup endpoints violated"
foreach name {wns tns hold area} {
    set handle [open $reports/$name.rpt]
    puts "tile_timing: [string trim [read $handle]]"
    close $handle
}
