# Placed timing of the top at the slow corner

# Load the cells, the macros' views and the placed database
set platform $::env(PLATFORM_DIR)
foreach vt $::env(TIMING_VT) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(TIMING_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
puts "top_timing: $::env(TIMING_ODB) in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report setup and the worst paths
set reports $::env(TIMING_REPORTS)
file mkdir $reports
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_worst_slack -min > $reports/hold.rpt
report_checks -path_delay max -group_path_count 50 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pin} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 200000 -format end > $reports/setup_violations.rpt
report_design_area > $reports/area.rpt
set handle [open $reports/setup_violations.rpt]
set violations [regexp -all {VIOLATED} [read $handle]]
close $handle
puts "top_timing: $violations setup endpoints violated"
foreach name {wns tns hold area} {
  set handle [open $reports/$name.rpt]
  puts "top_timing: [string trim [read $handle]]"
  close $handle
}
