// ----------------------------------------------------------------------------
// pfr_slice.sv : column slice, unpack, predicate and pack
// ----------------------------------------------------------------------------

module pfr_slice
  import pfr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  input  logic [255:0]         in_data,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 in_dict,
  input  logic                 in_last,

  output logic [255:0]         out_data,
  output logic [3:0]           out_count,
  output logic                 out_last,
  output logic                 out_valid,
  input  logic                 out_ready,

  input  logic                 cfg_load,
  input  logic                 cfg_bank,
  input  logic [CFG_BITS-1:0]  cfg_data,
  input  logic [1:0]           cfg_loaded,

  output logic                 pred_valid,
  output logic [LANES-1:0]     pred_bits,
  output logic                 pred_last,
  output logic                 pred_parity,

  input  logic                 sel_valid,
  input  logic [LANES-1:0]     sel_mask,
  input  logic [3*LANES-1:0]   sel_prefix,
  input  logic [3:0]           sel_total,
  input  logic                 sel_last,

  output logic                 last_mismatch
);

  // ---------------------------------------------------------------------------
  // Internal signals
  // ---------------------------------------------------------------------------
  logic                head_valid;
  logic [255:0]        head_data;
  logic                head_dict;
  logic                head_last;
  logic                head_take;
  logic [1:0]          held_beats;
  logic                beat_wanted;

  logic                group_parity;
  logic                group_ready;
  logic                group_start;
  logic                group_active;
  logic [4:0]          width_m1;
  logic [12:0]         block_limit;
  logic [2:0]          last_rows_m1;
  logic [12:0]         last_beat;
  logic [8:0]          last_block_bits;

  logic                writer_ready;
  logic                writer_empty;
  logic                dict_load;
  logic                dict_bank;
  logic [2:0]          dict_beat;
  logic [1:0]          bank_busy;
  logic                dict_write_enable;
  logic [5:0]          dict_write_address;
  logic [63:0]         dict_write_data;

  logic                queue_room;
  logic                block_issue;
  logic [255:0]        window_low;
  logic [255:0]        window_high;
  logic [7:0]          bit_offset;
  logic                block_last;
  logic [LANES-1:0]    block_lanes;

  logic                shift_valid;
  logic                shift_parity;
  logic                lane_valid;
  logic [32*LANES-1:0] lane_codes;
  logic                lane_parity;
  logic                lane_last;
  logic [LANES-1:0]    lane_mask;

  logic [31:0]         bound_low;
  logic [31:0]         bound_high;
  logic [31:0]         equal0;
  logic [31:0]         equal1;
  logic                range_enable;
  logic                equal0_enable;
  logic                equal1_enable;
  logic                dict_enable;
  logic                invert;

  logic [5*LANES-1:0]  dict_words;
  logic [6*LANES-1:0]  bit_select;
  logic [LANES-1:0]    dict_bits;
  logic                compare_valid;
  logic                compare_parity;

  logic                select_valid;
  logic [LANES-1:0]    select_mask;
  logic [3*LANES-1:0]  select_prefix;
  logic [3:0]          select_total;
  logic                select_last;
  logic                select_clk;
  logic [32*LANES-1:0] queue_head;

  logic                beat0_valid;
  logic [260:0]        beat0;
  logic                beat1_valid;
  logic [260:0]        beat1;
  logic [260:0]        fifo_head;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input register and cursor
  // ---------------------------------------------------------------------------
  pfr_input_reg u_input_reg (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_dict     (in_dict),
    .in_last     (in_last),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_dict   (head_dict),
    .head_last   (head_last),
    .head_take   (head_take),
    .held_beats  (held_beats),
    .beat_wanted (beat_wanted)
  );

  pfr_cursor #(
    .LANES (LANES)
  ) u_cursor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_dict       (head_dict),
    .head_last       (head_last),
    .head_take       (head_take),
    .held_beats      (held_beats),
    .beat_wanted     (beat_wanted),
    .group_parity    (group_parity),
    .group_ready     (group_ready),
    .width_m1        (width_m1),
    .block_limit     (block_limit),
    .last_rows_m1    (last_rows_m1),
    .last_beat       (last_beat),
    .last_block_bits (last_block_bits),
    .group_start     (group_start),
    .group_active    (group_active),
    .writer_ready    (writer_ready),
    .writer_empty    (writer_empty),
    .dict_load       (dict_load),
    .dict_bank       (dict_bank),
    .dict_beat       (dict_beat),
    .queue_room      (queue_room),
    .block_issue     (block_issue),
    .window_low      (window_low),
    .window_high     (window_high),
    .bit_offset      (bit_offset),
    .block_last      (block_last),
    .block_lanes     (block_lanes),
    .last_mismatch   (last_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Configuration banks
  // ---------------------------------------------------------------------------
  pfr_slice_config u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_load        (cfg_load),
    .cfg_bank        (cfg_bank),
    .cfg_data        (cfg_data),
    .cfg_loaded      (cfg_loaded),
    .cursor_parity   (group_parity),
    .group_start     (group_start),
    .group_ready     (group_ready),
    .width_m1        (width_m1),
    .block_limit     (block_limit),
    .last_rows_m1    (last_rows_m1),
    .last_beat       (last_beat),
    .last_block_bits (last_block_bits),
    .compare_load    (shift_valid),
    .compare_parity  (shift_parity),
    .bound_low       (bound_low),
    .bound_high      (bound_high),
    .equal0          (equal0),
    .equal1          (equal1),
    .range_enable    (range_enable),
    .equal0_enable   (equal0_enable),
    .equal1_enable   (equal1_enable),
    .dict_enable     (dict_enable),
    .invert          (invert)
  );

  // ---------------------------------------------------------------------------
  // Unpacker
  // ---------------------------------------------------------------------------
  pfr_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .block_issue  (block_issue),
    .window_low   (window_low),
    .window_high  (window_high),
    .bit_offset   (bit_offset),
    .width_m1     (width_m1),
    .block_parity (group_parity),
    .block_last   (block_last),
    .block_lanes  (block_lanes),
    .shift_valid  (shift_valid),
    .shift_parity (shift_parity),
    .lane_valid   (lane_valid),
    .lane_codes   (lane_codes),
    .lane_parity  (lane_parity),
    .lane_last    (lane_last),
    .lane_mask    (lane_mask)
  );

  // ---------------------------------------------------------------------------
  // Predicate
  // ---------------------------------------------------------------------------
  pfr_predicate #(
    .LANES (LANES)
  ) u_predicate (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_codes     (lane_codes),
    .lane_parity    (lane_parity),
    .lane_last      (lane_last),
    .lane_mask      (lane_mask),
    .bound_low      (bound_low),
    .bound_high     (bound_high),
    .equal0         (equal0),
    .equal1         (equal1),
    .range_enable   (range_enable),
    .equal0_enable  (equal0_enable),
    .equal1_enable  (equal1_enable),
    .dict_enable    (dict_enable),
    .invert         (invert),
    .bit_select     (bit_select),
    .dict_bits      (dict_bits),
    .compare_valid  (compare_valid),
    .compare_parity (compare_parity),
    .pred_valid     (pred_valid),
    .pred_bits      (pred_bits),
    .pred_last      (pred_last),
    .pred_parity    (pred_parity)
  );

  // Read word is code[10:6], straight from the stage 2 register
  for (genvar lane = 0; lane < LANES; lane++) begin : g_dict_word
    assign dict_words[5*lane +: 5] = lane_codes[32*lane + 6 +: 5];
  end

  pfr_dict_bitmap #(
    .LANES (LANES)
  ) u_dict_bitmap (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_valid    (lane_valid),
    .read_bank     (lane_parity),
    .dict_enable   (dict_enable),
    .read_lanes    (lane_mask),
    .read_words    (dict_words),
    .bit_select    (bit_select),
    .dict_bits     (dict_bits),
    .write_enable  (dict_write_enable),
    .write_address (dict_write_address),
    .write_data    (dict_write_data)
  );

  // ---------------------------------------------------------------------------
  // Dictionary writer
  // ---------------------------------------------------------------------------
  // A bank is busy while a block of its group is between cursor and compare.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_busy
    assign bank_busy[bank] = (group_active   & (group_parity   == 1'(bank)))
                           | (shift_valid    & (shift_parity   == 1'(bank)))
                           | (lane_valid     & (lane_parity    == 1'(bank)))
                           | (compare_valid  & (compare_parity == 1'(bank)));
  end

  pfr_dict_writer u_dict_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (dict_load),
    .load_data     (head_data),
    .load_bank     (dict_bank),
    .load_beat     (dict_beat),
    .bank_busy     (bank_busy),
    .ready         (writer_ready),
    .empty         (writer_empty),
    .write_enable  (dict_write_enable),
    .write_address (dict_write_address),
    .write_data    (dict_write_data)
  );

  // ---------------------------------------------------------------------------
  // Code queue
  // ---------------------------------------------------------------------------
  pfr_code_queue #(
    .LANES (LANES),
    .DEPTH (QUEUE_DEPTH)
  ) u_code_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .block_issue (block_issue),
    .room        (queue_room),
    .push        (lane_valid),
    .push_data   (lane_codes),
    .pop         (select_valid),
    .head_data   (queue_head)
  );

  // ---------------------------------------------------------------------------
  // Selection register
  // ---------------------------------------------------------------------------
  pfr_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (sel_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_mask   <= sel_mask;
    select_prefix <= sel_prefix;
    select_total  <= sel_total;
    select_last   <= sel_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= sel_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Packer and output FIFO
  // ---------------------------------------------------------------------------
  pfr_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sel_valid   (select_valid),
    .sel_mask    (select_mask),
    .sel_prefix  (select_prefix),
    .sel_total   (select_total),
    .sel_last    (select_last),
    .lane_data   (queue_head),
    .beat0_valid (beat0_valid),
    .beat0       (beat0),
    .beat1_valid (beat1_valid),
    .beat1       (beat1)
  );

  pfr_out_fifo #(
    .WIDTH (OUT_BEAT_BITS),
    .DEPTH (OUT_FIFO_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr0_valid (beat0_valid),
    .wr0_data  (beat0),
    .wr1_valid (beat1_valid),
    .wr1_data  (beat1),
    .rd_valid  (out_valid),
    .rd_data   (fifo_head),
    .rd_ready  (out_ready)
  );

  assign out_data  = fifo_head[255:0];
  assign out_count = fifo_head[259:256];
  assign out_last  = fifo_head[260];

endmodule
