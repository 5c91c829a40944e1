--- a/design.json
+++ b/design.json
@@ -1,39 +1,39 @@
 {
   "top": "cascabel_dfs",
   "files": [
-    "rtl/cascabel_pkg.sv",
-    "rtl/best_state_search.sv",
-    "rtl/cascabel_dfs.sv",
-    "rtl/channelizer.sv",
-    "rtl/clock_delay.sv",
-    "rtl/clock_gate.sv",
-    "rtl/clock_mux.sv",
-    "rtl/clock_reset.sv",
-    "rtl/decode_sequencer.sv",
-    "rtl/duration_divider.sv",
-    "rtl/fft_sdf_stage.sv",
-    "rtl/fft_twiddle.sv",
-    "rtl/header_capture.sv",
-    "rtl/header_decoder.sv",
-    "rtl/history.sv",
-    "rtl/lsig_check.sv",
-    "rtl/mask_engine.sv",
-    "rtl/pulse_extractor.sv",
-    "rtl/register_ring.sv",
-    "rtl/report_fifo.sv",
-    "rtl/report_stream.sv",
-    "rtl/reset_sync.sv",
-    "rtl/ring_node.sv",
-    "rtl/soft_select.sv",
-    "rtl/sram_256x64.sv",
-    "rtl/sram_64x256.sv",
-    "rtl/sram_64x28.sv",
-    "rtl/sram_64x64.sv",
-    "rtl/status_bridge.sv",
-    "rtl/sync_bits.sv",
-    "rtl/template_builder.sv",
-    "rtl/viterbi_acs.sv",
-    "rtl/viterbi_traceback.sv"
+    "build/eco/src/rtl/cascabel_pkg.sv",
+    "build/eco/src/rtl/best_state_search.sv",
+    "build/eco/src/rtl/cascabel_dfs.sv",
+    "build/eco/src/rtl/channelizer.sv",
+    "build/eco/src/rtl/clock_delay.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/clock_mux.sv",
+    "build/eco/src/rtl/clock_reset.sv",
+    "build/eco/src/rtl/decode_sequencer.sv",
+    "build/eco/src/rtl/duration_divider.sv",
+    "build/eco/src/rtl/fft_sdf_stage.sv",
+    "build/eco/src/rtl/fft_twiddle.sv",
+    "build/eco/src/rtl/header_capture.sv",
+    "build/eco/src/rtl/header_decoder.sv",
+    "build/eco/src/rtl/history.sv",
+    "build/eco/src/rtl/lsig_check.sv",
+    "build/eco/src/rtl/mask_engine.sv",
+    "build/eco/src/rtl/pulse_extractor.sv",
+    "build/eco/src/rtl/register_ring.sv",
+    "build/eco/src/rtl/report_fifo.sv",
+    "build/eco/src/rtl/report_stream.sv",
+    "build/eco/src/rtl/reset_sync.sv",
+    "build/eco/src/rtl/ring_node.sv",
+    "build/eco/src/rtl/soft_select.sv",
+    "build/eco/src/rtl/sram_256x64.sv",
+    "build/eco/src/rtl/sram_64x256.sv",
+    "build/eco/src/rtl/sram_64x28.sv",
+    "build/eco/src/rtl/sram_64x64.sv",
+    "build/eco/src/rtl/status_bridge.sv",
+    "build/eco/src/rtl/sync_bits.sv",
+    "build/eco/src/rtl/template_builder.sv",
+    "build/eco/src/rtl/viterbi_acs.sv",
+    "build/eco/src/rtl/viterbi_traceback.sv"
   ],
   "inc": [],
   "clocks": [
@@ -73,11 +73,11 @@
   "bench": {
     "top": "cascabel_dfs_tb",
     "files": [
-      "tb/cascabel_dfs_tb.sv"
+      "build/eco/src/tb/cascabel_dfs_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -97,7 +97,7 @@
     "timescale": "1ns/1ps"
   },
   "spec": "doc/specification.rst",
-  "model": "model/cascabel_model.py",
+  "model": "build/eco/src/model/cascabel_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram7_64x256",
