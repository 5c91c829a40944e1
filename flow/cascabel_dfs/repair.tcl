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
global_connect
save_stage 5_place_repair

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 6_place_detail
report_stage 6_place_detail
