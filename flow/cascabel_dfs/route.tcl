# Cascabel-DFS routing

source flow/lib/stage.tcl
source flow/lib/timing_summary.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Time port budgets from the built tree's mean arrival, as the clock stage does
set ::clock_tree_built 1
load_stage 7_clock
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Derate M2 and M3 further than the upper layers, which stay below 10% use.
# This moves a fifth of the M2 demand up to M4 and leaves room for pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20

# Route globally and read the congestion before anything else
puts "route: global route"
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary 8_groute_initial global-route

# Check antennas, and repair them only where the rules find a violation
set antenna_nets [check_antennas -report_file $report_dir/8_antenna.rpt]
puts "route: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
    repair_antennas -iterations 5 -ratio_margin 10
    check_antennas -report_file $report_dir/8_antenna_repaired.rpt
}

# Repair slew and setup at both corners on the routed wires
puts "route: repair on global-route parasitics"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ps

# Repair hold at both corners with at most 1% more buffers. The divided trees
# arrive up to 650 ps after clk_core, and the fast corner's checks also take the
# slow latency up to the dividers, so an open repair stalls on those misses.
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 1} message]} {
    puts "route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_incremental.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_summary 8_groute global-route
save_stage 8_groute

# Route in detail within the layers set above, so no wire goes over the M7 supply pins.
# Stop at 30 iterations: the first full run held three markers from the 8th to the 64th.
puts "route: detailed route"
detailed_route -output_drc $report_dir/9_route_drc.rpt -output_maze $report_dir/9_route_maze.log \
    -droute_end_iter 30 -verbose 1

# Save the database before extraction, which drops the router's patches
save_stage 9_route

# Count the markers that the router left; the router's own log gives the wire length
set handle [open $report_dir/9_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "route: $violations router violations"

# Extract and read the same parasitics for both corners, since the kit has one RC deck
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/9_route.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/9_route.spef
}
timing_summary 9_route extracted
