{
  "top": "cascabel_dfs",
  "files": [
    "rtl/cascabel_pkg.sv",
    "rtl/best_state_search.sv",
    "rtl/cascabel_dfs.sv",
    "rtl/channelizer.sv",
    "rtl/clock_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/decode_sequencer.sv",
    "rtl/duration_divider.sv",
    "rtl/fft_sdf_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/header_capture.sv",
    "rtl/header_decoder.sv",
    "rtl/history.sv",
    "rtl/lsig_check.sv",
    "rtl/mask_engine.sv",
    "rtl/pulse_extractor.sv",
    "rtl/register_ring.sv",
    "rtl/report_fifo.sv",
    "rtl/report_stream.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/soft_select.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_64x64.sv",
    "rtl/status_bridge.sv",
    "rtl/sync_bits.sv",
    "rtl/template_builder.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cascabel_dfs_tb",
    "files": [
      "tb/cascabel_dfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ages +cases=tests/cases/rev2",
      "+test=subchannels,shared",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_ring +cases=tests/cases/rev2",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_ring +cases=tests/cases/rev2 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=scan_mode",
      "+test=slot_reuse",
      "+test=header_pause,training_overflow,fifo_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cascabel_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cascabel_dfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
