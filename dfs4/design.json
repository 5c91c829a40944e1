{
  "top": "cascabel_dfs4",
  "files": [
    "build/dfs4/src/rtl/cascabel_pkg.sv",
    "build/dfs4/src/rtl/best_state_search.sv",
    "build/dfs4/src/rtl/cascabel_dfs.sv",
    "build/dfs4/src/rtl/channelizer.sv",
    "build/dfs4/src/rtl/clock_delay.sv",
    "build/dfs4/src/rtl/clock_gate.sv",
    "build/dfs4/src/rtl/clock_mux.sv",
    "build/dfs4/src/rtl/clock_reset.sv",
    "build/dfs4/src/rtl/decode_sequencer.sv",
    "build/dfs4/src/rtl/duration_divider.sv",
    "build/dfs4/src/rtl/fft_sdf_stage.sv",
    "build/dfs4/src/rtl/fft_twiddle.sv",
    "build/dfs4/src/rtl/header_capture.sv",
    "build/dfs4/src/rtl/header_decoder.sv",
    "build/dfs4/src/rtl/history.sv",
    "build/dfs4/src/rtl/lsig_check.sv",
    "build/dfs4/src/rtl/mask_engine.sv",
    "build/dfs4/src/rtl/pulse_extractor.sv",
    "build/dfs4/src/rtl/register_ring.sv",
    "build/dfs4/src/rtl/report_fifo.sv",
    "build/dfs4/src/rtl/report_stream.sv",
    "build/dfs4/src/rtl/reset_sync.sv",
    "build/dfs4/src/rtl/ring_node.sv",
    "build/dfs4/src/rtl/soft_select.sv",
    "build/dfs4/src/rtl/sram_256x64.sv",
    "build/dfs4/src/rtl/sram_64x256.sv",
    "build/dfs4/src/rtl/sram_64x28.sv",
    "build/dfs4/src/rtl/sram_64x64.sv",
    "build/dfs4/src/rtl/status_bridge.sv",
    "build/dfs4/src/rtl/sync_bits.sv",
    "build/dfs4/src/rtl/template_builder.sv",
    "build/dfs4/src/rtl/viterbi_acs.sv",
    "build/dfs4/src/rtl/viterbi_traceback.sv"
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
      "build/dfs4/src/tb/cascabel_dfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/dfs4"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ages",
      "+test=subchannels,shared",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_ring",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+5",
      "+test=scan_mode",
      "+test=slot_reuse",
      "+test=header_pause,training_overflow,fifo_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/dfs4/src/model/cascabel_model.py",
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
