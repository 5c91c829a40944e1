# Eight buffers in front of the template memory's clock pin

# Find the template memory by its master
set block [ord::get_db_block]
set target ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "no fakeram7_64x256 macro in the database"
}

# Cut the clock pin from its net, the clock gate's output in a gated tree
set clock_pin [$target findITerm clk]
set net [$clock_pin getNet]
if {$net eq "NULL"} {
    error "clock pin of [$target getName] is not connected"
}
$clock_pin disconnect

# Chain the buffers at the pin and reconnect the pin behind them
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$clock_pin getAvgXY] found x y
if {!$found} {
    lassign [$target getLocation] x y
}
for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $block $master macro_clock_delay_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block macro_clock_net_$stage]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
$clock_pin connect $net
set watch_pin "[string map {\\ {}} [$target getName]]/clk"
puts "clock_report: 8 BUFx2 in front of $watch_pin"
