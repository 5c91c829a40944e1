# Cascabel-DFS clock tree

source flow/lib/stage.tcl
load_stage 6_place_detail
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Build the trees from LVT buffers on M5 and above
set_wire_rc -clock -layer $min_clock_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer_list -sink_clustering_enable \
    -apply_ndr none
set_propagated_clock [all_clocks]

# Re-read the constraints, so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints func

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose
global_connect
save_stage 7_clock
report_stage 7_clock
