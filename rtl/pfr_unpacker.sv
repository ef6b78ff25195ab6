// ----------------------------------------------------------------------------
// pfr_unpacker.sv : funnel shift and lane extract, two stages
// ----------------------------------------------------------------------------

module pfr_unpacker #(
  parameter int LANES = pfr_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  block_issue,
  input  logic [255:0]          window_low,
  input  logic [255:0]          window_high,
  input  logic [7:0]            bit_offset,
  input  logic [4:0]            width_m1,
  input  logic                  block_parity,
  input  logic                  block_last,
  input  logic [LANES-1:0]      block_lanes,

  output logic                  shift_valid,
  output logic                  shift_parity,

  output logic                  lane_valid,
  output logic [32*LANES-1:0]   lane_codes,
  output logic                  lane_parity,
  output logic                  lane_last,
  output logic [LANES-1:0]      lane_mask
);

  logic [511:0]          window;
  logic [255:0]          shifted;
  logic [255:0]          shift_data;
  logic [4:0]            shift_width_m1;
  logic                  shift_last;
  logic [LANES-1:0]      shift_lanes;
  logic [32*LANES-1:0]   extracted;
  logic                  shift_clk;
  logic                  lane_clk;

  // ---------------------------------------------------------------------------
  // Stage 1: funnel shift
  // ---------------------------------------------------------------------------
  assign window  = {window_high, window_low};
  assign shifted = window[{1'b0, bit_offset} +: 256];

  pfr_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (block_issue | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_data     <= shifted;
    shift_width_m1 <= width_m1;
    shift_parity   <= block_parity;
    shift_last     <= block_last;
    shift_lanes    <= block_lanes;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: width mask and lane extract
  // ---------------------------------------------------------------------------
  always_comb begin
    extracted = '0;
    for (int width = 1; width <= 32; width++) begin
      if (int'(shift_width_m1) == width - 1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int bit_index = 0; bit_index < width; bit_index++) begin
            extracted[32*lane + bit_index] = shift_data[lane*width + bit_index];
          end
        end
      end
    end
  end

  pfr_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (shift_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_codes  <= extracted;
    lane_parity <= shift_parity;
    lane_last   <= shift_last;
    lane_mask   <= shift_lanes;
  end

  // ---------------------------------------------------------------------------
  // Stage valid bits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      lane_valid  <= 1'b0;
    end else begin
      shift_valid <= block_issue;
      lane_valid  <= shift_valid;
    end
  end

endmodule
