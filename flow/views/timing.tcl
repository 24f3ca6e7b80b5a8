# Timing view of a routed level at one corner

# Load one corner's cells and macro views, then the database and its wires
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
puts "views: $::env(VIEW_ODB) at corner $::env(VIEW_CORNER)"
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# Read the functional constraints with the tree built, without their port
# drivers, because the model would count a driver's delay into every arc
set source [open $::env(VIEW_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $source] {}]
close $source
set undriven [file rootname $::env(VIEW_LIB)]_undriven.sdc
set target [open $undriven w]
puts $target $constraints
close $target
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $undriven
file delete $undriven

# Report the insertion of both clocks at the registers
foreach clock {clk ring_clk} {
    puts [format "views: %s insertion at %s, mean over the registers %.1f ps" \
        $clock $::env(VIEW_CORNER) [mean_clock_arrival $clock]]
}

# Write the view
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
