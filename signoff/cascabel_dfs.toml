# Cascabel-DFS sign-off configuration

include = ["signoff/cascabel_dfs.limits.toml", "signoff/cascabel_dfs.power.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cascabel_dfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cascabel_dfs_shift.sdc"]

# Scan ports, which the flow stitches to every clock's chains
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Functional ports keep their functional budgets in shift mode
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["hdr_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH cells and stitches eight chains after global placement; scan_out is gated low by scan_mode"

# Clock-path wrappers whose function is delay and phase
[[mutants.keep]]
module = "clock_delay"
reason = "its buffers are its function: a delay matched to the divider flip-flop, judged by timing and the clock reports, never visible in a zero-delay simulation"

[[mutants.keep]]
module = "clock_mux"
reason = "a clock selection cell pair whose output phase only timing and the clock reports can judge; an inverted input only moves clk_qtr by two clk_core cycles, which every held hand-off absorbs"
