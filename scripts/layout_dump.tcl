# Cascabel-DFS placement dump for the layout picture

read_db $::env(OUT_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set handle [open $::env(DUMP) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write each instance with the unit that owns it
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[string match spare_* [$inst getName]]} {
        set group spare
    } elseif {[regexp {^u_([a-z_]+)\.} [$inst getName] -> unit]} {
        set group $unit
    } else {
        set group top
    }
    puts $handle "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the M7 supply pins
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $handle "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $handle
