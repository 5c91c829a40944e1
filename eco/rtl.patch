diff -ru a/rtl/cascabel_pkg.sv b/rtl/cascabel_pkg.sv
--- a/rtl/cascabel_pkg.sv
+++ b/rtl/cascabel_pkg.sv
@@ -17,7 +17,8 @@
 
   // register ring
   localparam logic [5:0] NODE_ID = 6'h15;
-  localparam logic [31:0] ID_VALUE = 32'hDF5C0100 | ANTENNAS;
+  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [31:0] ID_VALUE = {16'hDF5C, REVISION, 8'(ANTENNAS)};
 
   localparam logic [7:0] REG_ID = 8'h00;
   localparam logic [7:0] REG_THRESHOLD = 8'h01;
diff -ru a/rtl/pulse_extractor.sv b/rtl/pulse_extractor.sv
--- a/rtl/pulse_extractor.sv
+++ b/rtl/pulse_extractor.sv
@@ -49,6 +49,7 @@
   logic [15:0] next_peak;
   logic [18:0] next_sum;
   logic [19:0] sum_wide;
+  logic        saturated_end;
   logic        emit;
   logic [62:0] record;
 
@@ -123,7 +124,10 @@
   end
 
   // Report a run that ends within MAX_RUN
-  assign emit = step_valid && !hit && in_run && (run_length[step_bin] <= step_max_run) && (run_length[step_bin] != 8'hFF);
+  // With MAX_RUN at 255, a run that ends after saturating at 255 is reported
+  // too, so a long pulse gives a record with length 255.
+  assign saturated_end = step_valid && !hit && (run_length[step_bin] == 8'hFF) && (step_max_run == 8'hFF);
+  assign emit = (step_valid && !hit && in_run && (run_length[step_bin] <= step_max_run) && (run_length[step_bin] != 8'hFF)) || saturated_end;
   assign record = {run_start[step_bin], step_bin, run_length[step_bin], run_peak[step_bin], run_sum[step_bin]};
 
   // Clock each tracker only at its own step
