// ----------------------------------------------------------------------------
// pfr_issue.sv : row block issue, output credits and selection register
// ----------------------------------------------------------------------------

module pfr_issue #(
  parameter int LANES      = 8,
  parameter int FIFO_DEPTH = 8,
  parameter int BLOCK_BITS = $clog2((65536 + LANES - 1) / LANES)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            head_valid,
  input  logic [3:0][LANES-1:0] head_pred,
  input  logic                  head_last,
  input  logic                  head_parity,
  output logic                  pop,

  input  logic [1:0]            bank_or,
  input  logic [1:0][3:0]       bank_col_en,
  input  logic [1:0][15:0]      bank_rows_m1,

  input  logic [1:0]            bitmap_busy,
  input  logic [4:0]            out_pop,

  output logic                  sel_valid,
  output logic [LANES-1:0]      sel_mask,
  output logic [3*LANES-1:0]    sel_prefix,
  output logic [3:0]            sel_total,
  output logic                  sel_last,
  output logic                  sel_parity,
  output logic [BLOCK_BITS-1:0] sel_block
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  logic [BLOCK_BITS-1:0]       block;
  logic [2:0]                  fill;
  logic [4:0][CREDIT_BITS-1:0] credit;

  // ==========================================================================
  // Beats produced by the block in the selection register
  // ==========================================================================

  logic [3:0] fill_sum;
  logic       half_done;
  logic       has_remainder;
  logic [1:0] beats;

  assign fill_sum      = {1'b0, fill} + sel_total;
  assign half_done     = fill_sum[3];
  assign has_remainder = (fill_sum[2:0] != 3'b000);

  always_comb begin
    if (!sel_valid) begin
      beats = 2'd0;
    end else if (sel_last) begin
      beats = (half_done && has_remainder) ? 2'd2 : 2'd1;
    end else begin
      beats = {1'b0, half_done};
    end
  end

  // ==========================================================================
  // Issue condition
  // ==========================================================================

  // The credit compares run from the counters alone, in parallel with the
  // beat count, which then only selects one of them.
  logic [2:0] room;
  logic       credits_ok;

  always_comb begin
    for (int need = 0; need < 3; need++) begin
      room[need] = 1'b1;
      for (int output_index = 0; output_index < 5; output_index++) begin
        if (credit[output_index] < CREDIT_BITS'(need + 2)) begin
          room[need] = 1'b0;
        end
      end
    end
  end

  assign credits_ok = (beats == 2'd0) ? room[0] : (beats == 2'd1) ? room[1] : room[2];

  assign pop = rst_n && (&head_valid) && credits_ok && !bitmap_busy[head_parity];

  // ==========================================================================
  // Valid lanes of the block
  // ==========================================================================

  // Whether the block counter sits on a bank's final block is kept in a
  // register, updated for every way the counter can move, so that the lane
  // mask does not wait for a 13-bit compare.
  logic [1:0]            final_now;
  logic [1:0][LANES-1:0] bank_lane_valid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_lane_valid
    logic [15:0] final_block;
    logic [15:0] final_lane;
    logic        final_same;
    logic        final_next;
    logic        final_first;

    assign final_block = bank_rows_m1[bank] / 16'(LANES);
    assign final_lane  = bank_rows_m1[bank] % 16'(LANES);
    assign final_same  = (16'(block) == final_block);
    assign final_next  = (16'(block) + 16'd1 == final_block);
    assign final_first = (final_block == 16'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_now[bank] <= final_first;
      end else if (pop) begin
        final_now[bank] <= head_last ? final_first : final_next;
      end else begin
        final_now[bank] <= final_same;
      end
    end

    assign bank_lane_valid[bank][0] = 1'b1;

    for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
      assign bank_lane_valid[bank][lane] = !final_now[bank] || (final_lane >= 16'(lane));
    end
  end

  // ==========================================================================
  // Combine and prefix
  // ==========================================================================

  // Both banks are combined and the parity picks one result, which keeps the
  // parity bit off the head of the popcount path.
  logic [1:0][LANES-1:0] bank_sel;
  logic [LANES-1:0]      sel;
  logic [3*LANES-1:0]    prefix;
  logic [3:0]            total;

  for (genvar bank = 0; bank < 2; bank++) begin : g_combine
    pfr_combiner #(
      .LANES (LANES)
    ) u_combiner (
      .pred       (head_pred),
      .col_en     (bank_col_en[bank]),
      .combine_or (bank_or[bank]),
      .lane_valid (bank_lane_valid[bank]),
      .sel        (bank_sel[bank])
    );
  end

  assign sel = bank_sel[head_parity];

  pfr_prefix #(
    .LANES (LANES)
  ) u_prefix (
    .sel    (sel),
    .prefix (prefix),
    .total  (total)
  );

  // ==========================================================================
  // Selection register
  // ==========================================================================

  // The mask and flags are forced to zero when nothing issues. Prefix and
  // total are left unmasked to keep a gate off the popcount path, so they are
  // meaningful only with sel_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid  <= 1'b0;
      sel_mask   <= '0;
      sel_prefix <= '0;
      sel_total  <= '0;
      sel_last   <= 1'b0;
      sel_parity <= 1'b0;
      sel_block  <= '0;
    end else begin
      sel_valid  <= pop;
      sel_mask   <= pop ? sel : '0;
      sel_prefix <= prefix;
      sel_total  <= total;
      sel_last   <= pop && head_last;
      sel_parity <= pop && head_parity;
      sel_block  <= block;
    end
  end

  // ==========================================================================
  // Block counter, fill copy and credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= '0;
    end else if (pop) begin
      block <= head_last ? '0 : block + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'b000;
    end else if (sel_valid) begin
      fill <= sel_last ? 3'b000 : fill_sum[2:0];
    end
  end

  // Each counter starts at the FIFO depth, falls by the beats an issue makes
  // and rises at every pop seen at the port.
  for (genvar output_index = 0; output_index < 5; output_index++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[output_index] <= CREDIT_BITS'(FIFO_DEPTH);
      end else begin
        credit[output_index] <= credit[output_index] - CREDIT_BITS'(beats) + CREDIT_BITS'(out_pop[output_index]);
      end
    end
  end

endmodule
