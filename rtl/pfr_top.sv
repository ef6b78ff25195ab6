// ----------------------------------------------------------------------------
// pfr_top.sv : four column slices and the shared top logic
// ----------------------------------------------------------------------------

module pfr_top
  import pfr_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  // hresetn is synchronous in the register bank and asynchronous at its
  // synchronizer into clk, as intended
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic [255:0] in0_data,
  input  logic         in0_valid,
  output logic         in0_ready,
  input  logic         in0_dict,
  input  logic         in0_last,

  input  logic [255:0] in1_data,
  input  logic         in1_valid,
  output logic         in1_ready,
  input  logic         in1_dict,
  input  logic         in1_last,

  input  logic [255:0] in2_data,
  input  logic         in2_valid,
  output logic         in2_ready,
  input  logic         in2_dict,
  input  logic         in2_last,

  input  logic [255:0] in3_data,
  input  logic         in3_valid,
  output logic         in3_ready,
  input  logic         in3_dict,
  input  logic         in3_last,

  output logic [255:0] out0_data,
  output logic [3:0]   out0_count,
  output logic         out0_last,
  output logic         out0_valid,
  input  logic         out0_ready,

  output logic [255:0] out1_data,
  output logic [3:0]   out1_count,
  output logic         out1_last,
  output logic         out1_valid,
  input  logic         out1_ready,

  output logic [255:0] out2_data,
  output logic [3:0]   out2_count,
  output logic         out2_last,
  output logic         out2_valid,
  input  logic         out2_ready,

  output logic [255:0] out3_data,
  output logic [3:0]   out3_count,
  output logic         out3_last,
  output logic         out3_valid,
  input  logic         out3_ready,

  output logic [255:0] rid_data,
  output logic [3:0]   rid_count,
  output logic         rid_last,
  output logic         rid_valid,
  input  logic         rid_ready,

  output logic [255:0] bmp_data,
  output logic         bmp_last,
  output logic         bmp_valid,
  input  logic         bmp_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int BLOCK_BITS = $clog2((65536 + LANES - 1) / LANES);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic hreset_core_n;

  pfr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  pfr_reset_sync u_hreset_core (
    .clk       (clk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (hreset_core_n)
  );

  // ==========================================================================
  // Register bank and configuration crossing
  // ==========================================================================

  logic             request;
  logic             cmd_commit;
  logic             cmd_clear;
  logic             acknowledge;
  logic [15:0]      stage_rows_m1;
  logic [31:0]      stage_rid_base;
  logic             stage_or;
  logic [3:0]       stage_col_en;
  logic [3:0][9:0]  stage_col_ctrl;
  logic [3:0][31:0] stage_lo;
  logic [3:0][31:0] stage_hi;
  logic [3:0][31:0] stage_eq0;
  logic [3:0][31:0] stage_eq1;

  logic             cfg_load;
  logic             cfg_bank;
  logic [1:0]       loaded;
  logic             next_bank;
  logic             commit_refused;
  logic             commit_aborted;
  logic [3:0]       mismatch;
  logic [3:0]       last_mismatch;

  logic [1:0]       loaded_sync;
  logic             next_bank_sync;
  logic             core_reset_sync;
  logic             commit_refused_sync;
  logic             commit_aborted_sync;
  logic [3:0]       mismatch_sync;

  logic             rid_stage_valid;
  logic             rid_stage_last;
  logic             rid_stage_parity;
  logic [3:0]       rid_stage_total;
  logic [25:0]      group_result;

  pfr_ahb_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request        (request),
    .cmd_commit     (cmd_commit),
    .cmd_clear      (cmd_clear),
    .acknowledge    (acknowledge),
    .loaded         (loaded_sync),
    .next_bank      (next_bank_sync),
    .core_reset     (core_reset_sync),
    .commit_refused (commit_refused_sync),
    .commit_aborted (commit_aborted_sync),
    .mismatch       (mismatch_sync),
    .group_result   (group_result),
    .stage_rows_m1  (stage_rows_m1),
    .stage_rid_base (stage_rid_base),
    .stage_or       (stage_or),
    .stage_col_en   (stage_col_en),
    .stage_col_ctrl (stage_col_ctrl),
    .stage_lo       (stage_lo),
    .stage_hi       (stage_hi),
    .stage_eq0      (stage_eq0),
    .stage_eq1      (stage_eq1)
  );

  pfr_cmd_sync u_cmd_sync (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hreset_core_n  (hreset_core_n),
    .request        (request),
    .cmd_commit     (cmd_commit),
    .cmd_clear      (cmd_clear),
    .acknowledge    (acknowledge),
    .group_done     (rid_stage_valid && rid_stage_last),
    .group_parity   (rid_stage_parity),
    .last_mismatch  (last_mismatch),
    .cfg_load       (cfg_load),
    .cfg_bank       (cfg_bank),
    .loaded         (loaded),
    .next_bank      (next_bank),
    .commit_refused (commit_refused),
    .commit_aborted (commit_aborted),
    .mismatch       (mismatch)
  );

  pfr_status_sync u_status_sync (
    .hclk                (hclk),
    .loaded              (loaded),
    .next_bank           (next_bank),
    .core_rst_n          (core_rst_n),
    .commit_refused      (commit_refused),
    .commit_aborted      (commit_aborted),
    .mismatch            (mismatch),
    .loaded_sync         (loaded_sync),
    .next_bank_sync      (next_bank_sync),
    .core_reset_sync     (core_reset_sync),
    .commit_refused_sync (commit_refused_sync),
    .commit_aborted_sync (commit_aborted_sync),
    .mismatch_sync       (mismatch_sync)
  );

  logic [1:0]       bank_or;
  logic [1:0][3:0]  bank_col_en;
  logic [1:0][15:0] bank_rows_m1;
  logic [1:0][31:0] bank_rid_base;

  pfr_top_config u_top_config (
    .clk            (clk),
    .scan_en        (scan_en),
    .cfg_load       (cfg_load),
    .cfg_bank       (cfg_bank),
    .stage_or       (stage_or),
    .stage_col_en   (stage_col_en),
    .stage_rows_m1  (stage_rows_m1),
    .stage_rid_base (stage_rid_base),
    .bank_or        (bank_or),
    .bank_col_en    (bank_col_en),
    .bank_rows_m1   (bank_rows_m1),
    .bank_rid_base  (bank_rid_base)
  );

  // Column configuration words
  logic [3:0][153:0] cfg_data;

  for (genvar col = 0; col < 4; col++) begin : g_cfg
    assign cfg_data[col] = {stage_col_ctrl[col], stage_rows_m1, stage_eq1[col], stage_eq0[col], stage_hi[col], stage_lo[col]};
  end

  // ==========================================================================
  // Stream ports, gated by the core reset
  // ==========================================================================

  logic [3:0][255:0] in_data;
  logic [3:0]        in_valid;
  logic [3:0]        in_ready;
  logic [3:0]        in_dict;
  logic [3:0]        in_last;
  logic [3:0][255:0] out_data;
  logic [3:0][3:0]   out_count;
  logic [3:0]        out_last;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  assign in_data[0]   = in0_data;
  assign in_valid[0]  = in0_valid && core_rst_n;
  assign in_dict[0]   = in0_dict;
  assign in_last[0]   = in0_last;
  assign in0_ready    = in_ready[0] && core_rst_n;
  assign out0_data    = out_data[0];
  assign out0_count   = out_count[0];
  assign out0_last    = out_last[0];
  assign out0_valid   = out_valid[0] && core_rst_n;
  assign out_ready[0] = out0_ready && core_rst_n;
  assign in_data[1]   = in1_data;
  assign in_valid[1]  = in1_valid && core_rst_n;
  assign in_dict[1]   = in1_dict;
  assign in_last[1]   = in1_last;
  assign in1_ready    = in_ready[1] && core_rst_n;
  assign out1_data    = out_data[1];
  assign out1_count   = out_count[1];
  assign out1_last    = out_last[1];
  assign out1_valid   = out_valid[1] && core_rst_n;
  assign out_ready[1] = out1_ready && core_rst_n;
  assign in_data[2]   = in2_data;
  assign in_valid[2]  = in2_valid && core_rst_n;
  assign in_dict[2]   = in2_dict;
  assign in_last[2]   = in2_last;
  assign in2_ready    = in_ready[2] && core_rst_n;
  assign out2_data    = out_data[2];
  assign out2_count   = out_count[2];
  assign out2_last    = out_last[2];
  assign out2_valid   = out_valid[2] && core_rst_n;
  assign out_ready[2] = out2_ready && core_rst_n;
  assign in_data[3]   = in3_data;
  assign in_valid[3]  = in3_valid && core_rst_n;
  assign in_dict[3]   = in3_dict;
  assign in_last[3]   = in3_last;
  assign in3_ready    = in_ready[3] && core_rst_n;
  assign out3_data    = out_data[3];
  assign out3_count   = out_count[3];
  assign out3_last    = out_last[3];
  assign out3_valid   = out_valid[3] && core_rst_n;
  assign out_ready[3] = out3_ready && core_rst_n;
  // ==========================================================================
  // Column slices
  // ==========================================================================

  logic [4:0][7:0]        slice_scan;
  logic [3:0]             pred_valid;
  logic [3:0][LANES-1:0]  pred_bits;
  logic [3:0]             pred_last;
  logic [3:0]             pred_parity;

  logic                   sel_valid;
  logic [LANES-1:0]       sel_mask;
  logic [3*LANES-1:0]     sel_prefix;
  logic [3:0]             sel_total;
  logic                   sel_last;
  logic                   sel_parity;
  logic [BLOCK_BITS-1:0]  sel_block;

  assign slice_scan[0] = scan_in[7:0];
  pfr_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[0]),
    .scan_out      (slice_scan[1]),
    .in_data       (in_data[0]),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_dict       (in_dict[0]),
    .in_last       (in_last[0]),
    .out_data      (out_data[0]),
    .out_count     (out_count[0]),
    .out_last      (out_last[0]),
    .out_valid     (out_valid[0]),
    .out_ready     (out_ready[0]),
    .cfg_load      (cfg_load),
    .cfg_bank      (cfg_bank),
    .cfg_data      (cfg_data[0]),
    .cfg_loaded    (loaded),
    .pred_valid    (pred_valid[0]),
    .pred_bits     (pred_bits[0]),
    .pred_last     (pred_last[0]),
    .pred_parity   (pred_parity[0]),
    .sel_valid     (sel_valid),
    .sel_mask      (sel_mask),
    .sel_prefix    (sel_prefix),
    .sel_total     (sel_total),
    .sel_last      (sel_last),
    .last_mismatch (last_mismatch[0])
  );
  pfr_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[1]),
    .scan_out      (slice_scan[2]),
    .in_data       (in_data[1]),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_dict       (in_dict[1]),
    .in_last       (in_last[1]),
    .out_data      (out_data[1]),
    .out_count     (out_count[1]),
    .out_last      (out_last[1]),
    .out_valid     (out_valid[1]),
    .out_ready     (out_ready[1]),
    .cfg_load      (cfg_load),
    .cfg_bank      (cfg_bank),
    .cfg_data      (cfg_data[1]),
    .cfg_loaded    (loaded),
    .pred_valid    (pred_valid[1]),
    .pred_bits     (pred_bits[1]),
    .pred_last     (pred_last[1]),
    .pred_parity   (pred_parity[1]),
    .sel_valid     (sel_valid),
    .sel_mask      (sel_mask),
    .sel_prefix    (sel_prefix),
    .sel_total     (sel_total),
    .sel_last      (sel_last),
    .last_mismatch (last_mismatch[1])
  );
  pfr_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[2]),
    .scan_out      (slice_scan[3]),
    .in_data       (in_data[2]),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_dict       (in_dict[2]),
    .in_last       (in_last[2]),
    .out_data      (out_data[2]),
    .out_count     (out_count[2]),
    .out_last      (out_last[2]),
    .out_valid     (out_valid[2]),
    .out_ready     (out_ready[2]),
    .cfg_load      (cfg_load),
    .cfg_bank      (cfg_bank),
    .cfg_data      (cfg_data[2]),
    .cfg_loaded    (loaded),
    .pred_valid    (pred_valid[2]),
    .pred_bits     (pred_bits[2]),
    .pred_last     (pred_last[2]),
    .pred_parity   (pred_parity[2]),
    .sel_valid     (sel_valid),
    .sel_mask      (sel_mask),
    .sel_prefix    (sel_prefix),
    .sel_total     (sel_total),
    .sel_last      (sel_last),
    .last_mismatch (last_mismatch[2])
  );
  pfr_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[3]),
    .scan_out      (slice_scan[4]),
    .in_data       (in_data[3]),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_dict       (in_dict[3]),
    .in_last       (in_last[3]),
    .out_data      (out_data[3]),
    .out_count     (out_count[3]),
    .out_last      (out_last[3]),
    .out_valid     (out_valid[3]),
    .out_ready     (out_ready[3]),
    .cfg_load      (cfg_load),
    .cfg_bank      (cfg_bank),
    .cfg_data      (cfg_data[3]),
    .cfg_loaded    (loaded),
    .pred_valid    (pred_valid[3]),
    .pred_bits     (pred_bits[3]),
    .pred_last     (pred_last[3]),
    .pred_parity   (pred_parity[3]),
    .sel_valid     (sel_valid),
    .sel_mask      (sel_mask),
    .sel_prefix    (sel_prefix),
    .sel_total     (sel_total),
    .sel_last      (sel_last),
    .last_mismatch (last_mismatch[3])
  );
  // ==========================================================================
  // Predicate aligners
  // ==========================================================================

  // Slice 0 carries the group flags for all four columns
  logic                  pop;
  logic [3:0]            head_valid;
  logic [3:0][LANES-1:0] head_pred;
  logic                  head_last;
  logic                  head_parity;

  pfr_aligner #(
    .WIDTH (LANES + 2)
  ) u_align0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (pred_valid[0]),
    .push_data  ({pred_last[0], pred_parity[0], pred_bits[0]}),
    .pop        (pop),
    .head_valid (head_valid[0]),
    .head_data  ({head_last, head_parity, head_pred[0]})
  );
  pfr_aligner #(
    .WIDTH (LANES)
  ) u_align1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (pred_valid[1]),
    .push_data  (pred_bits[1]),
    .pop        (pop),
    .head_valid (head_valid[1]),
    .head_data  (head_pred[1])
  );
  pfr_aligner #(
    .WIDTH (LANES)
  ) u_align2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (pred_valid[2]),
    .push_data  (pred_bits[2]),
    .pop        (pop),
    .head_valid (head_valid[2]),
    .head_data  (head_pred[2])
  );
  pfr_aligner #(
    .WIDTH (LANES)
  ) u_align3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (pred_valid[3]),
    .push_data  (pred_bits[3]),
    .pop        (pop),
    .head_valid (head_valid[3]),
    .head_data  (head_pred[3])
  );
  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [1:0] bitmap_busy;
  logic [4:0] out_pop;

  assign out_pop = {rid_valid && rid_ready, out3_valid && out3_ready, out2_valid && out2_ready,
                    out1_valid && out1_ready, out0_valid && out0_ready};

  pfr_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_pred    (head_pred),
    .head_last    (head_last),
    .head_parity  (head_parity),
    .pop          (pop),
    .bank_or      (bank_or),
    .bank_col_en  (bank_col_en),
    .bank_rows_m1 (bank_rows_m1),
    .bitmap_busy  (bitmap_busy),
    .out_pop      (out_pop),
    .sel_valid    (sel_valid),
    .sel_mask     (sel_mask),
    .sel_prefix   (sel_prefix),
    .sel_total    (sel_total),
    .sel_last     (sel_last),
    .sel_parity   (sel_parity),
    .sel_block    (sel_block)
  );

  // ==========================================================================
  // Row IDs
  // ==========================================================================

  logic [LANES-1:0]     rid_stage_mask;
  logic [3*LANES-1:0]   rid_stage_prefix;
  logic [32*LANES-1:0]  rid_stage_lanes;

  pfr_rid_gen #(
    .LANES (LANES)
  ) u_rid_gen (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sel_valid     (sel_valid),
    .sel_mask      (sel_mask),
    .sel_prefix    (sel_prefix),
    .sel_total     (sel_total),
    .sel_last      (sel_last),
    .sel_parity    (sel_parity),
    .sel_block     (sel_block),
    .bank_rid_base (bank_rid_base),
    .rid_valid     (rid_stage_valid),
    .rid_mask      (rid_stage_mask),
    .rid_prefix    (rid_stage_prefix),
    .rid_total     (rid_stage_total),
    .rid_last      (rid_stage_last),
    .rid_parity    (rid_stage_parity),
    .rid_lanes     (rid_stage_lanes)
  );

  logic         rid_beat0_valid;
  logic [260:0] rid_beat0;
  logic         rid_beat1_valid;
  logic [260:0] rid_beat1;
  logic         rid_fifo_valid;
  logic [260:0] rid_fifo_data;

  pfr_packer #(
    .LANES (LANES)
  ) u_rid_packer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .sel_valid   (rid_stage_valid),
    .sel_mask    (rid_stage_mask),
    .sel_prefix  (rid_stage_prefix),
    .sel_total   (rid_stage_total),
    .sel_last    (rid_stage_last),
    .lane_data   (rid_stage_lanes),
    .beat0_valid (rid_beat0_valid),
    .beat0       (rid_beat0),
    .beat1_valid (rid_beat1_valid),
    .beat1       (rid_beat1)
  );

  pfr_out_fifo #(
    .WIDTH (261),
    .DEPTH (8)
  ) u_rid_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr0_valid (rid_beat0_valid),
    .wr0_data  (rid_beat0),
    .wr1_valid (rid_beat1_valid),
    .wr1_data  (rid_beat1),
    .rd_valid  (rid_fifo_valid),
    .rd_data   (rid_fifo_data),
    .rd_ready  (rid_ready && core_rst_n)
  );

  assign rid_valid = rid_fifo_valid && core_rst_n;
  assign rid_last  = rid_fifo_data[260];
  assign rid_count = rid_fifo_data[259:256];
  assign rid_data  = rid_fifo_data[255:0];

  // ==========================================================================
  // Group result
  // ==========================================================================

  pfr_group_result u_group_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hreset_core_n (hreset_core_n),
    .rid_valid     (rid_stage_valid),
    .rid_last      (rid_stage_last),
    .rid_total     (rid_stage_total),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_reset    (core_reset_sync),
    .result        (group_result)
  );

  // ==========================================================================
  // Bitmap store
  // ==========================================================================

  logic bmp_buffer_valid;

  pfr_bitmap_store #(
    .LANES (LANES)
  ) u_bitmap (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sel_valid  (sel_valid),
    .sel_mask   (sel_mask),
    .sel_last   (sel_last),
    .sel_parity (sel_parity),
    .sel_block  (sel_block),
    .busy       (bitmap_busy),
    .bmp_data   (bmp_data),
    .bmp_last   (bmp_last),
    .bmp_valid  (bmp_buffer_valid),
    .bmp_ready  (bmp_ready && core_rst_n)
  );

  assign bmp_valid = bmp_buffer_valid && core_rst_n;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched in the layout flow, which also drives scan_out
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in[8], slice_scan[4], ahb_hburst, ahb_hprot, pred_last[3:1], pred_parity[3:1]};

endmodule
