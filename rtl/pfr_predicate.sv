// ----------------------------------------------------------------------------
// pfr_predicate.sv : compare stage and predicate register
// ----------------------------------------------------------------------------

module pfr_predicate #(
  parameter int LANES = pfr_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // unpacker stage 2
  input  logic                lane_valid,
  input  logic [32*LANES-1:0] lane_codes,
  input  logic                lane_parity,
  input  logic                lane_last,
  input  logic [LANES-1:0]    lane_mask,

  // settings of the block's bank
  input  logic [31:0]         bound_low,
  input  logic [31:0]         bound_high,
  input  logic [31:0]         equal0,
  input  logic [31:0]         equal1,
  input  logic                range_enable,
  input  logic                equal0_enable,
  input  logic                equal1_enable,
  input  logic                dict_enable,
  input  logic                invert,

  // dictionary bitmap
  output logic [6*LANES-1:0]  bit_select,
  input  logic [LANES-1:0]    dict_bits,

  output logic                compare_valid,
  output logic                compare_parity,

  output logic                pred_valid,
  output logic [LANES-1:0]    pred_bits,
  output logic                pred_last,
  output logic                pred_parity
);

  logic [LANES-1:0] match;
  logic [LANES-1:0] dict_range;
  logic [LANES-1:0] compare_match;
  logic [LANES-1:0] compare_range;
  logic [LANES-1:0] compare_mask;
  logic             compare_last;
  logic             compare_dict_enable;
  logic             compare_invert;
  logic [LANES-1:0] dict_ok;
  logic [LANES-1:0] predicate;
  logic             compare_clk;
  logic             pred_clk;

  // ---------------------------------------------------------------------------
  // Cycle 4: compare
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pfr_compare u_compare (
      .code          (lane_codes[32*lane +: 32]),
      .bound_low     (bound_low),
      .bound_high    (bound_high),
      .equal0        (equal0),
      .equal1        (equal1),
      .range_enable  (range_enable),
      .equal0_enable (equal0_enable),
      .equal1_enable (equal1_enable),
      .match         (match[lane]),
      .dict_range    (dict_range[lane])
    );
  end

  pfr_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (lane_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_match       <= match;
    compare_range       <= dict_range;
    compare_mask        <= lane_mask;
    compare_last        <= lane_last;
    compare_parity      <= lane_parity;
    compare_dict_enable <= dict_enable;
    compare_invert      <= invert;
    for (int lane = 0; lane < LANES; lane++) begin
      bit_select[6*lane +: 6] <= lane_codes[32*lane +: 6];
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 5: dictionary bit and predicate
  // ---------------------------------------------------------------------------
  assign dict_ok   = ~{LANES{compare_dict_enable}} | (compare_range & dict_bits);
  assign predicate = compare_mask & ((compare_match & dict_ok) ^ {LANES{compare_invert}});

  pfr_clock_gate u_pred_gate (
    .clk       (clk),
    .enable    (compare_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    pred_bits   <= predicate;
    pred_last   <= compare_last;
    pred_parity <= compare_parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      pred_valid    <= 1'b0;
    end else begin
      compare_valid <= lane_valid;
      pred_valid    <= compare_valid;
    end
  end

endmodule
