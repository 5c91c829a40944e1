# One spare input left open

set block [ord::get_db_block]
set target ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match spare_* $name]} continue
    set inst [$block findInst $name]
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set target $term
            break
        }
    }
    if {$target ne ""} break
}
if {$target eq ""} {
    error "no spare gate with a tied input in the database"
}

# Lift dont_touch from the gate and its tie net for the edit, since odb refuses to disconnect either
set inst [$target getInst]
set net [$target getNet]
set inst_touch [$inst isDoNotTouch]
set net_touch [$net isDoNotTouch]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$target disconnect
$inst setDoNotTouch $inst_touch
$net setDoNotTouch $net_touch
puts "spare_report: case left [$inst getName]/[[$target getMTerm] getName] open, taken off [$net getName]"
