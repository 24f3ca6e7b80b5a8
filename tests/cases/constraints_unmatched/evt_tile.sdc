# Tile constraints with an exception on a port that does not exist

source [file join [file dirname [info script]] ../../../constraints/evt_tile.sdc]

# Name a misspelled port, as an edit might
set_false_path -from [get_ports op_vaild]
