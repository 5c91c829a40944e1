# Cascabel-DFS timing repair on the built clock trees

source flow/lib/stage.tcl
set mode $::env(MODE)
set input [dict get {func 7_clock_tree shift 7_clock_func} $mode]
set output [dict get {func 7_clock_func shift 7_clock} $mode]

# Read the constraints with the tree built, so that port delays count from its mean arrival
set ::clock_tree_built 1
load_stage $input $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing -setup -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose
global_connect
save_stage $output
report_stage $output
