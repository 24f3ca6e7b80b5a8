# Scan flop swap

# Replace every rising-edge flop by its scan twin under the same name. SE and
# SI stay open until the chains are stitched.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} continue
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
