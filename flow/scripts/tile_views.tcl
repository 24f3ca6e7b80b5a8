# Abstract and timing view of the tile at one corner

# Load one corner only, so that the view gets that corner's own delays
set platform $::env(PLATFORM_DIR)
foreach vt $::env(TILE_VT) {
    # The kit's later SIMPLE library of the fast corner repeats cells of the first
    foreach lib [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_$::env(VIEW_CORNER)_nldm_2*.lib*] *_250407.lib*] {
        read_liberty $lib
    }
}
read_db $::env(VIEW_ODB)
puts "tile_views: $::env(VIEW_ODB) at corner $::env(VIEW_CORNER)"

# Read the functional constraints without the port driver, with the clocks
# propagated once the tree is built
set ::env(SIGNOFF_MODE) func
set ::env(TILE_VIEWS) 1
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$routed} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# Report the clock insertion at the registers
if {$routed} {
    puts [format "tile_views: clk insertion at %s, mean over the registers %.1f ps" \
        $::env(VIEW_CORNER) [mean_clock_arrival clk]]
    report_clock_skew -clock clk
    report_clock_latency -clock clk
}

# Write the views
file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
puts "tile_views: wrote $::env(VIEW_LIB)"
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "tile_views: wrote $::env(VIEW_LEF)"
}
