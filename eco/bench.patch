--- a/tb/cascabel_dfs_tb.sv
+++ b/tb/cascabel_dfs_tb.sv
@@ -12,6 +12,10 @@
   localparam int SCRIPT_DEPTH = 1 << 12;
   localparam int MAX_ERRORS = 20;
 
+  // case folder and ID of revision 2
+  localparam string CASES = "build/eco/src/tests/cases";
+  localparam logic [31:0] EXPECTED_ID = 32'hDF5C0202;
+
   // script operations
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_WATCHDOG = 8'h01;
@@ -693,7 +697,7 @@
     end else begin
       response = received_packet(0);
       check_ring_timing(1, 6);
-      if (response != {RING_READ_REQUEST | 8'h40, REG_ID, ID_VALUE})
+      if (response != {RING_READ_REQUEST | 8'h40, REG_ID, EXPECTED_ID})
         fail($sformatf("first ring access after reset returned %h", response));
       else
         $display("%s ring byte at clk_ring edge 3 accepted, edge 2 ignored", stamp());
@@ -935,6 +939,24 @@
     $finish;
   end
 
+  // A missing case file would leave an empty script, which passes
+  function automatic bit case_file_present(input string path);
+    int file;
+    int first;
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      $display("ERROR case file %s is missing", path);
+      return 1'b0;
+    end
+    first = $fgetc(file);
+    $fclose(file);
+    if (first < 0) begin
+      $display("ERROR case file %s is empty", path);
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   // sequencer
   initial begin
     logic [63:0] command;
@@ -946,10 +968,22 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.892857;
-    $readmemh($sformatf("tests/cases/%s/script.hex", test_name), script_word);
-    $readmemh($sformatf("tests/cases/%s/samples.hex", test_name), sample_word);
-    $readmemh($sformatf("tests/cases/%s/headers.hex", test_name), header_word);
-    $readmemh($sformatf("tests/cases/%s/records.hex", test_name), record_word);
+
+    // Check every case file before the run
+    if (!(case_file_present($sformatf("%s/%s/script.hex", CASES, test_name))
+          & case_file_present($sformatf("%s/%s/samples.hex", CASES, test_name))
+          & case_file_present($sformatf("%s/%s/headers.hex", CASES, test_name))
+          & case_file_present($sformatf("%s/%s/records.hex", CASES, test_name)))) begin
+      $display("BENCH FAIL: case %s is incomplete", test_name);
+      $finish;
+
+      // Stop here, since $finish ends the run only after this time step
+      #1;
+    end
+    $readmemh($sformatf("%s/%s/script.hex", CASES, test_name), script_word);
+    $readmemh($sformatf("%s/%s/samples.hex", CASES, test_name), sample_word);
+    $readmemh($sformatf("%s/%s/headers.hex", CASES, test_name), header_word);
+    $readmemh($sformatf("%s/%s/records.hex", CASES, test_name), record_word);
     $display("%s run %s, clk_core period %0.6f ns", stamp(), test_name, core_period);
     for (int i = 0; i < 1024; i++) latency_given[i] = 1'b0;
 
