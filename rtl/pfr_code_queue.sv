// ----------------------------------------------------------------------------
// pfr_code_queue.sv : row blocks waiting for their selection
// ----------------------------------------------------------------------------

module pfr_code_queue #(
  parameter int LANES = pfr_pkg::LANES,
  parameter int DEPTH = pfr_pkg::QUEUE_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                block_issue,
  output logic                room,

  input  logic                push,
  input  logic [32*LANES-1:0] push_data,
  input  logic                pop,
  output logic [32*LANES-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [32*LANES-1:0]   entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   outstanding;

  // Blocks are counted from their issue at the cursor, so the queue with the
  // blocks still in the unpacker can never exceed its depth.
  assign room = (outstanding != COUNT_BITS'(DEPTH));

  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        head_data = entry[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                entry_clk;
    logic [32*LANES-1:0] stored;

    pfr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == POINTER_BITS'(index))) | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // ---------------------------------------------------------------------------
  // Pointers and block count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      outstanding   <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      outstanding <= outstanding + COUNT_BITS'(block_issue) - COUNT_BITS'(pop);
    end
  end

endmodule
