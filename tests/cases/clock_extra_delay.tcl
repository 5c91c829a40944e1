# Six buffers in front of one clk_half register that captures from clk_core

set block [ord::get_db_block]
set target ""
foreach inst [$block getInsts] {
    if {[string match {u_header_decoder.soft_first*} [$inst getName]]} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "no u_header_decoder.soft_first register in the database"
}
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$target getLocation] x y
for {set stage 0} {$stage < 6} {incr stage} {
    set buffer [odb::dbInst_create $block $master extra_clock_delay_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block extra_clock_net_$stage]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
$clock_pin connect $net
set watch_pin "[string map {\\ {}} [$target getName]]/CLK"
puts "clock_report: six BUFx2 in front of $watch_pin"
