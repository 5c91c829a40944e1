# One register left unclocked

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take the first clocked flip-flop by name outside the spares
set target ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || ![$master isSequential]} continue
    if {![string match DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "flow_checks_case: no clocked flip-flop outside the spares"
}

# Disconnect its clock pin and save the copy
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
write_db $::env(OUTPUT)
set pin "[string map {\\ {}} [$target getName]]/CLK"
puts "flow_checks_case: disconnected $pin ([[$target getMaster] getName]) from [$net getName]"
puts "flow_checks_case: wrote $::env(OUTPUT)"
