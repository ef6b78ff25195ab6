--- a/tests/xprop/pfr_top_xprop_tb.sv
+++ b/tests/xprop/pfr_top_xprop_tb.sv
@@ -212,6 +212,22 @@
     ahb_hwdata = data;
   endtask
 
+  // Data sampled in the middle of the data phase
+  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    ahb_hsel   = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b0;
+    ahb_haddr  = address;
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    ahb_hsel   = 1'b0;
+    ahb_htrans = 2'b00;
+    @(negedge hclk);
+    data = ahb_hrdata;
+  endtask
+
   task automatic send_column(input int c);
     for (int beat = 0; beat < BEATS; beat++) begin
       in_data[c]  = {8{$urandom}};
@@ -263,7 +279,11 @@
   // Run
   // ==========================================================================
 
-  string level;
+  localparam logic [31:0] ID_VALUE = 32'h5046_5202;
+
+  string       level;
+  logic [31:0] id_value;
+  logic [31:0] group_result;
 
   initial begin
     if (!$value$plusargs("level=%s", level))
@@ -303,6 +323,8 @@
 
     repeat (IDLE_CYCLES)
       @(posedge clk);
+    ahb_read(12'h000, id_value);
+    ahb_read(12'h01C, group_result);
     run_traffic();
     repeat (IDLE_CYCLES)
       @(posedge clk);
@@ -315,7 +337,14 @@
     if (rid_groups != 1 || bmp_groups != 1)
       $fatal(1, "x-propagation %s: FAIL, the burst ended %0d row-ID and %0d bitmap groups, expected 1",
              level, rid_groups, bmp_groups);
-    $display("x-propagation %s: PASS, control outputs known in all %0d cycles", level, cycles_checked);
+    if ($isunknown(group_result))
+      $fatal(1, "x-propagation %s: FAIL, GROUP_RESULT has unknown bits after reset (%h)", level, group_result);
+    if (group_result !== 32'd0)
+      $fatal(1, "x-propagation %s: FAIL, GROUP_RESULT read 0x%h after reset, expected 0", level, group_result);
+    if (id_value !== ID_VALUE)
+      $fatal(1, "x-propagation %s: FAIL, ID read 0x%h, expected 0x%h", level, id_value, ID_VALUE);
+    $display("x-propagation %s: PASS, control outputs known in all %0d cycles, ID and GROUP_RESULT as reset",
+             level, cycles_checked);
     $finish;
   end
 
