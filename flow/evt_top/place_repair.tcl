# Placed setup repair

# The flow repairs setup only behind the clock tree, and the top's placed
# misses are long wires to shared gates. Repair them on the placement, with
# ideal clocks, so that the placed timing is judged on a repaired netlist.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair setup with a small margin for the wires to come
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose

# Legalize the moved and added cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
