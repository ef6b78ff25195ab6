--- a/tests/xprop/pfr_top_xprop_tb.sv
+++ b/tests/xprop/pfr_top_xprop_tb.sv
@@ -334,10 +334,36 @@
   endtask
 
   // ==========================================================================
+  // Registers after each reset
+  // ==========================================================================
+
+  localparam logic [31:0] RO_WRITE = 32'h0000_0008;
+
+  int    register_faults;
+  string first_fault;
+
+  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected,
+                                 input string after);
+    logic [31:0] value;
+    string       fault;
+    ahb_read(address, value);
+    if (value === expected)
+      return;
+    if ($isunknown(value))
+      fault = $sformatf("%s has unknown bits after %s (%h)", name, after, value);
+    else
+      fault = $sformatf("%s read 0x%h after %s, expected 0x%h", name, value, after, expected);
+    $display("%0.3f ns: %s", $realtime, fault);
+    if (register_faults == 0)
+      first_fault = fault;
+    register_faults++;
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h5046_5203;
+  localparam logic [31:0] ID_VALUE = 32'h5046_5204;
 
   string       level;
   logic [31:0] id_value;
@@ -369,6 +395,7 @@
 
     releases        = 0;
     outputs_unknown = 0;
+    register_faults = 0;
 
     // Both resets over a few cycles of each clock
     repeat (RESET_CYCLES)
@@ -387,10 +414,41 @@
       @(posedge clk);
     ahb_read(12'h000, id_value);
     ahb_read(12'h01C, group_result);
+    expect_register("ERROR", 12'h00C, 32'd0, "both resets");
     run_traffic();
     repeat (IDLE_CYCLES)
       @(posedge clk);
 
+    // RO_WRITE is set first, so that rst_n alone can be seen to keep it
+    ahb_write(12'h000, 32'hFFFF_FFFF);
+    expect_register("ERROR", 12'h00C, RO_WRITE, "a write to ID");
+
+    // Core reset alone
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    rst_n = 1'b0;
+    repeat (RESET_CYCLES)
+      @(posedge clk);
+    #(DRIVE_DELAY);
+    rst_n = 1'b1;
+    repeat (IDLE_CYCLES)
+      @(posedge clk);
+    expect_register("ERROR", 12'h00C, RO_WRITE, "rst_n alone");
+    expect_register("GROUP_RESULT", 12'h01C, 32'd0, "rst_n alone");
+
+    // Register port reset alone
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b0;
+    repeat (RESET_CYCLES)
+      @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    repeat (IDLE_CYCLES)
+      @(posedge clk);
+    expect_register("ERROR", 12'h00C, 32'd0, "hresetn alone");
+    expect_register("GROUP_RESULT", 12'h01C, 32'd0, "hresetn alone");
+
     if (!start_unknown)
       $fatal(1, "x-propagation %s: FAIL, the control outputs did not start unknown", level);
     if (unknown_cycles > 0)
@@ -405,6 +463,9 @@
       $fatal(1, "x-propagation %s: FAIL, GROUP_RESULT read 0x%h after reset, expected 0", level, group_result);
     if (id_value !== ID_VALUE)
       $fatal(1, "x-propagation %s: FAIL, ID read 0x%h, expected 0x%h", level, id_value, ID_VALUE);
+    if (register_faults > 0)
+      $fatal(1, "x-propagation %s: FAIL, %s%s", level, first_fault,
+             register_faults > 1 ? $sformatf(", %0d register reads wrong", register_faults) : "");
     if (releases == 0)
       $fatal(1, "x-propagation %s: FAIL, no reset release was checked", level);
     if (outputs_unknown > 0)
@@ -417,10 +478,10 @@
              unknown_spares.num(), spares.COUNT, unknown_list());
     releases_text = $sformatf("%0d reset release%s", releases, releases == 1 ? "" : "s");
     if (spares.LISTED)
-      $display("x-propagation %s: PASS, control outputs known in all %0d cycles, ID and GROUP_RESULT as reset, scan outputs and %0d spare flip-flops known after %s",
+      $display("x-propagation %s: PASS, control outputs known in all %0d cycles, ID, ERROR and GROUP_RESULT as reset, scan outputs and %0d spare flip-flops known after %s",
                level, cycles_checked, spares.COUNT, releases_text);
     else
-      $display("x-propagation %s: PASS, control outputs known in all %0d cycles, ID and GROUP_RESULT as reset, scan outputs known after %s, spare flip-flops checked on netlists only",
+      $display("x-propagation %s: PASS, control outputs known in all %0d cycles, ID, ERROR and GROUP_RESULT as reset, scan outputs known after %s, spare flip-flops checked on netlists only",
                level, cycles_checked, releases_text);
     $finish;
   end
