# Layout picture

# Reads the LEFs in LEF_FILES and the layout in PICTURE_DEF, and writes
# PICTURE_PNG. Outside the GUI every layer is drawn, so the supply wiring is
# dropped from the session unless PICTURE_GRID is 1.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply wiring
if {!([info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID))} {
  foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 0.25 $::env(PICTURE_PNG)
