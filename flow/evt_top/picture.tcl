# Layout picture

# Reads the LEFs in LEF_FILES and the layout in PICTURE_DEF, and writes
# PICTURE_PNG. Outside the GUI every layer is drawn, and the wiring and the
# fill would hide the cells, so the supply and signal wiring are dropped
# from the session unless PICTURE_GRID or PICTURE_WIRES is 1, and the fill
# always.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Drop the supply wiring
if {!([info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID))} {
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Drop the signal wiring
if {!([info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES))} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Drop fill, decap and tap cells, which cover every free site
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

save_image -resolution 0.25 $::env(PICTURE_PNG)
