# Power grid

source [file join [file dirname [info script]] dimensions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and the top's own straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# M6 straps cross every bank, where the router found too few tracks for the
# wires over port 7's first bank at a 4.32 um pitch, so they stand 8.64 um
# apart and M8 carries the current across
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504

# M7 also carries signals, so its straps stay narrow and sparse
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.632 -pitch 10.8 -offset 1.0

# M8 and M9 carry power only, so they are filled densely, every strap at
# least 1 um from the next as wide metal needs. M8 alternates the nets every
# 2.7 um. M9 straps are 2 um wide, the widest the rules allow, and alternate
# every 3.125 um, a VSS and VDD pair centred on every bump column and seven
# more between two, so that a 16 um pad lands on both nets twice. The offset
# gives the centre of a pair's first strap, which is VSS.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
set die [$block getDieArea]
lassign [floorplan::bump_origin [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] bump_x
set m9_pitch [expr {$floorplan::bump_pitch / 8}]
set m9_offset [expr {fmod($bump_x - 1.5625 - $core_x + 20 * $m9_pitch, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $m9_pitch -offset $m9_offset

# Join the layers. V6 and V8 arrays need a wider cut pitch than the via rules
# give, or the cuts break the rule deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAMs' M4 pins through M5 straps over each macro. The banks'
# straps are half as dense as the queues', whose power density is four
# times theirs, to leave M5 tracks for the wires beside and over them. With
# the denser M8 above, the banks' full strap density left shorts in the
# channel between port 7's first bank and tile 7.
set bank_masters {}
set queue_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend bank_masters $master
  } elseif {[string match fakeregfile* $master]} {
    lappend queue_masters $master
  }
}
define_pdn_grid -name bank -macro -cells [lsort -unique $bank_masters] \
  -halo {0.54 0.54 0.54 0.54} -voltage_domains CORE
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
define_pdn_grid -name queue -macro -cells [lsort -unique $queue_masters] \
  -halo {0.54 0.54 0.54 0.54} -voltage_domains CORE
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}

# Reach the tiles' M6 pins from M7, with extra straps between the core's
define_pdn_grid -name tile -macro -cells evt_tile -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 1.632 -pitch 10.8 -offset 6.4
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M7 M8}
