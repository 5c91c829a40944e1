# Cascabel-DFS global placement

source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/scan.tcl
source flow/lib/spares.tcl
load_stage 3_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Spread cells without the pins, then place the pins against them
global_placement -skip_io -density $place_density
place_interface_pins

# Fix the spare clusters. The first placement only locates the accumulate loop,
# which stays free of them, and the control logic, which gets twice as many.
insert_spares

# Place for timing with both corners loaded
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
set chains [stitch_scan_chains $scan_chains]
set handle [open $report_dir/scan_chains.rpt w]
puts $handle [join $chains \n]
close $handle
puts [join $chains \n]
global_connect

save_stage 4_place_global
report_stage 4_place_global
