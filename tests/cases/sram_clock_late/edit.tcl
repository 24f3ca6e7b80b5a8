# Routed top with one SRAM clocked late: a chain of buffers between its clock
# net and its clock pin, so that its pin lags its registers and the hold of
# the paths into it fails at FF

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Take the first 256x128 bank by name
set names [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
if {![llength $names]} {
    error "case: no fakeram_256x128 in $::env(CASE_INPUT)"
}
set sram [$block findInst [lindex $names 0]]
set name [$sram getName]

# Put the buffers beside the clock pin, between it and its net
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "case: no BUFx4f_ASAP7_75t_R"
}
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
if {$net eq "NULL"} {
    error "case: $name/clk is not connected"
}
set box [$clock_pin getBBox]
set count 16
$clock_pin disconnect
for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "case_clock_delay_$index"]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "case_clock_delay_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
write_db $::env(CASE_OUTPUT)
puts "case: $name/clk moved behind a chain of $count buffers"
