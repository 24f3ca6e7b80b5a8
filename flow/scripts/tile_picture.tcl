# Tile layout picture

# Read the layout
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wiring, which outside the GUI would cover the cells
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
puts "tile_picture: wrote $::env(PICTURE_PNG)"
