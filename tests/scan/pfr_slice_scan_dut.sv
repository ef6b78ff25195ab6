// ----------------------------------------------------------------------------
// pfr_slice_scan_dut.sv : slice netlist with functional inputs tied off
// ----------------------------------------------------------------------------

module scan_dut (
  input  logic       clk,
  input  logic       hclk,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  pfr_slice u_slice (
    .clk           (clk),
    .rst_n         (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .in_data       ('0),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_dict       (1'b0),
    .in_last       (1'b0),
    .out_data      (),
    .out_count     (),
    .out_last      (),
    .out_valid     (),
    .out_ready     (1'b0),
    .cfg_load      (1'b0),
    .cfg_bank      (1'b0),
    .cfg_data      ('0),
    .cfg_loaded    (2'b00),
    .pred_valid    (),
    .pred_bits     (),
    .pred_last     (),
    .pred_parity   (),
    .sel_valid     (1'b0),
    .sel_mask      ('0),
    .sel_prefix    ('0),
    .sel_total     ('0),
    .sel_last      (1'b0),
    .last_mismatch ()
  );

  assign scan_out[8] = 1'b0;

endmodule
