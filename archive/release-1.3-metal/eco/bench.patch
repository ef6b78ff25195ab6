diff --git a/tb/pfr_tb.sv b/tb/pfr_tb.sv
index d940b39..5e3ec98 100644
--- a/tb/pfr_tb.sv
+++ b/tb/pfr_tb.sv
@@ -46,7 +46,7 @@ module pfr_tb;
   localparam logic [11:0] ADDR_RESULT    = 12'h01C;
   localparam logic [11:0] ADDR_COLUMN    = 12'h100;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5046_5203;
+  localparam logic [31:0] ID_VALUE       = 32'h5046_5204;
   localparam logic [31:0] CMD_COMMIT     = 32'h1;
   localparam logic [31:0] CMD_CLEAR      = 32'h2;
 
@@ -59,6 +59,7 @@ module pfr_tb;
   localparam logic [31:0] ERROR_BUSY     = 32'h01;
   localparam logic [31:0] ERROR_REFUSED  = 32'h02;
   localparam logic [31:0] ERROR_ABORTED  = 32'h04;
+  localparam logic [31:0] ERROR_RO_WRITE = 32'h08;
 
   localparam logic [1:0]  HTRANS_IDLE    = 2'd0;
   localparam logic [1:0]  HTRANS_BUSY    = 2'd1;
@@ -500,6 +501,7 @@ module pfr_tb;
     bit range_ok;
     bit eq_ok;
     bit dict_ok;
+    bit tested;
     x = code & width_mask(int'(cc.width_m1) + 1);
     range_ok = !cc.range_en || (cc.lo <= x && x <= cc.hi);
     eq_ok    = !(cc.eq0_en || cc.eq1_en) || (cc.eq0_en && x == cc.eq0) || (cc.eq1_en && x == cc.eq1);
@@ -513,7 +515,9 @@ module pfr_tb;
         dict_ok = 1'b0;
       end
     end
-    return (range_ok && eq_ok && dict_ok) ^ cc.invert;
+    // INVERT acts only on a column with a test enabled
+    tested = cc.range_en || cc.eq0_en || cc.eq1_en || cc.dict_en;
+    return (range_ok && eq_ok && dict_ok) ^ (cc.invert && tested);
   endfunction
 
   function automatic void push_expected(int g, logic [255:0] data [5], int count, bit last, longint block);
@@ -1819,12 +1823,14 @@ module pfr_tb;
   endtask
 
   // once the streams are idle, GROUP_RESULT holds the last group ended
-  task automatic check_last_result(string what);
-    logic [31:0] want;
-    int          last;
+  function automatic logic [31:0] last_result();
+    int last;
     last = groups_ended() - 1;
-    want = (last < 0) ? '0 : result_word(last, rid_selected[result_key(result_epoch, last)]);
-    reg_check(ADDR_RESULT, want, what);
+    return (last < 0) ? '0 : result_word(last, rid_selected[result_key(result_epoch, last)]);
+  endfunction
+
+  task automatic check_last_result(string what);
+    reg_check(ADDR_RESULT, last_result(), what);
   endtask
 
   // ==========================================================================
@@ -2062,6 +2068,65 @@ module pfr_tb;
   // Selectivity
   // ==========================================================================
 
+  // INVERT set on every column of six groups, on both banks in turn. A
+  // column with no test passes every row, and a column with one test enabled
+  // is still inverted: the range on column 0 in the second group, EQ0 on
+  // column 2 in the third, and EQ1 and the dictionary on columns 1 and 2 in
+  // the last two, swapped between them. Each bank also sees a column go
+  // between a test and none.
+  task automatic invert_cases();
+    int widths [COLUMNS];
+    int rows;
+    int g;
+    int eq1_column;
+    int dict_column;
+
+    widths = '{32, 5, 17, 1};
+    for (int i = 0; i < 6; i++) begin
+      rows = 301 + 34 * i;
+      g = new_group(rows);
+      random_group(g, widths, 1'b0);
+      group_cfg[g].combine_or = (i == 3);
+      group_cfg[g].col_en     = 4'b1111;
+      for (int c = 0; c < COLUMNS; c++) begin
+        group_cfg[g].column[c].range_en = 1'b0;
+        group_cfg[g].column[c].eq0_en   = 1'b0;
+        group_cfg[g].column[c].eq1_en   = 1'b0;
+        group_cfg[g].column[c].invert   = 1'b1;
+      end
+      if (i == 1) begin
+        group_cfg[g].column[0].range_en = 1'b1;
+        group_cfg[g].column[0].lo       = 32'd0;
+        group_cfg[g].column[0].hi       = 32'h7FFF_FFFF;
+      end
+      if (i == 2)
+        group_cfg[g].column[2].eq0_en = 1'b1;
+      eq1_column  = (i == 4) ? 1 : 2;
+      dict_column = (i == 4) ? 2 : 1;
+      if (i >= 4) begin
+        group_cfg[g].column[eq1_column].eq1_en   = 1'b1;
+        group_cfg[g].column[dict_column].dict_en = 1'b1;
+      end
+      random_codes(g);
+      if (i == 1)
+        fill_codes(g, 0, CODES_UNIFORM);
+      if (i == 2)
+        fill_codes(g, 2, CODES_EQUAL);
+
+      // the dictionary beats go to the bank of this group, ahead of its codes
+      if (i >= 4) begin
+        fill_codes(g, eq1_column, CODES_EQUAL);
+        fill_codes(g, dict_column, CODES_DICT);
+        preload_all(8, 50);
+      end
+      plan(g);
+
+      // the plan itself must show both outcomes
+      if ((i == 0 || i == 3) ? (plan_selected[g] != rows) : (plan_selected[g] == 0 || plan_selected[g] == rows))
+        fail($sformatf("bench plan selects %0d of %0d rows in inverted group %0d", plan_selected[g], rows, i));
+    end
+  endtask
+
   task automatic test_select();
     int widths [COLUMNS];
     int lengths [8];
@@ -2128,6 +2193,8 @@ module pfr_tb;
     random_codes(g);
     plan(g);
 
+    invert_cases();
+
     // equality tests decide most rows, once in each bank
     widths = '{32, 6, 13, 24};
     for (int i = 0; i < 2; i++) begin
@@ -2538,6 +2605,10 @@ module pfr_tb;
     settle();
     reg_check(ADDR_ERROR, ERROR_REFUSED, "ERROR after a commit to a loaded bank");
 
+    // RO_WRITE is an hclk flag, so the core reset keeps it
+    reg_write(ADDR_ID, 32'hFFFF_FFFF);
+    reg_check(ADDR_ERROR, ERROR_REFUSED | ERROR_RO_WRITE, "ERROR after a write to ID");
+
     // a register write in the cycle that rst_n asserts still lands
     ahb_acquire();
     op_write(ADDR_RID_BASE, 32'hC0DE_0001);
@@ -2562,7 +2633,7 @@ module pfr_tb;
     settle();
     reg_check(ADDR_RID_BASE, 32'hC0DE_0001, "write as rst_n asserts");
     reg_check(ADDR_STATUS, STATUS_CORE, "STATUS in core reset");
-    reg_check(ADDR_ERROR, '0, "ERROR in core reset");
+    reg_check(ADDR_ERROR, ERROR_RO_WRITE, "ERROR in core reset");
 
     // a commit held across the reset is aborted
     stage_group(epoch_first);
@@ -2573,7 +2644,7 @@ module pfr_tb;
     release_core_reset();
     wait_not_busy();
     settle();
-    reg_check(ADDR_ERROR, ERROR_ABORTED, "ERROR after a commit held in core reset");
+    reg_check(ADDR_ERROR, ERROR_ABORTED | ERROR_RO_WRITE, "ERROR after a commit held in core reset");
     reg_check(ADDR_STATUS, '0, "STATUS after core reset");
     check_staged(epoch_first, "staging registers across core reset");
     command(CMD_CLEAR);
@@ -2672,7 +2743,7 @@ module pfr_tb;
     wait_committed(1);
     stop_agent();
 
-    // WRITE_WHILE_BUSY is an hclk flag and must not survive
+    // WRITE_WHILE_BUSY and RO_WRITE are hclk flags and must not survive
     ahb_acquire();
     op_write(ADDR_CMD, CMD_CLEAR);
     op_write(ADDR_ROWS, 32'h0000_0123);
@@ -2680,13 +2751,14 @@ module pfr_tb;
     expect_okay("write while busy");
     ahb_release();
     wait_not_busy();
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     settle();
-    reg_check(ADDR_ERROR, ERROR_BUSY, "ERROR after a write while busy");
+    reg_check(ADDR_ERROR, ERROR_BUSY | ERROR_RO_WRITE, "ERROR after a write while busy and a write to STATUS");
 
     // a commit cut by hresetn in the middle of group 1
     while (stream[0].size() > 1500 + 400)
       @(posedge clk);
-    reg_check(ADDR_ERROR, ERROR_BUSY | 32'h80, "ERROR after the last-beat mismatch");
+    reg_check(ADDR_ERROR, ERROR_BUSY | ERROR_RO_WRITE | 32'h80, "ERROR after the last-beat mismatch");
     stage_group(2);
     ahb_acquire();
     op_write(ADDR_CMD, CMD_COMMIT);
@@ -2701,10 +2773,13 @@ module pfr_tb;
     // write and read in the first hclk cycle after hresetn rises
     op_write(ADDR_RID_BASE, 32'h5EED_0002);
     op_read(ADDR_RID_BASE);
+    op_read(ADDR_ERROR);
     ahb_execute(1'b1);
     expect_okay("access in the first cycle after hresetn");
     if (ahb_rdata.size() > 1 && ahb_rdata[1] !== 32'h5EED_0002)
       fail($sformatf("GROUP_RID_BASE read %h in the first cycle after hresetn", ahb_rdata[1]));
+    if (ahb_rdata.size() > 2 && (ahb_rdata[2] & (ERROR_BUSY | ERROR_RO_WRITE)) !== '0)
+      fail($sformatf("ERROR read %h right after hresetn", ahb_rdata[2]));
     ahb_release();
 
     // the core either carried out the commit or dropped it with a flag, never both
@@ -2810,6 +2885,38 @@ module pfr_tb;
     endcase
   endfunction
 
+  // A write to a read-only register completes OKAY and sets RO_WRITE for
+  // the read right behind it, with 'flags' already set. The register keeps
+  // reading 'keep', and a CLEAR_ERRORS write takes the flag for the next read.
+  task automatic read_only_write(logic [11:0] addr, logic [31:0] data, logic [31:0] keep, logic [31:0] flags,
+                                 bit clear);
+    ahb_acquire();
+    op_read(ADDR_ERROR);
+    op_write(addr, data);
+    op_read(ADDR_ERROR);
+    op_read(addr);
+    if (clear) begin
+      op_write(ADDR_CMD, CMD_CLEAR);
+      op_read(ADDR_ERROR);
+    end
+    ahb_execute(1'b0);
+    expect_okay($sformatf("write %h to read-only register %h", data, addr));
+    if (ahb_rdata.size() == ahb_ops.size()) begin
+      if (ahb_rdata[0] !== flags)
+        fail($sformatf("ERROR reads %h before a write to %h, expected %h", ahb_rdata[0], addr, flags));
+      if (ahb_rdata[2] !== (flags | ERROR_RO_WRITE))
+        fail($sformatf("ERROR reads %h right after a write to %h, expected %h", ahb_rdata[2], addr,
+                       flags | ERROR_RO_WRITE));
+      if (ahb_rdata[3] !== keep)
+        fail($sformatf("register %h reads %h after a write of %h, expected %h", addr, ahb_rdata[3], data, keep));
+      if (clear && (ahb_rdata[5] & (ERROR_BUSY | ERROR_RO_WRITE)) !== '0)
+        fail($sformatf("ERROR reads %h right after CLEAR_ERRORS", ahb_rdata[5]));
+    end
+    ahb_release();
+    if (clear)
+      wait_not_busy();
+  endtask
+
   task automatic test_registers();
     logic [11:0] rw [23];
     logic [11:0] unmapped [12];
@@ -2820,6 +2927,10 @@ module pfr_tb;
 
     check_reset_values("reset value");
 
+    // the staging register keeps INVERT without a test, only the bank drops it
+    reg_write(column_address(1, 'h00), 32'h0000_1000);
+    reg_check(column_address(1, 'h00), 32'h0000_1000, "COL1_CTRL with INVERT alone");
+
     n = 0;
     rw[n++] = ADDR_ROWS;
     rw[n++] = ADDR_RID_BASE;
@@ -2848,10 +2959,10 @@ module pfr_tb;
     // read-only, write-only and unmapped addresses
     unmapped = '{12'h024, 12'h020, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h134, 12'h17C, 12'h180,
                  12'h200, 12'h800, 12'hFFC};
-    reg_write(ADDR_ID, 32'h0);
-    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
-    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
-    reg_write(ADDR_RESULT, 32'hFFFF_FFFF);
+    read_only_write(ADDR_ID, 32'h0, ID_VALUE, '0, 1'b1);
+    read_only_write(ADDR_STATUS, 32'hFFFF_FFFF, '0, '0, 1'b1);
+    read_only_write(ADDR_ERROR, 32'hFFFF_FFFF, ERROR_RO_WRITE, '0, 1'b1);
+    read_only_write(ADDR_RESULT, 32'hFFFF_FFFF, '0, '0, 1'b1);
     for (int i = 0; i < 12; i++) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_check(unmapped[i], '0, "unmapped address");
@@ -2874,13 +2985,18 @@ module pfr_tb;
     op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd3, ADDR_ROWS, 32'h0000_6666);
     op_raw(1'b1, HTRANS_NONSEQ, 1'b0, 3'd0, ADDR_ID, 32'h0);
     op_raw(1'b1, HTRANS_SEQ,    1'b1, 3'd1, ADDR_CMD, CMD_COMMIT);
+    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_ERROR, 32'hFFFF_FFFF);
+    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_RESULT + 12'd2, 32'hFFFF_FFFF);
     op_read(ADDR_ROWS);
+    op_read(ADDR_ERROR);
     ahb_execute(1'b0);
-    for (int i = 0; i < 8; i++)
+    for (int i = 0; i < 10; i++)
       if (ahb_error[i] !== 1'b1)
         fail($sformatf("non-word transfer %0d got OKAY", i));
-    if (ahb_error[8] !== 1'b0 || ahb_rdata[8] !== (value[0] & rw_mask(ADDR_ROWS)))
-      fail($sformatf("GROUP_ROWS reads %h after non-word writes", ahb_rdata[8]));
+    if (ahb_error[10] !== 1'b0 || ahb_rdata[10] !== (value[0] & rw_mask(ADDR_ROWS)))
+      fail($sformatf("GROUP_ROWS reads %h after non-word writes", ahb_rdata[10]));
+    if (ahb_error[11] !== 1'b0 || ahb_rdata[11] !== '0)
+      fail($sformatf("ERROR reads %h after non-word writes to read-only registers", ahb_rdata[11]));
     ahb_release();
 
     // IDLE, BUSY and unselected transfers change nothing
@@ -2889,11 +3005,17 @@ module pfr_tb;
     op_raw(1'b1, HTRANS_BUSY, 1'b1, 3'd2, ADDR_ROWS, 32'h0000_8888);
     op_raw(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_ROWS, 32'h0000_9999);
     op_raw(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_CMD, CMD_COMMIT);
+    op_raw(1'b1, HTRANS_IDLE, 1'b1, 3'd2, ADDR_ID, 32'h0);
+    op_raw(1'b1, HTRANS_BUSY, 1'b1, 3'd2, ADDR_STATUS, 32'h0);
+    op_raw(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_ERROR, 32'h0);
     op_read(ADDR_ROWS);
+    op_read(ADDR_ERROR);
     ahb_execute(1'b0);
     expect_okay("IDLE and BUSY transfers");
-    if (ahb_rdata[4] !== (value[0] & rw_mask(ADDR_ROWS)))
-      fail($sformatf("GROUP_ROWS reads %h after IDLE, BUSY and unselected writes", ahb_rdata[4]));
+    if (ahb_rdata[7] !== (value[0] & rw_mask(ADDR_ROWS)))
+      fail($sformatf("GROUP_ROWS reads %h after IDLE, BUSY and unselected writes", ahb_rdata[7]));
+    if (ahb_rdata[8] !== '0)
+      fail($sformatf("ERROR reads %h after IDLE, BUSY and unselected writes to read-only registers", ahb_rdata[8]));
     ahb_release();
 
     // back to back: a read sees the write just before it
@@ -2943,7 +3065,8 @@ module pfr_tb;
     ahb_release();
     wait_not_busy();
 
-    // CMD without bits starts nothing, and read-only or unmapped writes while BUSY raise no flag
+    // CMD without bits starts nothing. Read-only writes while BUSY set
+    // RO_WRITE, not WRITE_WHILE_BUSY, and unmapped ones set neither.
     ahb_acquire();
     op_write(ADDR_CMD, 32'hFFFF_FFFC);
     op_read(ADDR_STATUS);
@@ -2960,11 +3083,71 @@ module pfr_tb;
       fail("CMD without COMMIT or CLEAR_ERRORS raised BUSY");
     if (ahb_rdata[7][0] !== 1'b1)
       fail("STATUS.BUSY low two cycles after a CMD write");
-    if (ahb_rdata[8][0] !== 1'b0)
-      fail("write to a read-only or unmapped address while busy set WRITE_WHILE_BUSY");
+    if (ahb_rdata[8] !== ERROR_RO_WRITE)
+      fail($sformatf("ERROR reads %h after read-only and unmapped writes while busy", ahb_rdata[8]));
+    ahb_release();
+    wait_not_busy();
+
+    // RO_WRITE is set and cleared at the end of data phases of writes to
+    // different addresses, so the two never meet. They come one cycle apart
+    // at the closest, where a read-only write right ahead of CLEAR_ERRORS is
+    // cleared and one right behind it stays set.
+    ahb_acquire();
+    op_write(ADDR_CMD, CMD_CLEAR);
+    op_write(ADDR_ROWS, 32'h0000_0055);
+    op_write(ADDR_RESULT, 32'h0);
+    ahb_execute(1'b0);
+    expect_okay("flags ahead of CLEAR_ERRORS");
+    ahb_release();
+    wait_not_busy();
+    reg_check(ADDR_ERROR, ERROR_BUSY | ERROR_RO_WRITE, "ERROR ahead of CLEAR_ERRORS");
+    ahb_acquire();
+    op_write(ADDR_ID, 32'h0);
+    op_write(ADDR_CMD, CMD_CLEAR);
+    op_read(ADDR_ERROR);
+    op_write(ADDR_ROWS, 32'h0000_0066);
+    op_read(ADDR_ERROR);
+    ahb_execute(1'b0);
+    expect_okay("read-only write right ahead of CLEAR_ERRORS");
+    if (ahb_rdata.size() > 4 && ahb_rdata[2] !== '0)
+      fail($sformatf("ERROR reads %h right after CLEAR_ERRORS behind a read-only write", ahb_rdata[2]));
+    if (ahb_rdata.size() > 4 && ahb_rdata[4] !== ERROR_BUSY)
+      fail($sformatf("ERROR reads %h right after a staging write while busy", ahb_rdata[4]));
     ahb_release();
     wait_not_busy();
 
+    // CLEAR_ERRORS while BUSY = 1 is refused like any CMD write, so it sets
+    // WRITE_WHILE_BUSY and leaves RO_WRITE set by the read-only write ahead
+    ahb_acquire();
+    op_write(ADDR_CMD, CMD_CLEAR);
+    op_write(ADDR_RESULT, 32'h0);
+    op_write(ADDR_CMD, CMD_CLEAR);
+    op_read(ADDR_STATUS);
+    op_read(ADDR_ERROR);
+    ahb_execute(1'b0);
+    expect_okay("CLEAR_ERRORS while busy");
+    if (ahb_rdata.size() > 4 && ahb_rdata[3][0] !== 1'b1)
+      fail("STATUS.BUSY low after CLEAR_ERRORS behind a running CLEAR_ERRORS");
+    if (ahb_rdata.size() > 4 && ahb_rdata[4] !== (ERROR_BUSY | ERROR_RO_WRITE))
+      fail($sformatf("ERROR reads %h right after CLEAR_ERRORS while busy", ahb_rdata[4]));
+    ahb_release();
+    wait_not_busy();
+    settle();
+    reg_check(ADDR_ERROR, ERROR_BUSY | ERROR_RO_WRITE, "ERROR after CLEAR_ERRORS while busy");
+    ahb_acquire();
+    op_write(ADDR_CMD, CMD_CLEAR);
+    op_write(ADDR_STATUS, 32'h0);
+    op_read(ADDR_ERROR);
+    ahb_execute(1'b0);
+    expect_okay("read-only write right behind CLEAR_ERRORS");
+    if (ahb_rdata.size() > 2 && ahb_rdata[2] !== ERROR_RO_WRITE)
+      fail($sformatf("ERROR reads %h right after a read-only write behind CLEAR_ERRORS", ahb_rdata[2]));
+    ahb_release();
+    wait_not_busy();
+    settle();
+    reg_check(ADDR_ERROR, ERROR_RO_WRITE, "ERROR after a read-only write behind CLEAR_ERRORS");
+    reg_check(ADDR_ROWS, 32'h0000_0042, "GROUP_ROWS after writes while busy");
+
     // two banks loaded, a third commit is refused and changes nothing
     widths = '{32, 6, 19, 2};
     preload_all(8, 50);
@@ -2982,7 +3165,7 @@ module pfr_tb;
     command(CMD_COMMIT);
     settle();
     reg_check(ADDR_STATUS, 32'h06, "STATUS after a refused commit");
-    reg_check(ADDR_ERROR, ERROR_REFUSED, "ERROR after a refused commit");
+    reg_check(ADDR_ERROR, ERROR_REFUSED | ERROR_RO_WRITE, "ERROR after a refused commit");
     command(CMD_CLEAR | CMD_COMMIT);
     settle();
     reg_check(ADDR_ERROR, ERROR_REFUSED, "ERROR after CLEAR_ERRORS with a refused commit");
@@ -3003,7 +3186,8 @@ module pfr_tb;
     commit_next = 2;
     inputs_enabled = 1'b1;
     finish_traffic(32'h50);
-    reg_write(ADDR_RESULT, 32'h0000_0000);
+    read_only_write(ADDR_RESULT, 32'h0000_0000, last_result(), 32'h50, 1'b0);
+    read_only_write(ADDR_ERROR, CMD_CLEAR, 32'h58, 32'h58, 1'b0);
     check_last_result("GROUP_RESULT after a write");
     command(CMD_CLEAR);
     settle();
