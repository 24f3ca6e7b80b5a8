# Tile power grid

# Connect cell supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Find the west half and the pin band from the core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set pin_band $::env(TILE_PIN_BAND)
set strap_pitch 5.4
set strap_offset 0.3
set base_straps [expr {int(($core_width - $pin_band - $strap_offset) / $strap_pitch) + 1}]
set west_straps [expr {int(($core_width / 2.0 - $strap_offset - $strap_pitch / 2.0) / $strap_pitch) + 1}]

# Rails on M1 and M2, straps on M5 and M6, with M6 as the block's supply pins
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Stop the M5 straps short of the pin band so its vertical tracks stay free
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch $strap_pitch \
    -offset $strap_offset -number_of_straps $base_straps

# Double the M5 straps over the multiplier and shifter in the west half
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch $strap_pitch \
    -offset [expr {$strap_offset + $strap_pitch / 2.0}] -number_of_straps $west_straps
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch $strap_pitch -offset {0.513}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
puts "tile_pdn: $base_straps M5 strap pairs, $west_straps more in the west half"
