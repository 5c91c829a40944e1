# One spare moved by one site

read_db $::env(DATABASE)
set block [ord::get_db_block]
set moved ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_* [$inst getName]]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    error "base_case: no spare cell to move"
}

# Shift it east by one site, in place of nothing else
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 54}] $y
$moved setPlacementStatus $status
write_db $::env(OUTPUT)
puts "base_case: moved [$moved getName] from ($x, $y) to ([expr {$x + 54}], $y)"
