// ----------------------------------------------------------------------------
// pfr_rid_gen.sv : row IDs of an issued row block
// ----------------------------------------------------------------------------

module pfr_rid_gen #(
  parameter int LANES      = 8,
  parameter int BLOCK_BITS = $clog2((65536 + LANES - 1) / LANES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  sel_valid,
  input  logic [LANES-1:0]      sel_mask,
  input  logic [3*LANES-1:0]    sel_prefix,
  input  logic [3:0]            sel_total,
  input  logic                  sel_last,
  input  logic                  sel_parity,
  input  logic [BLOCK_BITS-1:0] sel_block,
  input  logic [1:0][31:0]      bank_rid_base,

  output logic                  rid_valid,
  output logic [LANES-1:0]      rid_mask,
  output logic [3*LANES-1:0]    rid_prefix,
  output logic [3:0]            rid_total,
  output logic                  rid_last,
  output logic                  rid_parity,
  output logic [32*LANES-1:0]   rid_lanes
);

  // ==========================================================================
  // Row ID of lane 0
  // ==========================================================================

  logic [31:0] first_row;
  logic [31:0] block_base;
  logic [28:0] block_base_next;

  assign first_row       = 32'(sel_block) * 32'(LANES);
  assign block_base      = bank_rid_base[sel_parity] + first_row;
  assign block_base_next = block_base[31:3] + 29'd1;

  // ==========================================================================
  // Lane IDs
  // ==========================================================================

  // The lane offset is below 8, so it carries at most once into bit 3 and a
  // single shared incrementer serves every lane.
  logic [32*LANES-1:0] lane_ids;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] low_sum;

    assign low_sum = {1'b0, block_base[2:0]} + 4'(lane);
    assign lane_ids[32*lane +: 32] = {low_sum[3] ? block_base_next : block_base[31:3], low_sum[2:0]};
  end

  // ==========================================================================
  // Row-ID stage register
  // ==========================================================================

  logic lanes_clk;

  pfr_clock_gate u_gate (
    .clk       (clk),
    .enable    (sel_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    rid_lanes <= lane_ids;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rid_valid  <= 1'b0;
      rid_mask   <= '0;
      rid_prefix <= '0;
      rid_total  <= '0;
      rid_last   <= 1'b0;
      rid_parity <= 1'b0;
    end else begin
      rid_valid  <= sel_valid;
      rid_mask   <= sel_mask;
      rid_prefix <= sel_prefix;
      rid_total  <= sel_total;
      rid_last   <= sel_last;
      rid_parity <= sel_parity;
    end
  end

endmodule
