# Floorplan check of a placed database

read_db $::env(CHECK_ODB)
puts "check_layout: $::env(CHECK_ODB)"
source [file join [file dirname [info script]] check_floorplan.tcl]
