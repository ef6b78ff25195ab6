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

  // Entry 0 is the head and drives the port, and the others shift down on a
  // read. Writes beyond the last entry are dropped, as the top holds credits.
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] write0_hit;
  logic [DEPTH-1:0] write1_hit;
  logic             pop;

  assign pop      = rd_ready & occupied[0];
  assign rd_valid = occupied[0];
  assign rd_data  = entry[0];

  // ---------------------------------------------------------------------------
  // Write positions
  // ---------------------------------------------------------------------------
  always_comb begin
    kept = pop ? (occupied >> 1) : occupied;
    for (int index = 0; index < DEPTH; index++) begin
      if (index == 0) begin
        write0_hit[index] = wr0_valid & !kept[0];
        write1_hit[index] = 1'b0;
      end else begin
        write0_hit[index] = wr0_valid & kept[index-1] & !kept[index];
        write1_hit[index] = wr1_valid & write0_hit[index-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] shifted;
    logic [WIDTH-1:0] stored;

    if (index == DEPTH - 1) begin : g_tail
      assign shifted = '0;
    end else begin : g_body
      assign shifted = entry[index+1];
    end

    pfr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pop | write0_hit[index] | write1_hit[index] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write0_hit[index]) begin
        stored <= wr0_data;
      end else if (write1_hit[index]) begin
        stored <= wr1_data;
      end else begin
        stored <= shifted;
      end
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= kept | write0_hit | write1_hit;
    end
  end

endmodule
