--- a/tb/pfr_tb.sv
+++ b/tb/pfr_tb.sv
@@ -26,8 +26,16 @@
   localparam real RESET_DELAY = 0.3;
   localparam real EDGE_GUARD  = 0.01;
   localparam real HCLK_HALF   = 1.25;
+  localparam real HCLK_PERIOD = 2.0 * HCLK_HALF;
   localparam real HCLK_PHASE  = 0.637;
 
+  // GROUP_RESULT bounds in hclk cycles, after the last row-ID beat and after hresetn
+  localparam int  RESULT_HCLK = 12;
+  localparam int  RESEND_HCLK = 8;
+  localparam int  PULSE_HCLK  = 6;
+  localparam int  POLL_READS  = 12;
+  localparam int  RESET_READS = 40;
+
   localparam logic [11:0] ADDR_ID        = 12'h000;
   localparam logic [11:0] ADDR_CMD       = 12'h004;
   localparam logic [11:0] ADDR_STATUS    = 12'h008;
@@ -35,9 +43,10 @@
   localparam logic [11:0] ADDR_ROWS      = 12'h010;
   localparam logic [11:0] ADDR_RID_BASE  = 12'h014;
   localparam logic [11:0] ADDR_COMBINE   = 12'h018;
+  localparam logic [11:0] ADDR_RESULT    = 12'h01C;
   localparam logic [11:0] ADDR_COLUMN    = 12'h100;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5046_5201;
+  localparam logic [31:0] ID_VALUE       = 32'h5046_5202;
   localparam logic [31:0] CMD_COMMIT     = 32'h1;
   localparam logic [31:0] CMD_CLEAR      = 32'h2;
 
@@ -335,11 +344,47 @@
   int unsigned   flag_changes    [FLAGS];
   realtime       flag_changed_at [FLAGS];
 
-  // register port
+  // register port, with the time of each read and the core reset and
+  // epoch that the bus side sees then
   bit            ahb_lock;
   ahb_op_t       ahb_ops   [$];
   logic [31:0]   ahb_rdata [$];
   logic          ahb_error [$];
+  realtime       ahb_when  [$];
+  logic          ahb_core  [$];
+  int            ahb_epoch [$];
+
+  // group results, counted per internal core reset (epoch) from the streams
+  int            result_epoch;
+  int            count_epoch;
+  int            rid_rows;
+  int            bmp_rows;
+  int            rid_closed;
+  int            bmp_closed;
+  int            plan_selected [MAX_GROUPS];
+  int            rid_selected  [longint];
+  int            bmp_selected  [longint];
+  realtime       rid_ended     [longint];
+  int            epoch_closed  [int];
+
+  // core reset and epoch as the register port sees them, through two hclk flops
+  logic          bus_reset_stage;
+  logic          bus_core_reset;
+  int            bus_epoch_stage;
+  int            bus_epoch;
+  int            hreset_count;
+
+  // GROUP_RESULT reads: last group shown, groups confirmed, reads to settle later
+  int            shown_epoch;
+  int            shown_index;
+  int            shown_hreset;
+  int            shown_log   [$];
+  int            confirmed_epoch;
+  int            result_confirmed;
+  int            result_updates;
+  longint        late_key    [$];
+  logic [31:0]   late_value  [$];
+  realtime       late_when   [$];
 
   logic [271:0]  vec [0:VEC_DEPTH-1];
 
@@ -359,6 +404,7 @@
     if (ending)
       return;
     ending = 1;
+    unsettled_results();
     $display("ended at cycle %0d", cycle);
     for (int o = 0; o < OUTPUTS; o++)
       $display("beats %s %0d", port_name(o), beats_checked[o]);
@@ -518,6 +564,9 @@
       end
       sel_buf[r] = cfg.combine_or ? any : all;
     end
+    plan_selected[g] = 0;
+    for (int r = 0; r < rows; r++)
+      plan_selected[g] += int'(sel_buf[r]);
 
     // packed survivors
     fill = 0;
@@ -821,6 +870,7 @@
     cmd_written[g]     = 1'b0;
     cmd_cycle[g]       = -1;
     first_cycle[g]     = -1;
+    plan_selected[g]   = -1;
     for (int c = 0; c < COLUMNS; c++)
       first_taken[g][c] = 1'b0;
     return g;
@@ -1116,6 +1166,8 @@
       out_pending[o] = 1'b0;
       return;
     end
+    if (o >= RID && (valid & ready) === 1'b1)
+      count_result(o);
 
     // beats that leave before the internal reset asserts belong to the old epoch
     if (!rst_n) begin
@@ -1189,8 +1241,22 @@
   always @(posedge clk) begin
     reset_stage  <= rst_n;
     reset_sync_n <= reset_stage;
+    if (reset_sync_n && !reset_stage)
+      result_epoch <= result_epoch + 1;
+  end
+
+  // STATUS.CORE_RESET and the clear of GROUP_RESULT follow the internal
+  // reset through two hclk flops, and the epoch is passed along with it
+  always @(posedge hclk) begin
+    bus_reset_stage <= !reset_sync_n;
+    bus_core_reset  <= bus_reset_stage;
+    bus_epoch_stage <= result_epoch;
+    bus_epoch       <= bus_epoch_stage;
   end
 
+  always @(negedge hresetn)
+    hreset_count++;
+
   function automatic bit core_in_reset();
     return scan_mode ? !rst_n : !reset_sync_n;
   endfunction
@@ -1335,9 +1401,15 @@
     logic        ready;
     logic        resp;
     logic [31:0] rdata;
+    logic        core;
+    int          epoch;
+    realtime     sampled;
 
     ahb_rdata.delete();
     ahb_error.delete();
+    ahb_when.delete();
+    ahb_core.delete();
+    ahb_epoch.delete();
     if (!aligned) begin
       @(posedge hclk);
       #(DRIVE_DELAY);
@@ -1349,9 +1421,12 @@
 
     forever begin
       @(negedge hclk);
-      ready = ahb_hreadyout;
-      resp  = ahb_hresp;
-      rdata = ahb_hrdata;
+      ready   = ahb_hreadyout;
+      resp    = ahb_hresp;
+      rdata   = ahb_hrdata;
+      core    = bus_core_reset;
+      epoch   = bus_epoch;
+      sampled = $realtime;
       @(posedge hclk);
       #(DRIVE_DELAY);
 
@@ -1372,6 +1447,11 @@
       if (data_op >= 0) begin
         ahb_rdata.push_back(rdata);
         ahb_error.push_back(resp);
+        ahb_when.push_back(sampled);
+        ahb_core.push_back(core);
+        ahb_epoch.push_back(epoch);
+        if (resp === 1'b0 && result_read(ahb_ops[data_op]))
+          note_result(rdata, core, epoch, sampled);
         if (resp === 1'b1 && waits != 1)
           fail($sformatf("ERROR response on address %h is not two cycles", ahb_ops[data_op].addr));
         if (resp !== 1'b1 && resp !== 1'b0)
@@ -1519,6 +1599,235 @@
   endtask
 
   // ==========================================================================
+  // Group results
+  // ==========================================================================
+
+  function automatic longint result_key(int epoch, int index);
+    return longint'(epoch) * 65536 + longint'(index);
+  endfunction
+
+  function automatic logic [31:0] result_word(int index, int selected);
+    return {8'(index), 1'b1, 6'd0, 17'(selected)};
+  endfunction
+
+  function automatic int groups_ended();
+    return (count_epoch == result_epoch) ? rid_closed : 0;
+  endfunction
+
+  function automatic bit result_read(ahb_op_t op);
+    return op.sel && op.trans[1] && !op.write && op.size == 3'd2 && op.addr == ADDR_RESULT;
+  endfunction
+
+  // GROUP counts modulo 256, so it names the latest group of that number up
+  // to one past the groups ended on the row-ID stream
+  function automatic int result_index(int epoch, logic [7:0] number);
+    int index;
+    int closed;
+    closed = epoch_closed.exists(epoch) ? epoch_closed[epoch] : 0;
+    index = int'(number);
+    while (index + 256 <= closed + 1)
+      index += 256;
+    return index;
+  endfunction
+
+  // Every group gets its SELECTED from the row IDs it sends, and the ones of
+  // its bitmap and the bench's own plan must give the same number.
+  function automatic void count_result(int o);
+    longint key;
+    int     g;
+    if (count_epoch != result_epoch) begin
+      count_epoch = result_epoch;
+      rid_rows    = 0;
+      bmp_rows    = 0;
+      rid_closed  = 0;
+      bmp_closed  = 0;
+    end
+
+    // bitmap
+    if (o == BMP) begin
+      bmp_rows += $countones(port_data[o]);
+      if (port_last[o] !== 1'b1)
+        return;
+      key = result_key(count_epoch, bmp_closed);
+      bmp_selected[key] = bmp_rows;
+      if (rid_selected.exists(key) && rid_selected[key] != bmp_rows)
+        fail($sformatf("group %0d of epoch %0d: %0d row IDs but %0d bitmap ones", bmp_closed, count_epoch,
+                       rid_selected[key], bmp_rows));
+      bmp_closed++;
+      bmp_rows = 0;
+      return;
+    end
+
+    // row IDs
+    rid_rows += int'(port_count[o]);
+    if (port_last[o] !== 1'b1)
+      return;
+    key = result_key(count_epoch, rid_closed);
+    rid_selected[key] = rid_rows;
+    rid_ended[key]    = $realtime + 0.5 * period_ns;
+    if (bmp_selected.exists(key) && bmp_selected[key] != rid_rows)
+      fail($sformatf("group %0d of epoch %0d: %0d row IDs but %0d bitmap ones", rid_closed, count_epoch,
+                     rid_rows, bmp_selected[key]));
+    if (expected[output_index_t'(RID)].size() > 0 && expected[output_index_t'(RID)][0].block != '1) begin
+      g = int'(expected[output_index_t'(RID)][0].group);
+      if (plan_selected[g] >= 0 && plan_selected[g] != rid_rows)
+        fail($sformatf("group %0d sent %0d row IDs, the plan selects %0d rows", g, rid_rows, plan_selected[g]));
+    end
+    rid_closed++;
+    epoch_closed[count_epoch] = rid_closed;
+    rid_rows = 0;
+    settle_results(key);
+  endfunction
+
+  function automatic void compare_result(longint key, logic [31:0] value, realtime when);
+    logic [31:0] want;
+    want = result_word(int'(key % 65536), rid_selected[key]);
+    if (value !== want)
+      fail($sformatf("GROUP_RESULT read %h at t=%0t, group %0d of the streams gives %h", value, when,
+                     key % 65536, want));
+  endfunction
+
+  // Checks one read. A read that names a group not yet ended on the row-ID
+  // stream waits until it ends.
+  function automatic void note_result(logic [31:0] value, logic in_reset, int epoch, realtime when);
+    int     index;
+    longint key;
+    if (epoch != shown_epoch) begin
+      shown_epoch  = epoch;
+      shown_index  = -1;
+      shown_hreset = hreset_count;
+    end
+    if ($isunknown(value)) begin
+      fail($sformatf("GROUP_RESULT read %h at t=%0t", value, when));
+      return;
+    end
+    if (in_reset) begin
+      if (value != '0)
+        fail($sformatf("GROUP_RESULT read %h at t=%0t, in a cycle where STATUS.CORE_RESET reads 1", value, when));
+      return;
+    end
+
+    // no group yet, or cleared by hresetn
+    if (!value[23]) begin
+      if (value != '0)
+        fail($sformatf("GROUP_RESULT read %h at t=%0t, VALID 0 with other bits set", value, when));
+      else if (shown_index >= 0 && shown_hreset == hreset_count)
+        fail($sformatf("GROUP_RESULT read 0 at t=%0t after it showed group %0d", when, shown_index));
+      return;
+    end
+
+    if (value[22:17] != '0)
+      fail($sformatf("GROUP_RESULT read %h at t=%0t, bits 22:17 set", value, when));
+    index = result_index(epoch, value[31:24]);
+    if (index < shown_index)
+      fail($sformatf("GROUP_RESULT read group %0d at t=%0t after group %0d", index, when, shown_index));
+    else
+      shown_index = index;
+    shown_hreset = hreset_count;
+    shown_log.push_back(index);
+    key = result_key(epoch, index);
+    if (rid_selected.exists(key)) begin
+      compare_result(key, value, when);
+    end else begin
+      late_key.push_back(key);
+      late_value.push_back(value);
+      late_when.push_back(when);
+    end
+  endfunction
+
+  function automatic void settle_results(longint key);
+    for (int i = late_key.size() - 1; i >= 0; i--) begin
+      if (late_key[i] != key)
+        continue;
+      compare_result(key, late_value[i], late_when[i]);
+      late_key.delete(i);
+      late_value.delete(i);
+      late_when.delete(i);
+    end
+  endfunction
+
+  function automatic void unsettled_results();
+    for (int i = 0; i < late_key.size(); i++)
+      fail($sformatf("GROUP_RESULT read %h at t=%0t names group %0d of epoch %0d, which never ended on the row-ID stream",
+                     late_value[i], late_when[i], late_key[i] % 65536, late_key[i] / 65536));
+    late_key.delete();
+    late_value.delete();
+    late_when.delete();
+  endfunction
+
+  // Group shown by read j of the last transfers, -1 for 0, a reset or another epoch
+  function automatic int read_index(int j);
+    if (!result_read(ahb_ops[j]) || ahb_error[j] !== 1'b0 || ahb_core[j] || ahb_epoch[j] != result_epoch ||
+        ahb_rdata[j][23] !== 1'b1)
+      return -1;
+    return result_index(ahb_epoch[j], ahb_rdata[j][31:24]);
+  endfunction
+
+  // Each group that has ended must be shown by the reads of the last
+  // transfers no later than RESULT_HCLK cycles after its last row-ID beat, or
+  // than 'floor'. A later group shown instead also counts.
+  function automatic int confirmed_result();
+    if (confirmed_epoch != result_epoch) begin
+      confirmed_epoch  = result_epoch;
+      result_confirmed = -1;
+    end
+    return result_confirmed;
+  endfunction
+
+  function automatic void confirm_results(realtime floor, string what);
+    realtime deadline;
+    int      newest;
+    int      verdict;
+    newest = groups_ended() - 1;
+    for (int i = confirmed_result() + 1; i <= newest; i++) begin
+      deadline = rid_ended[result_key(result_epoch, i)] + RESULT_HCLK * HCLK_PERIOD;
+      if (deadline < floor)
+        deadline = floor;
+      verdict = 0;
+      for (int j = 0; j < ahb_rdata.size() && verdict == 0; j++) begin
+        if (read_index(j) >= i)
+          verdict = 1;
+        else if (result_read(ahb_ops[j]) && ahb_when[j] - HCLK_HALF > deadline)
+          verdict = 2;
+      end
+      if (verdict == 0)
+        return;
+      if (verdict == 2)
+        fail($sformatf("%s: group %0d not shown in GROUP_RESULT by t=%0t", what, i, deadline));
+      result_confirmed = i;
+    end
+  endfunction
+
+  // reads GROUP_RESULT in every hclk cycle until every group ended so far is shown
+  task automatic poll_results(string what);
+    int previous;
+    while (confirmed_result() < groups_ended() - 1) begin
+      ahb_acquire();
+      for (int j = 0; j < POLL_READS; j++)
+        op_read(ADDR_RESULT);
+      ahb_execute(1'b0);
+      expect_okay(what);
+      previous = read_index(0);
+      for (int j = 1; j < ahb_rdata.size(); j++) begin
+        if (read_index(j) > previous)
+          result_updates++;
+        previous = read_index(j);
+      end
+      confirm_results(0.0, what);
+      ahb_release();
+    end
+  endtask
+
+  // once the streams are idle, GROUP_RESULT holds the last group ended
+  task automatic check_last_result(string what);
+    logic [31:0] want;
+    int          last;
+    last = groups_ended() - 1;
+    want = (last < 0) ? '0 : result_word(last, rid_selected[result_key(result_epoch, last)]);
+    reg_check(ADDR_RESULT, want, what);
+  endtask
+
+  // ==========================================================================
   // Commit agent
   // ==========================================================================
 
@@ -1671,6 +1980,7 @@
     settle();
     reg_check(ADDR_ERROR, want_error, "ERROR after traffic");
     reg_check(ADDR_STATUS, {28'd0, 1'(commit_next - epoch_first), 3'd0}, "STATUS after traffic");
+    check_last_result("GROUP_RESULT after traffic");
   endtask
 
   function automatic void set_window(int first, int last);
@@ -2402,6 +2712,7 @@
     reg_check(ADDR_ROWS, '0, what);
     reg_check(ADDR_RID_BASE, '0, what);
     reg_check(ADDR_COMBINE, '0, what);
+    reg_check(ADDR_RESULT, '0, what);
     for (int c = 0; c < COLUMNS; c++)
       for (int offset = 0; offset <= 'h10; offset += 4)
         reg_check(column_address(c, offset), '0, what);
@@ -2452,16 +2763,18 @@
     end
 
     // read-only, write-only and unmapped addresses
-    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h134, 12'h17C, 12'h180,
+    unmapped = '{12'h024, 12'h020, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h134, 12'h17C, 12'h180,
                  12'h200, 12'h800, 12'hFFC};
     reg_write(ADDR_ID, 32'h0);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
+    reg_write(ADDR_RESULT, 32'hFFFF_FFFF);
     for (int i = 0; i < 12; i++) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_check(unmapped[i], '0, "unmapped address");
     end
     reg_check(ADDR_ID, ID_VALUE, "ID after a write");
+    reg_check(ADDR_RESULT, '0, "GROUP_RESULT after a write");
     settle();
     reg_check(ADDR_STATUS, '0, "STATUS after a write");
     reg_check(ADDR_ERROR, '0, "ERROR after a write");
@@ -2554,6 +2867,7 @@
     op_write(ADDR_CMD, CMD_CLEAR);
     op_write(ADDR_ID, 32'h0);
     op_write(ADDR_STATUS, 32'h0);
+    op_write(ADDR_RESULT, 32'h0);
     op_write(12'h0FC, 32'h0);
     op_read(ADDR_STATUS);
     op_read(ADDR_ERROR);
@@ -2561,9 +2875,9 @@
     expect_okay("writes to read-only registers while busy");
     if (ahb_rdata[1][0] !== 1'b0)
       fail("CMD without COMMIT or CLEAR_ERRORS raised BUSY");
-    if (ahb_rdata[6][0] !== 1'b1)
+    if (ahb_rdata[7][0] !== 1'b1)
       fail("STATUS.BUSY low two cycles after a CMD write");
-    if (ahb_rdata[7][0] !== 1'b0)
+    if (ahb_rdata[8][0] !== 1'b0)
       fail("write to a read-only or unmapped address while busy set WRITE_WHILE_BUSY");
     ahb_release();
     wait_not_busy();
@@ -2606,6 +2920,8 @@
     commit_next = 2;
     inputs_enabled = 1'b1;
     finish_traffic(32'h50);
+    reg_write(ADDR_RESULT, 32'h0000_0000);
+    check_last_result("GROUP_RESULT after a write");
     command(CMD_CLEAR);
     settle();
     reg_check(ADDR_ERROR, '0, "ERROR after CLEAR_ERRORS");
@@ -3226,6 +3542,368 @@
   endtask
 
   // ==========================================================================
+  // Group result register
+  // ==========================================================================
+
+  // One group that selects no row, every row, or about 'share' percent of
+  // the uniform codes of column 0.
+  task automatic plan_share(int rows, int share, int width);
+    int widths [COLUMNS];
+    int g;
+    for (int c = 0; c < COLUMNS; c++)
+      widths[c] = width;
+    if (share > 0 && share < 100)
+      widths[0] = 32;
+    g = new_group(rows);
+    random_group(g, widths, 1'b0);
+    group_cfg[g].combine_or         = 1'b0;
+    group_cfg[g].col_en             = (share == 100) ? 4'b0000 : 4'b0001;
+    group_cfg[g].column[0].range_en = 1'b1;
+    group_cfg[g].column[0].eq0_en   = 1'b0;
+    group_cfg[g].column[0].eq1_en   = 1'b0;
+    group_cfg[g].column[0].invert   = 1'b0;
+    group_cfg[g].column[0].lo       = (share == 0) ? 32'd5 : 32'd0;
+    group_cfg[g].column[0].hi       = (share == 0) ? 32'd4 : 32'(longint'(share) * 64'hFFFF_FFFF / 100);
+    random_codes(g);
+    if (share > 0 && share < 100)
+      fill_codes(g, 0, CODES_UNIFORM);
+    plan(g);
+  endtask
+
+  task automatic wait_ended(int count, int limit, string what);
+    longint start;
+    start = cycle;
+    while (groups_ended() < count) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: group %0d of the epoch did not end in %0d cycles", what, count - 1, limit));
+        return;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // Each group is committed once the group two before it has ended, and its
+  // result is read from its last row-ID beat on.
+  task automatic run_results(int first, int last, string what);
+    int next;
+    commit_group(first);
+    if (first < last)
+      commit_group(first + 1);
+    next = first + 2;
+    inputs_enabled = 1'b1;
+    for (int g = first; g <= last; g++) begin
+      wait_ended(g - epoch_first + 1, 20_000, what);
+      poll_results(what);
+      while (next <= last && next - epoch_first <= groups_ended() + 1) begin
+        commit_group(next);
+        next++;
+      end
+    end
+  endtask
+
+  // Groups first to last (two or three) run with out0 stalled, whose FIFO
+  // fills and stops the issue. The row blocks of the last two groups queue
+  // behind the stop and are issued back to back once out0 is released.
+  task automatic stalled_boundary(int first, int last, string what);
+    ready_mode[0] = READY_NEVER;
+    commit_group(first);
+    commit_group(first + 1);
+    inputs_enabled = 1'b1;
+    if (last > first + 1) begin
+      wait_ended(first - epoch_first + 1, 2000, what);
+      poll_results(what);
+      commit_group(last);
+    end
+    repeat (300)
+      @(negedge clk);
+    ready_mode[0] = READY_ALWAYS;
+    for (int g = last - 1; g <= last; g++) begin
+      wait_ended(g - epoch_first + 1, 20_000, what);
+      poll_results(what);
+    end
+  endtask
+
+  // hresetn for PULSE_HCLK cycles, then GROUP_RESULT read from the first
+  // cycle after it. The pulse outlasts any update in flight, so the first
+  // read returns 0, and the last group ended before it must be shown again
+  // within RESEND_HCLK cycles. With 'free_inputs' the held inputs are let go
+  // 'offset' clk cycles after hresetn rises.
+  task automatic fabric_pulse(string what, bit free_inputs, int offset);
+    realtime rise;
+    int      last;
+    ahb_acquire();
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    last    = groups_ended() - 1;
+    hresetn = 1'b0;
+    fork
+      begin
+        pulse_fabric_reset(PULSE_HCLK);
+        rise = $realtime;
+        for (int j = 0; j < 16; j++)
+          op_read(ADDR_RESULT);
+        ahb_execute(1'b1);
+        expect_okay(what);
+        if (ahb_rdata.size() > 0 && ahb_rdata[0] !== '0)
+          fail($sformatf("%s: GROUP_RESULT read %h in the first cycle after hresetn", what, ahb_rdata[0]));
+      end
+      if (free_inputs) begin
+        #(PULSE_HCLK * HCLK_PERIOD + offset * period_ns);
+        inputs_enabled = 1'b1;
+      end
+    join
+    if (confirmed_result() >= last)
+      result_confirmed = last - 1;
+    confirm_results(rise + RESEND_HCLK * HCLK_PERIOD, what);
+    ahb_release();
+    poll_results(what);
+  endtask
+
+  // Two groups of one row, committed with their inputs held, complete before,
+  // during or after the update that follows hresetn. Returns whether the
+  // first was never shown, and whether the group before them was shown again
+  // first, so that the first waited and was replaced.
+  task automatic skip_case(int offset, output bit skipped, output bit replaced);
+    int first;
+    int last;
+    int mark;
+    bit seen [3];
+
+    inputs_enabled = 1'b0;
+    last  = groups_ended() - 1;
+    first = group_count;
+    if (first - epoch_first != last + 1)
+      fail($sformatf("group %0d planned with %0d groups ended", first, last + 1));
+    plan_share(1, 100, 32);
+    plan_share(1, 0, 7);
+    commit_group(first);
+    commit_group(first + 1);
+
+    mark = shown_log.size();
+    fabric_pulse($sformatf("inputs %0d clk cycles after hresetn", offset), 1'b1, offset);
+    wait_ended(last + 3, 2000, "two one-row groups");
+    poll_results("two one-row groups");
+
+    seen = '{1'b0, 1'b0, 1'b0};
+    for (int i = mark; i < shown_log.size(); i++)
+      if (shown_log[i] >= last && shown_log[i] <= last + 2)
+        seen[shown_log[i] - last] = 1'b1;
+    skipped  = !seen[1] && seen[2];
+    replaced = skipped && seen[0];
+    $display("inputs %0d clk cycles after hresetn: groups %0d %0d %0d shown %0d %0d %0d", offset, last, last + 1,
+             last + 2, seen[0], seen[1], seen[2]);
+  endtask
+
+  task automatic test_group_result();
+    int first;
+    int skips;
+    int replacements;
+    bit skipped;
+    bit replaced;
+
+    hold_for_commit = 1'b0;
+    first = group_count;
+
+    // Every row, then none. After seven full beats out0 has too few credits
+    // for another, so the issue stops at the eighth and last block of the
+    // first group.
+    plan_share(64, 100, 32);
+    plan_share(2000, 0, 32);
+    stalled_boundary(first, first + 1, "100% then 0%");
+
+    // No row, then every row of a full group. Seven full beats ahead of them
+    // stop the issue at the first of the ten blocks of the group with no
+    // row, so that the next group's first blocks queue right behind it.
+    first = group_count;
+    plan_share(56, 100, 32);
+    plan_share(80, 0, 32);
+    plan_share(MAX_ROWS, 100, 32);
+    stalled_boundary(first, first + 2, "0% then 100%");
+
+    // about one row in a hundred, half of a full group, and groups of one row
+    first = group_count;
+    plan_share(8000, 1, 17);
+    plan_share(MAX_ROWS, 50, 32);
+    plan_share(1, 100, 32);
+    plan_share(1, 0, 32);
+    plan_share(1, 100, 3);
+    run_results(first, group_count - 1, "groups of every selectivity");
+
+    // hresetn around two groups of one row
+    skips        = 0;
+    replacements = 0;
+    for (int offset = -14; offset <= 0; offset += 2) begin
+      skip_case(offset, skipped, replaced);
+      skips        += int'(skipped);
+      replacements += int'(replaced);
+    end
+    $display("GROUP_RESULT: %0d skips, %0d replaced while waiting, %0d updates read in consecutive cycles", skips,
+             replacements, result_updates);
+    if (skips == 0)
+      fail("no group was skipped in GROUP_RESULT");
+    if (replacements == 0)
+      fail("no completed group waiting to be shown was replaced");
+    if (result_updates == 0)
+      fail("no GROUP_RESULT update fell between two reads in consecutive cycles");
+    finish_traffic('0);
+  endtask
+
+  // waits until every column has taken the first code beat of group g
+  task automatic wait_taken(int g, int limit, string what);
+    longint start;
+    bit     taken;
+    start = cycle;
+    forever begin
+      taken = 1'b1;
+      for (int c = 0; c < COLUMNS; c++)
+        taken &= first_taken[g][c];
+      if (taken)
+        return;
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: first code beats of group %0d not taken in %0d cycles", what, g, limit));
+        return;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // A group that a core reset cut off before its last row-ID beat may still
+  // be shown before the reset, and is checked against the bench's plan.
+  function automatic void settle_cut(int epoch, int index, int g);
+    longint key;
+    key = result_key(epoch, index);
+    if (rid_selected.exists(key))
+      return;
+    for (int i = late_key.size() - 1; i >= 0; i--) begin
+      if (late_key[i] != key)
+        continue;
+      if (late_value[i] !== result_word(index, plan_selected[g]))
+        fail($sformatf("GROUP_RESULT read %h at t=%0t, group %0d cut by the core reset selects %0d rows",
+                       late_value[i], late_when[i], index, plan_selected[g]));
+      late_key.delete(i);
+      late_value.delete(i);
+      late_when.delete(i);
+    end
+  endfunction
+
+  // Group 0 of the epoch, then one group of one row, or two with the second
+  // waiting to be shown. rst_n falls 'delay' clk cycles after the last of
+  // them has its code beats taken, which is before, at or after it completes,
+  // and stays low for 'low' cycles. STATUS and GROUP_RESULT are read in turns
+  // all through the reset. Returns the reads that fell in it.
+  task automatic reset_case(bit pending, int delay, int low, bit status_first, output int in_reset);
+    int epoch;
+    int first;
+    int last;
+
+    // numbering starts at 0 after the core reset
+    first = group_count;
+    plan_share(5, 100, 8);
+    run_results(first, first, "first group after rst_n");
+    check_last_result("GROUP_RESULT of the first group after rst_n");
+
+    inputs_enabled = 1'b0;
+    plan_share(1, 100, 32);
+    if (pending)
+      plan_share(1, 0, 32);
+    commit_group(first + 1);
+    if (pending)
+      commit_group(first + 2);
+    epoch = result_epoch;
+
+    fork
+      begin
+        ahb_acquire();
+        for (int j = 0; j < RESET_READS; j++)
+          op_read((j % 2 == int'(!status_first)) ? ADDR_STATUS : ADDR_RESULT);
+        ahb_execute(1'b0);
+        expect_okay("reads around rst_n");
+        in_reset = 0;
+        last     = ahb_rdata.size() - 1;
+        for (int j = 0; j <= last; j++) begin
+          if (ahb_ops[j].addr == ADDR_STATUS) begin
+            if (ahb_rdata[j][4] !== ahb_core[j])
+              fail($sformatf("STATUS.CORE_RESET read %b at t=%0t, two hclk cycles behind the core reset it is %b",
+                             ahb_rdata[j][4], ahb_when[j], ahb_core[j]));
+          end else begin
+            in_reset += int'(ahb_core[j]);
+            if (!ahb_core[j] && ahb_epoch[j] != epoch && ahb_rdata[j] !== '0)
+              fail($sformatf("GROUP_RESULT read %h at t=%0t, after the core reset and before any group", ahb_rdata[j],
+                             ahb_when[j]));
+          end
+        end
+        if (last < 0 || ahb_core[last] || ahb_epoch[last] == epoch)
+          fail("reads around rst_n ended before the core reset was released");
+        ahb_release();
+      end
+      begin
+        repeat (4)
+          @(posedge hclk);
+        inputs_enabled = 1'b1;
+        wait_taken(group_count - 1, 400, "groups before rst_n");
+        repeat (delay)
+          @(posedge clk);
+        assert_core_reset();
+        repeat (low - 1)
+          @(posedge clk);
+        start_epoch();
+        release_core_reset();
+      end
+    join
+    settle_cut(epoch, 1, first + 1);
+    if (pending)
+      settle_cut(epoch, 2, first + 2);
+    settle();
+    reg_check(ADDR_STATUS, '0, "STATUS after rst_n");
+    reg_check(ADDR_RESULT, '0, "GROUP_RESULT after rst_n, before any group");
+  endtask
+
+  task automatic test_result_reset();
+    int first;
+    int cases;
+    int in_reset;
+    int reads;
+    int delays [6];
+
+    hold_for_commit = 1'b0;
+
+    // rst_n alone, for the shortest time allowed and longer, with an update in
+    // flight and with a completed group waiting
+    cases = 0;
+    reads = 0;
+    delays = '{5, 7, 8, 9, 10, 13};
+    for (int pending = 0; pending < 2; pending++)
+      for (int low = 3; low <= 10; low += 7)
+        for (int i = 0; i < 6; i++) begin
+          reset_case(1'(pending), delays[i], low, 1'(cases % 2), in_reset);
+          reads += in_reset;
+          cases++;
+        end
+    if (reads == 0)
+      fail("no GROUP_RESULT read while STATUS.CORE_RESET read 1");
+
+    // hresetn alone in the middle of a group, and right after the last row-ID
+    // beat of a one-row group that completes behind it
+    first = group_count;
+    plan_share(300, 50, 8);
+    run_results(first, first, "group before hresetn");
+    inputs_enabled = 1'b0;
+    plan_share(4000, 50, 32);
+    plan_share(1, 100, 32);
+    commit_group(first + 1);
+    commit_group(first + 2);
+    inputs_enabled = 1'b1;
+    while (expected[output_index_t'(RID)].size() > 120)
+      @(negedge clk);
+    fabric_pulse("hresetn in the middle of a group", 1'b0, 0);
+    if (groups_ended() != first - epoch_first + 1)
+      fail("the group of 4,000 rows ended before hresetn");
+    wait_ended(first - epoch_first + 3, 4000, "groups after hresetn");
+    fabric_pulse("hresetn right after a group", 1'b0, 0);
+    finish_traffic('0);
+  endtask
+
+  // ==========================================================================
   // Second test of a run
   // ==========================================================================
 
@@ -3270,6 +3948,7 @@
     settle();
     reg_check(ADDR_STATUS, '0, "STATUS after the resets between tests");
     reg_check(ADDR_ERROR, '0, "ERROR after the resets between tests");
+    reg_check(ADDR_RESULT, '0, "GROUP_RESULT after the resets between tests");
   endtask
 
   // ==========================================================================
@@ -3289,6 +3968,8 @@
       "bank_hold":     return 10_000;
       "reset_edge":    return 7_000;
       "commit_window": return 47_000;
+      "group_result":  return 45_000;
+      "result_reset":  return 25_000;
       default:         return 10_000;
     endcase
   endfunction
@@ -3308,6 +3989,8 @@
       "reset_edge":    test_reset_edge();
       "commit_window": test_commit_window();
       "vectors":       test_vectors();
+      "group_result":  test_group_result();
+      "result_reset":  test_result_reset();
       default:         fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3375,7 +4058,25 @@
     window_end        = -1;
     window_rows       = 0;
     block_start.delete();
+    result_epoch      = 0;
+    count_epoch       = 0;
+    rid_rows          = 0;
+    bmp_rows          = 0;
+    rid_closed        = 0;
+    bmp_closed        = 0;
+    bus_reset_stage   = 1'b1;
+    bus_core_reset    = 1'b1;
+    bus_epoch_stage   = 0;
+    bus_epoch         = 0;
+    hreset_count      = 0;
+    shown_epoch       = 0;
+    shown_index       = -1;
+    shown_hreset      = 0;
+    confirmed_epoch   = 0;
+    result_confirmed  = -1;
+    result_updates    = 0;
     for (int g = 0; g < MAX_GROUPS; g++) begin
+      plan_selected[g]   = -1;
       group_committed[g] = 1'b0;
       group_parity[g]    = 0;
       cmd_written[g]     = 1'b0;
--- a/tb/pfr_copy_monitor.sv
+++ b/tb/pfr_copy_monitor.sv
@@ -0,0 +1,69 @@
+// ----------------------------------------------------------------------------
+// pfr_copy_monitor.sv : hold register stability at group result copies
+// ----------------------------------------------------------------------------
+
+// Bound into the group result unit by the project's crossing check, beside
+// the testbench, which itself sees only the ports. The bus-side copy takes
+// the hold register whole, so the hold register must stand still for two
+// hclk periods before every copy edge.
+module pfr_copy_monitor (
+  input logic        hclk,
+  input logic        request_sync,
+  input logic        request_seen,
+  input logic        copy_off,
+  input logic [25:0] hold
+);
+
+  realtime hold_changed_at = -1.0e12;
+  realtime last_edge       = -1.0;
+  realtime hclk_period     = 0.0;
+  realtime copy_at         = -1.0;
+  logic    copy_due        = 1'b0;
+  longint  copies          = 0;
+  longint  too_soon        = 0;
+
+  // The copy condition is read as the edge is taken, before the flops update
+  always @(posedge hclk) begin
+    if (last_edge >= 0.0)
+      hclk_period = $realtime - last_edge;
+    last_edge = $realtime;
+    copy_at   = $realtime;
+    copy_due  = (request_sync != request_seen) && !copy_off;
+    if (copy_due === 1'b1 && hclk_period > 0.0) begin
+      copies++;
+      if (copy_at - hold_changed_at < 2.0 * hclk_period) begin
+        too_soon++;
+        $display("copy-stability: copy at t=%0t takes the hold register changed at t=%0t, under two hclk periods",
+                 copy_at, hold_changed_at);
+      end
+    end
+  end
+
+  // A change on a clk edge that meets the copy edge comes after the copy
+  // condition was read, so it is caught here.
+  always @(hold) begin
+    hold_changed_at = $realtime;
+    if (copy_due === 1'b1 && copy_at == hold_changed_at) begin
+      too_soon++;
+      $display("copy-stability: the hold register changed at t=%0t, on the edge of a copy", hold_changed_at);
+    end
+  end
+
+  final begin
+    if (copies > 0 && too_soon == 0)
+      $display("copy-stability pfr_top: PASS, %0d copies, each two hclk periods or more after the hold register settled",
+               copies);
+    else
+      $display("copy-stability pfr_top: FAIL, %0d of %0d copies too soon after a change of the hold register",
+               too_soon, copies);
+  end
+
+endmodule
+
+bind pfr_group_result pfr_copy_monitor u_copy_monitor (
+  .hclk         (hclk),
+  .request_sync (request_sync),
+  .request_seen (request_seen),
+  .copy_off     (copy_off),
+  .hold         (hold)
+);
