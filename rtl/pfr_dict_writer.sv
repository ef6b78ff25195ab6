// ----------------------------------------------------------------------------
// pfr_dict_writer.sv : dictionary beat buffer and word writes
// ----------------------------------------------------------------------------

module pfr_dict_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [255:0] load_data,
  input  logic         load_bank,
  input  logic [2:0]   load_beat,
  input  logic [1:0]   bank_busy,
  output logic         ready,
  output logic         empty,

  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [63:0]  write_data
);

  logic [255:0] buffer;
  logic         buffer_bank;
  logic [2:0]   buffer_beat;
  logic         busy;
  logic [1:0]   word;
  logic         last_word;
  logic         buffer_clk;

  // Writes to a bank wait while a block of its previous group can still read it.
  assign write_enable  = busy & !bank_busy[buffer_bank];
  assign last_word     = write_enable & (word == 2'd3);
  assign write_address = {buffer_bank, buffer_beat, word};
  assign write_data    = buffer[64*word +: 64];
  assign ready         = !busy | last_word;
  assign empty         = !busy;

  pfr_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    ((load & ready) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer      <= load_data;
    buffer_bank <= load_bank;
    buffer_beat <= load_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= 2'd0;
    end else begin
      if (load & ready) begin
        busy <= 1'b1;
        word <= 2'd0;
      end else if (write_enable) begin
        busy <= !last_word;
        word <= word + 2'd1;
      end
    end
  end

endmodule
