// ----------------------------------------------------------------------------
// pfr_group_eco.sv : cells that the ECO adds to the 1.0 top
// ----------------------------------------------------------------------------

// The ports are nets of the routed 1.0 top. Register outputs come from the
// scan flops' inverted outputs, and the read data from the nets ahead of the
// output buffers.
module pfr_group_eco (
  input  logic        clk,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_mode,

  input  logic        core_sync_qn,
  input  logic        core_bypass_n,
  input  logic        hreset_sync_qn,
  input  logic        hreset_bypass_n,
  input  logic        core_reset,

  input  logic        rid_valid_qn,
  input  logic        rid_last_qn,
  input  logic [3:0]  rid_total_qn,

  input  logic        data_valid_qn,
  input  logic        data_write_qn,
  input  logic [9:0]  data_addr_qn,
  input  logic [31:0] read_in,
  output logic [16:0] read_out_low,
  output logic [8:0]  read_out_high
);

  // ==========================================================================
  // Core resets, as the 1.0 synchronizers give them
  // ==========================================================================

  logic core_rst_n;
  logic hreset_core_n;

  assign core_rst_n    = core_bypass_n & (!core_sync_qn | scan_mode);
  assign hreset_core_n = hreset_bypass_n & (!hreset_sync_qn | scan_mode);

  // ==========================================================================
  // Group result
  // ==========================================================================

  logic [25:0] result;

  pfr_group_result u_group_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hreset_core_n (hreset_core_n),
    .rid_valid     (!rid_valid_qn),
    .rid_last      (!rid_last_qn),
    .rid_total     (~rid_total_qn),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_reset    (core_reset),
    .result        (result)
  );

  // ==========================================================================
  // Read data after the 1.0 read mux
  // ==========================================================================

  // The 1.0 mux reads 0 at word 0x007 and ID bits 1:0 as 01
  logic        read_cycle;
  logic        read_id;
  logic        read_result;
  logic [31:0] result_word;
  logic [31:0] read_out;

  assign read_cycle  = !data_valid_qn && data_write_qn;
  assign read_id     = read_cycle && (data_addr_qn == 10'h3ff);
  assign read_result = read_cycle && (data_addr_qn == 10'h3f8) && !core_reset;
  assign result_word = {result[25:17], 6'd0, result[16:0]};

  assign read_out = (read_in & ~{31'd0, read_id}) | {30'd0, read_id, 1'b0} |
                    (read_result ? result_word : 32'd0);

  // Bits 22:17 read the same as in 1.0, so they keep their 1.0 nets
  assign read_out_low  = read_out[16:0];
  assign read_out_high = read_out[31:23];

endmodule
