# Stitch a placed tile's chains again

# Read the placed and stitched database
read_db $::env(CASE_ODB)

# Order by clock leaf, as the stitch after the clock tree does, and follow a
# first stage through as many gates as the case asks
set ::scan_order_by_leaf 1
set ::scan_stage_depth $::env(CASE_STAGE_DEPTH)
source $::env(TILE_FLOW_SCRIPTS)/tile_scan_stitch.tcl
puts "restitch: chains stitched again"
