# Cascabel-DFS functional mode constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks from pins
create_clock -name clk_core -period 892.857 [get_ports clk_core]
create_clock -name clk_fab -period 2000.0 [get_ports clk_fab]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]

# Divided clocks at the scan clock mux outputs
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clock_reset.u_half_mux.u_cell/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_clock_reset.u_qtr_mux.u_cell/Y]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 26.786 [get_clocks clk_core]
set_clock_uncertainty -setup 53.571 [get_clocks clk_half]
set_clock_uncertainty -setup 107.143 [get_clocks clk_qtr]
set_clock_uncertainty -setup 60.0 [get_clocks clk_fab]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Hold the scan clock muxes on the dividers and the flops on their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan shift off, which also leaves the clock gates' test enables low.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# West sample bus
set smp_inputs [get_ports {smp_data* smp_valid smp_ant*}]
set_input_delay {*}[at_mean_arrival clk_core] -max 580.0 $smp_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $smp_inputs

# North header bus
set hdr_inputs [get_ports {hdr_data* hdr_valid hdr_first hdr_last hdr_age*}]
set_input_delay {*}[at_mean_arrival clk_core] -max 400.0 $hdr_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $hdr_inputs

# East report stream
set rpt_outputs [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
set_input_delay {*}[at_mean_arrival clk_fab] -max 1000.0 [get_ports rpt_tready]
set_input_delay {*}[at_mean_arrival clk_fab] -min 0.0 [get_ports rpt_tready]
set_output_delay {*}[at_mean_arrival clk_fab] -max 1000.0 $rpt_outputs
set_output_delay {*}[at_mean_arrival clk_fab] -min 0.0 $rpt_outputs

# Scan inputs, which reach the scan flops' SI pins in every mode
set chain_clocks {clk_core clk_core clk_core clk_core clk_half clk_qtr clk_fab clk_ring}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set_input_delay {*}[at_mean_arrival $clock] -max 250.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
}

# South register ring
set ring_inputs [get_ports {ring_in* ring_in_valid}]
set ring_outputs [get_ports {ring_out* ring_out_valid}]
set_input_delay {*}[at_mean_arrival clk_ring] -max 4000.0 $ring_inputs
set_input_delay {*}[at_mean_arrival clk_ring] -min 0.0 $ring_inputs
set_output_delay {*}[at_mean_arrival clk_ring] -max 4000.0 $ring_outputs
set_output_delay {*}[at_mean_arrival clk_ring] -min 0.0 $ring_outputs


# Report FIFO, clk_qtr to clk_fab
# Bound the Gray write pointer, the FIFO words and the flush handshake to one clk_fab period instead of cutting them, so a word has settled before its pointer is synchronized.
set_max_delay 2000.0 -ignore_clock_latency -from [all_registers -clock clk_qtr] -to [all_registers -clock clk_fab]
# Drop hold on the same crossing, since the synchronizers take any arrival.
set_false_path -hold -from [all_registers -clock clk_qtr] -to [all_registers -clock clk_fab]

# Report FIFO, clk_fab to clk_qtr
# Bound the Gray read pointer and the reset handshake to one clk_fab period, the shorter of the two.
set_max_delay 2000.0 -ignore_clock_latency -from [all_registers -clock clk_fab] -to [all_registers -clock clk_qtr]
# Drop hold on the same crossing, since the synchronizers take any arrival.
set_false_path -hold -from [all_registers -clock clk_fab] -to [all_registers -clock clk_qtr]

# Configuration set, clk_ring to clk_core
# Bound the held configuration set and its toggle to one clk_core period, so the set is stable before the synchronized toggle takes it. all_registers -clock clk_core also returns the divided clocks' registers, which are equally asynchronous to clk_ring.
set_max_delay 892.857 -ignore_clock_latency -from [all_registers -clock clk_ring] -to [all_registers -clock clk_core]
# Drop hold on the same crossing, since the toggle synchronizer takes any arrival.
set_false_path -hold -from [all_registers -clock clk_ring] -to [all_registers -clock clk_core]

# Status snapshot and core reset level, clk_core to clk_ring
# Bound the held snapshot, its toggle and the reset level to one clk_core period, the shorter of the two.
set_max_delay 892.857 -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock clk_ring]
# Drop hold on the same crossing, since the synchronizers take any arrival.
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock clk_ring]

# Reset pins
# Bound each asynchronous reset pin to one period of the domain that it clears, since its synchronizer releases it.
set_max_delay 892.857 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 2000.0 -ignore_clock_latency -from [get_ports rst_fab_n]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_ring_n]
# Drop hold from the reset pins, since they assert asynchronously.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_ring_n}]
