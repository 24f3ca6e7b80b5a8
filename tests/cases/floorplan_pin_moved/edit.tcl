# Placed tile with op_data[0] moved to the north edge

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TILE_VT) {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(CASE_INPUT)

# Move one pin off the east edge, out of its place in the pin order
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name {op_data[0]} -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -force_to_die_boundary
write_def $::env(CASE_OUTPUT)
puts "case: op_data\[0\] moved to the north edge"
