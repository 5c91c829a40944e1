# Pin placement by interface

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Constrain each interface to its edge and place the pins.
# East pins use only the edge below span B, and above the queue where it is flush with that edge,
# since the flush macros block the rest of it.
proc place_interface_pins {} {
    global pin_layer_horizontal pin_layer_vertical macro_halo_um
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / double($dbu)}]

    set queue_top 0
    set span_bottom [expr {[$die dy] / double($dbu)}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "fakeram_256x64" && [string match *queue* [$inst getName]]
                && [$box xMax] >= [[$block getCoreArea] xMax] - $dbu} {
            set queue_top [expr {[$box yMax] / double($dbu)}]
        }
        if {$master eq "fakeram7_64x28"} {
            set span_bottom [expr {min($span_bottom, [$box yMin] / double($dbu))}]
        }
    }
    set east_low [expr {$queue_top + $macro_halo_um}]
    set east_high [expr {$span_bottom - $macro_halo_um}]
    set centre [expr {$die_width / 2}]

    set_io_pin_constraint -region left:* -pin_names [port_names smp_*]
    set_io_pin_constraint -region top:* -pin_names [port_names hdr_*]
    set_io_pin_constraint -region right:$east_low-$east_high \
        -pin_names [port_names {rpt_* clk_fab rst_fab_n}]
    set_io_pin_constraint -region bottom:[expr {$centre - 40}]-[expr {$centre + 40}] \
        -pin_names [port_names {ring_* scan_* rst_core_n clk_ring rst_ring_n}]
    place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $centre 0] \
        -pin_size {0.048 0.4} -force_to_die_boundary
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance 4 -min_distance 0.096
}
