// ----------------------------------------------------------------------------
// pfr_out_fifo.sv : output beat FIFO, two writes and one read
// ----------------------------------------------------------------------------

module pfr_out_fifo #(
  parameter int WIDTH = 261,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             wr0_valid,
  input  logic [WIDTH-1:0] wr0_data,
  input  logic             wr1_valid,
  input  logic [WIDTH-1:0] wr1_data,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  // Entries are written in place and read through a one-hot pointer, so the
  // read handshake reaches only the pointers and never a clock gate. A
  // gate's clock pin sits ahead of its registers, and its enable would leave
  // the late-arriving ready too little time. Writes beyond the free entries
  // are not guarded, as the top holds credits.
  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   write0_select;
  logic [DEPTH-1:0]   write1_select;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER:0]   count;
  logic               pop;

  assign pop      = rd_ready & rd_valid;
  assign rd_valid = (count != '0);

  // ---------------------------------------------------------------------------
  // Write positions
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      write0_select[index] = wr0_valid & (write_pointer == POINTER'(index));
      write1_select[index] = wr1_valid & (write_pointer + 1'b1 == POINTER'(index));
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    pfr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write0_select[index] | write1_select[index] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write1_select[index]) begin
        stored <= wr1_data;
      end else begin
        stored <= wr0_data;
      end
    end

    assign entry[index] = stored;
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  always_comb begin
    rd_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      rd_data = rd_data | ({WIDTH{read_select[index]}} & entry[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select   <= DEPTH'(1);
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end

      if (wr1_valid) begin
        write_pointer <= write_pointer + 2'd2;
      end else if (wr0_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end

      count <= count + (POINTER+1)'(wr0_valid) + (POINTER+1)'(wr1_valid) - (POINTER+1)'(pop);
    end
  end

endmodule
