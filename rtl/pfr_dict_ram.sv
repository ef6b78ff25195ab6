// ----------------------------------------------------------------------------
// pfr_dict_ram.sv : dictionary register file with gated clocks
// ----------------------------------------------------------------------------

module pfr_dict_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  pfr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  pfr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
