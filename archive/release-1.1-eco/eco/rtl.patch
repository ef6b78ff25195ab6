--- a/rtl/pfr_ahb_regs.sv
+++ b/rtl/pfr_ahb_regs.sv
@@ -29,6 +29,7 @@
   input  logic             commit_refused,
   input  logic             commit_aborted,
   input  logic [3:0]       mismatch,
+  input  logic [25:0]      group_result,
 
   output logic [15:0]      stage_rows_m1,
   output logic [31:0]      stage_rid_base,
@@ -52,9 +53,10 @@
   localparam logic [9:0] ADDR_ROWS    = 10'h004;
   localparam logic [9:0] ADDR_RID     = 10'h005;
   localparam logic [9:0] ADDR_COMBINE = 10'h006;
+  localparam logic [9:0] ADDR_RESULT  = 10'h007;
   localparam logic [4:0] COLUMN_PAGE  = 5'b00010;
 
-  localparam logic [31:0] ID_VALUE = 32'h5046_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5046_5202;
 
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
   localparam logic [1:0] HTRANS_SEQ    = 2'b11;
@@ -331,6 +333,7 @@
         ADDR_ROWS:    read_value = {16'd0, stage_rows_m1};
         ADDR_RID:     read_value = stage_rid_base;
         ADDR_COMBINE: read_value = {24'd0, stage_col_en, 3'd0, stage_or};
+        ADDR_RESULT:  read_value = core_reset ? '0 : {group_result[25:17], 6'd0, group_result[16:0]};
         default:      read_value = '0;
       endcase
     end
--- a/rtl/pfr_group_result.sv
+++ b/rtl/pfr_group_result.sv
@@ -0,0 +1,176 @@
+// ----------------------------------------------------------------------------
+// pfr_group_result.sv : selected-row count of each completed group
+// ----------------------------------------------------------------------------
+
+module pfr_group_result (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        hreset_core_n,
+
+  input  logic        rid_valid,
+  input  logic        rid_last,
+  input  logic [3:0]  rid_total,
+
+  input  logic        hclk,
+  input  logic        hresetn,
+  input  logic        core_reset,
+  output logic [25:0] result
+);
+
+  // ==========================================================================
+  // Row-ID stage copy
+  // ==========================================================================
+
+  // The row-ID stage lies across the top from the register bank, so its
+  // valid, last and row count are registered once and counted a cycle later.
+  logic       row_valid;
+  logic       row_last;
+  logic [3:0] row_total;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      row_valid <= 1'b0;
+      row_last  <= 1'b0;
+      row_total <= '0;
+    end else begin
+      row_valid <= rid_valid;
+      row_last  <= rid_last;
+      row_total <= rid_total;
+    end
+  end
+
+  // ==========================================================================
+  // Count
+  // ==========================================================================
+
+  logic        group_done;
+  logic [16:0] count;
+  logic [16:0] selected;
+  logic [7:0]  group;
+  logic [25:0] latest;
+
+  assign group_done = row_valid && row_last;
+  assign selected   = count + 17'(row_total);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count  <= '0;
+      group  <= '0;
+      latest <= '0;
+    end else if (row_valid) begin
+      count <= group_done ? '0 : selected;
+      if (group_done) begin
+        group  <= group + 8'd1;
+        latest <= {group, 1'b1, selected};
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Request toggle
+  // ==========================================================================
+
+  logic        dirty;
+  logic        request;
+  logic        acknowledge_sync;
+  logic        outstanding;
+  logic        send;
+  logic [25:0] hold;
+  logic        request_sync;
+  logic        request_seen;
+
+  // A core reset can drop a toggle that is still in the bus side's
+  // synchronizer, and a reset too short for the bus side to see cannot stop
+  // its copy. Sends therefore wait twelve clk cycles after the reset, more
+  // than the four hclk cycles that such a toggle takes to be copied or
+  // dropped, so the hold register never changes under a late copy.
+  localparam logic [3:0] SETTLE_CYCLES = 4'd12;
+
+  logic [3:0] settle;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      settle <= SETTLE_CYCLES;
+    end else if (settle != '0) begin
+      settle <= settle - 4'd1;
+    end
+  end
+
+  assign outstanding = request ^ acknowledge_sync;
+  assign send        = dirty && !outstanding && rst_n && hreset_core_n && (settle == '0);
+
+  // A reset marks the current value for sending, so that the bus side gets
+  // the cleared value after rst_n and the last result again after hresetn.
+  always_ff @(posedge clk) begin
+    if (!rst_n || !hreset_core_n) begin
+      dirty <= 1'b1;
+    end else if (group_done) begin
+      dirty <= 1'b1;
+    end else if (send) begin
+      dirty <= 1'b0;
+    end
+  end
+
+  // A core reset drops any request: the toggle returns to 0 here and the
+  // bus side clears its copy while it sees the reset, so neither side waits.
+  // The hold register changes only with a new request, never in a reset.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      request <= 1'b0;
+    end else if (send) begin
+      request <= !request;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (send) begin
+      hold <= latest;
+    end
+  end
+
+  pfr_sync u_acknowledge_sync (
+    .clk      (clk),
+    .data_in  (request_seen),
+    .data_out (acknowledge_sync)
+  );
+
+  // ==========================================================================
+  // Bus-side copy
+  // ==========================================================================
+
+  pfr_sync u_request_sync (
+    .clk      (hclk),
+    .data_in  (request),
+    .data_out (request_sync)
+  );
+
+  always_ff @(posedge hclk) begin
+    if (core_reset) begin
+      request_seen <= 1'b0;
+    end else begin
+      request_seen <= request_sync;
+    end
+  end
+
+  // A toggle sent just before a short core reset can arrive up to two hclk
+  // cycles after the synchronized reset level falls, so copies stay off for
+  // two cycles more.
+  logic [1:0] reset_recent;
+  logic       copy_off;
+
+  always_ff @(posedge hclk) begin
+    reset_recent <= core_reset ? 2'b11 : {reset_recent[0], 1'b0};
+  end
+
+  assign copy_off = !hresetn || core_reset || reset_recent[1];
+
+  // Toggles that arrive while copies are off are acknowledged and not copied
+  always_ff @(posedge hclk) begin
+    if (copy_off) begin
+      result <= '0;
+    end else if (request_sync != request_seen) begin
+      result <= hold;
+    end
+  end
+
+endmodule
--- a/rtl/pfr_top.sv
+++ b/rtl/pfr_top.sv
@@ -152,6 +152,8 @@
   logic             rid_stage_valid;
   logic             rid_stage_last;
   logic             rid_stage_parity;
+  logic [3:0]       rid_stage_total;
+  logic [25:0]      group_result;
 
   pfr_ahb_regs u_regs (
     .hclk           (hclk),
@@ -177,6 +179,7 @@
     .commit_refused (commit_refused_sync),
     .commit_aborted (commit_aborted_sync),
     .mismatch       (mismatch_sync),
+    .group_result   (group_result),
     .stage_rows_m1  (stage_rows_m1),
     .stage_rid_base (stage_rid_base),
     .stage_or       (stage_or),
@@ -547,7 +550,6 @@
 
   logic [LANES-1:0]     rid_stage_mask;
   logic [3*LANES-1:0]   rid_stage_prefix;
-  logic [3:0]           rid_stage_total;
   logic [32*LANES-1:0]  rid_stage_lanes;
 
   pfr_rid_gen #(
@@ -620,6 +622,23 @@
   assign rid_data  = rid_fifo_data[255:0];
 
   // ==========================================================================
+  // Group result
+  // ==========================================================================
+
+  pfr_group_result u_group_result (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .hreset_core_n (hreset_core_n),
+    .rid_valid     (rid_stage_valid),
+    .rid_last      (rid_stage_last),
+    .rid_total     (rid_stage_total),
+    .hclk          (hclk),
+    .hresetn       (hresetn),
+    .core_reset    (core_reset_sync),
+    .result        (group_result)
+  );
+
+  // ==========================================================================
   // Bitmap store
   // ==========================================================================
 
--- a/designs/pfr_top.json
+++ b/designs/pfr_top.json
@@ -21,6 +21,7 @@
     "rtl/pfr_ahb_regs.sv",
     "rtl/pfr_cmd_sync.sv",
     "rtl/pfr_status_sync.sv",
+    "rtl/pfr_group_result.sv",
     "rtl/pfr_top_config.sv",
     "rtl/pfr_aligner.sv",
     "rtl/pfr_combiner.sv",
@@ -76,9 +77,9 @@
       "+test=short +seed=5",
       "+test=stall +seed=6",
       "+test=stall +seed=7",
-      "+test=dict +seed=8",
+      "+test=dict +then=group_result +seed=8",
       "+test=core_reset +then=reset_edge +seed=9",
-      "+test=fabric_reset +seed=10",
+      "+test=fabric_reset +then=result_reset +seed=10",
       "+test=registers +then=commit_window +seed=11",
       "+test=vectors +seed=12"
     ]
