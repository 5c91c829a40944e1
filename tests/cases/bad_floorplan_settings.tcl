# Broken floorplan settings for the check's own test

source flow/cascabel_dfs/setup.tcl

# Break the utilization, the outline, the top layer and the chain order
set target_utilization 0.70
set core_width_um 200.016
set max_routing_layer M8
set scan_chains {clk_core clk_core clk_core clk_half clk_core clk_qtr clk_fab clk_ring}
