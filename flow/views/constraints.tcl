# Constraints of a routed level in one mode, as sign-off reads them

# Load the slow corner, the database and its wires
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
puts "views: $::env(VIEW_ODB) in mode $::env(SIGNOFF_MODE)"

# Read the constraints with the tree built, so that every port budget is
# taken against the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_SDC_OUT)

# Name the units, which write_sdc leaves out
set units [lmap quantity {time capacitance} {
    string cat [sta::unit_scale_abbreviation $quantity] [sta::unit_suffix $quantity]
}]
set written [open $::env(VIEW_SDC_OUT)]
set constraints [read $written]
close $written
set target [open $::env(VIEW_SDC_OUT) w]
puts $target "set_units -time [lindex $units 0] -capacitance [lindex $units 1]"
puts -nonewline $target $constraints
close $target
puts "views: wrote $::env(VIEW_SDC_OUT), times in [lindex $units 0]"
