# One spare moved by one site

set spare spare_a0000_nand2
set inst [[ord::get_db_block] findInst $spare]
if {$inst eq "NULL"} {
    error "eco_case: no instance $spare"
}

# Shift it east by one site
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus $status
puts "eco_case: moved $spare [[$inst getMaster] getName] from ($x, $y) to ([expr {$x + 54}], $y)"
