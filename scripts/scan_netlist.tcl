# Scan netlist for simulation

source flow/lib/stage.tcl
set_thread_count 3
set database $::env(DATABASE)
set netlist $::env(NETLIST)
puts "scan_netlist: reading $database"
read_libraries
read_db $database

# Leave out taps, fillers and other cells without logic
set physical {}
set signal_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [dict exists $signal_masters $name] || $name in $physical} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {$signal} {
        dict set signal_masters $name 1
    } else {
        lappend physical $name
    }
}
puts "scan_netlist: removing [join $physical {, }]"

# Write the netlist and its masters
write_verilog -remove_cells $physical $netlist
set handle [open $netlist.masters w]
puts $handle [join [lsort [dict keys $signal_masters]] \n]
close $handle
puts "scan_netlist: wrote $netlist with [dict size $signal_masters] cell masters"
