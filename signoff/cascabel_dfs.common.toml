# Cascabel-DFS sign-off settings that revision 1 and revision 2 share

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

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["set_acknowledge", "set_request", "snapshot_acknowledge", "snapshot_request", "u_report_stream.u_fifo.flush_ack", "u_report_stream.u_fifo.read_binary[3]", "u_report_stream.u_fifo.read_gray", "u_report_stream.u_fifo.u_write_pointer_sync.data_in"]
reason = "toggle handshakes of the configuration set (clk_ring to clk_core) and the status snapshot (clk_core to clk_ring), and the report FIFO's Gray pointers and flush handshake (clk_qtr and clk_fab), each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.core_release", "u_clock_reset.u_core_sync.stage", "u_clock_reset.u_half_sync.stage", "u_clock_reset.u_qtr_sync.stage", "u_clock_reset.u_fab_core_sync.stage"]
reason = "core reset pin: asserts the core, half and quarter reset chains and the report FIFO reader's copy on clk_fab at once and releases through them"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_clock_reset.u_fab_sync.stage"]
reason = "fabric reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_clock_reset.u_ring_sync.stage"]
reason = "ring reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_hold.stage[8]", "u_clock_reset.u_fab_sync.stage[1]", "u_clock_reset.u_qtr_sync.stage[2]"]
reason = "a domain's reset level seen by another domain (core reset by the ring and the FIFO's reader, fabric reset by the FIFO's writer), through a synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["set_threshold", "set_max_run", "set_margin"]
to = ["u_status_bridge.copy_threshold", "u_status_bridge.copy_max_run", "u_status_bridge.copy_margin"]
reason = "configuration set held stable in clk_ring registers until the core, after its synchronizer sees the request toggle, copies it and acknowledges"

[[crossing]]
scheme = "qualified"
from = ["snapshot_threshold", "snapshot_slot_writes", "snapshot_slot_latency", "snapshot_residual_frames", "snapshot_records", "snapshot_queue_drops", "snapshot_overruns", "snapshot_order_errors", "snapshot_max_run", "snapshot_margin", "snapshot_headers_dropped", "snapshot_fifo_lost"]
to = ["u_register_ring.threshold_in_effect", "u_register_ring.slot_writes", "u_register_ring.slot_latency", "u_register_ring.residual_frames", "u_register_ring.records", "u_register_ring.queue_drops", "u_register_ring.overruns", "u_register_ring.order_errors", "u_register_ring.max_run_in_effect", "u_register_ring.margin_in_effect", "u_register_ring.headers_dropped", "u_register_ring.fifo_lost"]
reason = "status snapshot held stable in clk_core registers until the ring, after its synchronizer sees the request toggle, copies it and acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_report_stream.u_fifo.memory"]
to = ["rpt_tdata", "rpt_tlast"]
reason = "report FIFO words, read on clk_fab only below the synchronized Gray write pointer"
