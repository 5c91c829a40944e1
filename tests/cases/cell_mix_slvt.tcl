# Half the RVT cells swapped to SLVT

set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} faster]} continue
    if {[incr turn] % 2} continue
    set master [[ord::get_db] findMaster $faster]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "cell_mix: swapped $swapped RVT cells to SLVT"
