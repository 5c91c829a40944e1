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

# Repair slew and capacitance on the nets that the clock stage loaded. The bank gates' copies
# share their original's enable and test enable, and case analysis hides the scan enable tree
# from repair_design in the functional mode.
if {$mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Repair setup and hold at both corners, then legalize
repair_timing -setup -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose
global_connect
save_stage $output
report_stage $output
