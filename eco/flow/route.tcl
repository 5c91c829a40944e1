# Cascabel-DFS revision 2 routed database

source flow/lib/stage.tcl
read_db $out_dir/12_route.odb
set block [ord::get_db_block]

# Count the patch's nets without wires, other than tie nets left with the tie cell alone
set handle [open $out_dir/patch_nets.txt]
set patch_nets [split [string trim [read $handle]] "\n"]
close $handle
set unrouted {}
foreach name $patch_nets {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "route: patch nets without wires: $unrouted"
}
puts "route: every patch net with two or more pins is routed"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set antenna_nets [check_antennas -report_file $report_dir/12_antenna.rpt]
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break the antenna rules"
}
puts "route: no antenna violation"
