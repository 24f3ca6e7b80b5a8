# Placed tile with op_data[0] one track south of its place in the pin table

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TILE_VT) {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(CASE_INPUT)

# Move the pin one M4 track along the east edge, which keeps the pin order
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm {op_data[0]}] getBPins] 0] getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.048}]
place_pin -pin_name {op_data[0]} -layer M4 -location [list [expr {double([[$block getDieArea] xMax]) / $dbu}] $y] \
    -force_to_die_boundary
write_def $::env(CASE_OUTPUT)
write_abstract_lef -bloat_occupied_layers $::env(CASE_LEF)
puts "case: op_data\[0\] moved to y = $y um"
