# Drop the hold false path on the report FIFO crossing, clk_qtr to clk_fab
/^set_false_path -hold -from \[all_registers -clock clk_qtr\] -to \[all_registers -clock clk_fab\]$/d
