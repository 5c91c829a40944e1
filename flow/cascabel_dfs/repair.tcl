# Cascabel-DFS repair and detailed placement

source flow/lib/stage.tcl
load_stage 4_place_global
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Buffer the ports, including the two that case analysis hides from buffer_ports
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name input_buffer_$port
}

# Buffer the scan outputs too, which buffer_ports leaves out because case analysis holds their
# gates low in functional mode. Each buffer stands at its port.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set index 0} {$index < [llength $scan_chains]} {incr index} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu) + 0.3}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
        -buffer_name output_buffer_scan_out_$index -net_name scan_out_port_$index
}

# Repair slew, capacitance and fanout at both corners
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Repair the scan enable and mode trees as well. Case analysis holds them constant in
# functional mode, which hides their 10,000-pin fanout from repair_design.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Repair setup at SS before legalizing
repair_timing -setup -setup_margin $place_setup_margin_ps
global_connect
save_stage 5_place_repair

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 6_place_detail
report_stage 6_place_detail

# Count cells by flavour, since SLVT must stay within 35%
set flavour_count [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavour_count $flavour
        incr cell_count
    }
}
set handle [open $report_dir/6_place_detail.rpt a]
dict for {flavour count} $flavour_count {
    set line [format "cells %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_count}]]
    puts $handle $line
    puts $line
}
close $handle
