// ----------------------------------------------------------------------------
// pfr_dict_bitmap.sv : per-lane dictionary macros and bit select
// ----------------------------------------------------------------------------

module pfr_dict_bitmap #(
  parameter int LANES = pfr_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // read from unpacker stage 2
  input  logic                read_valid,
  input  logic                read_bank,
  input  logic                dict_enable,
  input  logic [LANES-1:0]    read_lanes,
  input  logic [5*LANES-1:0]  read_words,

  // bit select one cycle later
  input  logic [6*LANES-1:0]  bit_select,
  output logic [LANES-1:0]    dict_bits,

  // writer, same word to every macro
  input  logic                write_enable,
  input  logic [5:0]          write_address,
  input  logic [63:0]         write_data
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] read_data;

    pfr_dict_ram u_ram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_enable   (read_valid & read_lanes[lane] & dict_enable),
      .read_address  ({read_bank, read_words[5*lane +: 5]}),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );

    assign dict_bits[lane] = read_data[bit_select[6*lane +: 6]];
  end

endmodule
