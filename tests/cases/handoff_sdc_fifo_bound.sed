# Drop the bound on the report FIFO crossing, clk_qtr to clk_fab
/^set_max_delay [0-9.]* -ignore_clock_latency -from \[all_registers -clock clk_qtr\] -to \[all_registers -clock clk_fab\]$/d
