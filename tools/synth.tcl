# Synthesis of the tile and the top

# Read the slow corner at the chosen threshold mix
set platform $::env(PLATFORM_DIR)
set thresholds [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "L R"}]
set groups {
    SEQ    asap7sc7p5t_SEQ_%sVT_SS_nldm_220123.lib
    SIMPLE asap7sc7p5t_SIMPLE_%sVT_SS_nldm_211120.lib.gz
    INVBUF asap7sc7p5t_INVBUF_%sVT_SS_nldm_220122.lib.gz
    AO     asap7sc7p5t_AO_%sVT_SS_nldm_211120.lib.gz
    OA     asap7sc7p5t_OA_%sVT_SS_nldm_211120.lib.gz
}
foreach vt $thresholds {
    foreach {group pattern} $groups {
        read_liberty $platform/lib/NLDM/[format $pattern $vt]
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the macros as black boxes with their timing, after the cells, whose
# library sets the units
foreach lib [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}] {
    read_liberty $lib
}

# Bar cells the flow can't use and flops with no scan twin
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_* DLLx*_* SDF*_*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Keep registers as written, with the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL file list
set sources {}
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file
set parameters {}
foreach assignment [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$sources

# Keep the modules that the floorplan fences, so that their cells carry the instance path
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
}
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Read the constraints with scan left free
set ::env(SIGNOFF_MODE) flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates
set gates {}
foreach cell [get_cells -hier *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# Synthesize
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
synthesize -effort high -stages $::env(SYNTH_STAGES)

# Write the netlist and reports
write_netlist -flat -paths $::env(SYNTH_OUTPUT)
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
