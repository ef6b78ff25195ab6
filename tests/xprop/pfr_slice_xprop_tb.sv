// ----------------------------------------------------------------------------
// pfr_slice_xprop_tb.sv : unknown control outputs after reset, slice
// ----------------------------------------------------------------------------

module pfr_slice_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF     = 0.4545;
  localparam real DRIVE_DELAY  = 0.05;
  localparam int  LANES        = 8;
  localparam int  RESET_CYCLES = 12;
  localparam int  SETTLE       = 2;
  localparam int  IDLE_CYCLES  = 240;
  localparam int  DRAIN_LIMIT  = 2000;
  localparam int  BEATS        = 2;
  localparam int  REPORT_LIMIT = 10;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                 clk;
  logic                 rst_n;
  logic [7:0]           scan_out;
  logic [255:0]         in_data;
  logic                 in_valid;
  logic                 in_ready;
  logic                 in_last;
  logic [3:0]           out_count;
  logic                 out_last;
  logic                 out_valid;
  logic                 cfg_load;
  logic [153:0]         cfg_data;
  logic [1:0]           cfg_loaded;
  logic                 pred_valid;
  logic [LANES-1:0]     pred_bits;
  logic                 pred_last;
  logic                 pred_parity;
  logic                 sel_valid;
  logic [LANES-1:0]     sel_mask;
  logic [3*LANES-1:0]   sel_prefix;
  logic [3:0]           sel_total;
  logic                 sel_last;
  logic                 last_mismatch;

  pfr_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_dict       (1'b0),
    .in_last       (in_last),
    .out_data      (),
    .out_count     (out_count),
    .out_last      (out_last),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .cfg_load      (cfg_load),
    .cfg_bank      (1'b0),
    .cfg_data      (cfg_data),
    .cfg_loaded    (cfg_loaded),
    .pred_valid    (pred_valid),
    .pred_bits     (pred_bits),
    .pred_last     (pred_last),
    .pred_parity   (pred_parity),
    .sel_valid     (sel_valid),
    .sel_mask      (sel_mask),
    .sel_prefix    (sel_prefix),
    .sel_total     (sel_total),
    .sel_last      (sel_last),
    .last_mismatch (last_mismatch)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [18:0] controls;
  string       names [19] = '{"in_ready", "out_valid", "out_last", "out_count[0]", "out_count[1]",
                              "out_count[2]", "out_count[3]", "pred_valid", "pred_last", "pred_parity",
                              "last_mismatch", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                              "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  bit          checking;
  bit          start_unknown;
  int          cycles_checked;
  int          unknown_cycles;
  int          reported;

  assign controls = {scan_out, last_mismatch, pred_parity, pred_last, pred_valid, out_count, out_last, out_valid, in_ready};

  always @(negedge clk) begin
    if (!checking && cycles_checked == 0 && $isunknown(controls))
      start_unknown = 1'b1;
    if (checking) begin
      cycles_checked++;
      if ($isunknown(controls)) begin
        unknown_cycles++;
        for (int b = 0; b < 19; b++) begin
          if ($isunknown(controls[b]) && reported < REPORT_LIMIT) begin
            reported++;
            $display("%0.3f ns: %s is %b", $realtime, names[b], controls[b]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Spare flip-flops and scan outputs after each reset release
  // ==========================================================================

  xprop_spare_flops spares ();

  int releases;
  int outputs_unknown;
  bit unknown_spares [string];

  task automatic check_release(input string reset);
    int spares_known  = 0;
    int outputs_known = 0;
    for (int index = 0; index < spares.COUNT; index++) begin
      if (!$isunknown(spares.qn(index))) begin
        spares_known++;
        continue;
      end
      unknown_spares[spares.name(index)] = 1'b1;
      $display("%0.3f ns: %s QN is %b after the %s release", $realtime, spares.name(index),
               spares.qn(index), reset);
    end
    for (int b = 0; b < 8; b++) begin
      if (!$isunknown(scan_out[b])) begin
        outputs_known++;
        continue;
      end
      outputs_unknown++;
      $display("%0.3f ns: scan_out[%0d] is %b after the %s release", $realtime, b, scan_out[b], reset);
    end
    releases++;
    $display("%0.3f ns: %0d of %0d spare flip-flops and %0d of 8 scan outputs known after the %s release",
             $realtime, spares_known, spares.COUNT, outputs_known, reset);
  endtask

  function automatic string unknown_list();
    string text  = "";
    int    count = 0;
    foreach (unknown_spares[name]) begin
      if (count == REPORT_LIMIT)
        return {text, ", ..."};
      text = count == 0 ? name : {text, ", ", name};
      count++;
    end
    return text;
  endfunction

  // First cycle of clk after the release
  always @(posedge rst_n) begin
    @(negedge clk);
    check_release("rst_n");
  end

  // ==========================================================================
  // Selection as the top would return it
  // ==========================================================================

  int groups;

  always @(posedge clk) begin
    int below;
    #(DRIVE_DELAY);
    sel_valid = pred_valid === 1'b1;
    sel_mask  = sel_valid ? pred_bits : '0;
    sel_last  = sel_valid && pred_last === 1'b1;
    below     = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sel_prefix[3 * lane +: 3] = 3'(below);
      below += int'(sel_mask[lane] === 1'b1);
    end
    sel_total = 4'(below);
  end

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_last === 1'b1)
      groups++;
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // One group of 64 rows, eight-bit codes, range 0x10 to 0x80
  task automatic run_traffic();
    @(posedge clk);
    #(DRIVE_DELAY);
    cfg_data = {5'b00001, 5'd7, 16'd63, 32'd0, 32'd0, 32'h80, 32'h10};
    cfg_load = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    cfg_load   = 1'b0;
    cfg_loaded = 2'b01;

    for (int beat = 0; beat < BEATS; beat++) begin
      in_data  = {8{$urandom}};
      in_last  = beat == BEATS - 1;
      in_valid = 1'b1;
      do
        @(posedge clk);
      while (in_ready !== 1'b1);
      #(DRIVE_DELAY);
      in_valid = 1'b0;
    end

    for (int cycle = 0; cycle < DRAIN_LIMIT && groups == 0; cycle++)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string level;
  string releases_text;

  initial begin
    if (!$value$plusargs("level=%s", level))
      level = "pfr_slice";
    rst_n          = 1'b0;
    in_data        = '0;
    in_valid       = 1'b0;
    in_last        = 1'b0;
    cfg_load       = 1'b0;
    cfg_data       = '0;
    cfg_loaded     = 2'b00;
    checking       = 1'b0;
    start_unknown  = 1'b0;
    cycles_checked = 0;
    unknown_cycles = 0;
    reported       = 0;
    groups         = 0;

    releases        = 0;
    outputs_unknown = 0;

    repeat (RESET_CYCLES)
      @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    repeat (SETTLE)
      @(posedge clk);
    checking = 1'b1;

    repeat (IDLE_CYCLES)
      @(posedge clk);
    run_traffic();
    repeat (IDLE_CYCLES)
      @(posedge clk);

    if (!start_unknown)
      $fatal(1, "x-propagation %s: FAIL, the control outputs did not start unknown", level);
    if (unknown_cycles > 0)
      $fatal(1, "x-propagation %s: FAIL, control outputs unknown in %0d of %0d cycles", level, unknown_cycles,
             cycles_checked);
    if (groups != 1)
      $fatal(1, "x-propagation %s: FAIL, the burst ended %0d groups, expected 1", level, groups);
    if (releases == 0)
      $fatal(1, "x-propagation %s: FAIL, no reset release was checked", level);
    if (outputs_unknown > 0)
      $fatal(1, "x-propagation %s: FAIL, %0d scan outputs unknown over %0d reset releases", level,
             outputs_unknown, releases);
    if (spares.LISTED && spares.COUNT == 0)
      $fatal(1, "x-propagation %s: FAIL, the netlist has no spare flip-flops", level);
    if (unknown_spares.num() > 0)
      $fatal(1, "x-propagation %s: FAIL, %0d of %0d spare flip-flops unknown after reset: %s", level,
             unknown_spares.num(), spares.COUNT, unknown_list());
    releases_text = $sformatf("%0d reset release%s", releases, releases == 1 ? "" : "s");
    if (spares.LISTED)
      $display("x-propagation %s: PASS, control outputs known in all %0d cycles, scan outputs and %0d spare flip-flops known after %s",
               level, cycles_checked, spares.COUNT, releases_text);
    else
      $display("x-propagation %s: PASS, control outputs known in all %0d cycles, scan outputs known after %s, spare flip-flops checked on netlists only",
               level, cycles_checked, releases_text);
    $finish;
  end

endmodule
