# Cascabel-DFS four-antenna derivative, one flat level: the specification's limits

kind = "block"
kit = "asap7"

# twice the planned 60,200 cells at four antennas
cells = 120400

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR drop is judged at the slow corner with the stated macro powers
[power]
corner = "SS"

[power.macro_mw]
fakeram7_64x256 = 5.0
fakeram_256x64 = 1.5
fakeregfile_64x64 = 1.5
fakeram7_64x28 = 1.5

# functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.892857
uncertainty_ns = [0.008, 0.026786]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.785714
uncertainty_ns = [0.008, 0.053571]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.571429
uncertainty_ns = [0.008, 0.107143]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west sample bus on clk_core
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.58]

# north header bus on clk_core
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

# east AXI4-Stream reports on clk_fab
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# south register ring on clk_ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and header-to-slot latency from the sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 112

[[goal]]
figure = "bench_slot_latency_cycles"
max = 4480

# power: signed-off power at SS on the whole workload run with four antennas,
# stated macro powers included, the same budget as the two-antenna block
[[goal]]
figure = "power_mw"
max = 40.0
