--- a/rtl/pfr_ahb_regs.sv
+++ b/rtl/pfr_ahb_regs.sv
@@ -110,6 +110,7 @@
   logic       write_cmd;
   logic       write_staging;
   logic       write_refused;
+  logic       read_only_hit;
   logic       busy;
 
   assign column_hit    = (data_addr[9:5] == COLUMN_PAGE) && (data_addr[2:0] <= 3'd4);
@@ -120,6 +121,8 @@
   assign write_cmd     = data_valid && data_write && (data_addr == ADDR_CMD);
   assign write_staging = data_valid && data_write && staging_hit && !busy;
   assign write_refused = (write_cmd || (data_valid && data_write && staging_hit)) && busy;
+  assign read_only_hit = (data_addr == ADDR_ID) || (data_addr == ADDR_STATUS) ||
+                         (data_addr == ADDR_ERROR) || (data_addr == ADDR_RESULT);
 
   // ==========================================================================
   // Staging registers
@@ -307,6 +310,25 @@
   end
 
   // ==========================================================================
+  // Read-only write flag
+  // ==========================================================================
+
+  // A set and a clear come from data phases at different addresses and never
+  // meet on the bus. The clear still takes priority, so that it shares one
+  // gate with hresetn in the metal change.
+  logic ro_write;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      ro_write <= 1'b0;
+    end else if (start_cmd && ahb_hwdata[1]) begin
+      ro_write <= 1'b0;
+    end else if (data_valid && data_write && read_only_hit) begin
+      ro_write <= 1'b1;
+    end
+  end
+
+  // ==========================================================================
   // Read data
   // ==========================================================================
 
@@ -336,7 +358,7 @@
       case (data_addr)
         ADDR_ID:      read_value = {ID_BASE, revision};
         ADDR_STATUS:  read_value = {27'd0, core_reset, next_bank, loaded, busy};
-        ADDR_ERROR:   read_value = {24'd0, mismatch, 1'b0, commit_aborted, commit_refused, write_while_busy};
+        ADDR_ERROR:   read_value = {24'd0, mismatch, ro_write, commit_aborted, commit_refused, write_while_busy};
         ADDR_ROWS:    read_value = {16'd0, stage_rows_m1};
         ADDR_RID:     read_value = stage_rid_base;
         ADDR_COMBINE: read_value = {24'd0, stage_col_en, 3'd0, stage_or};
--- a/rtl/pfr_revision.sv
+++ b/rtl/pfr_revision.sv
@@ -5,15 +5,15 @@
 // synthesis keeps it as a cell and a change of the metal layers alone can
 // join any bit to the other polarity. The cells are instanced here and
 // nowhere else; the synthesis script and the layout flow hold them by the
-// instance names u_tie*. Revision 0x03 is that of release 1.2.
+// instance names u_tie*. Revision 0x04 is that of release 1.3.
 
 module pfr_revision (
   output logic [7:0] revision
 );
 
-  TIEHIx1_ASAP7_75t_R u_tie0 (.H(revision[0]));
-  TIEHIx1_ASAP7_75t_R u_tie1 (.H(revision[1]));
-  TIELOx1_ASAP7_75t_R u_tie2 (.L(revision[2]));
+  TIELOx1_ASAP7_75t_R u_tie0 (.L(revision[0]));
+  TIELOx1_ASAP7_75t_R u_tie1 (.L(revision[1]));
+  TIEHIx1_ASAP7_75t_R u_tie2 (.H(revision[2]));
   TIELOx1_ASAP7_75t_R u_tie3 (.L(revision[3]));
   TIELOx1_ASAP7_75t_R u_tie4 (.L(revision[4]));
   TIELOx1_ASAP7_75t_R u_tie5 (.L(revision[5]));
--- a/rtl/pfr_slice_config.sv
+++ b/rtl/pfr_slice_config.sv
@@ -49,10 +49,19 @@
   logic [20:0]         group_bits_m1;
   logic [8:0]          tail_bits;
   logic                compare_clk;
+  logic [CFG_BITS-1:0] load_word;
 
   // ---------------------------------------------------------------------------
   // Banks and derived sizes
   // ---------------------------------------------------------------------------
+  // INVERT is masked as the word enters the banks rather than at the
+  // predicate, so the bank registers hold what the metal change of release
+  // 1.3 builds. A column with no test enabled then passes every row.
+  always_comb begin
+    load_word             = cfg_data;
+    load_word[CFG_INVERT] = cfg_data[CFG_INVERT] & (cfg_data[CFG_RANGE_EN] | cfg_data[CFG_EQ0_EN] | cfg_data[CFG_EQ1_EN] | cfg_data[CFG_DICT_EN]);
+  end
+
   // Sizes are derived one cycle after the load from the bank itself, so the
   // multiplier never sits on the configuration input path.
   assign derive_rows_m1  = bank_word[derive_bank][CFG_ROWS_M1 +: 16];
@@ -83,7 +92,7 @@
     );
 
     always_ff @(posedge word_clk) begin
-      word <= cfg_data;
+      word <= load_word;
     end
 
     always_ff @(posedge size_clk) begin
