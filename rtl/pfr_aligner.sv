// ----------------------------------------------------------------------------
// pfr_aligner.sv : predicate entry FIFO for one slice
// ----------------------------------------------------------------------------

module pfr_aligner #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head entry is a register of its own, so that the issue logic starts
  // from a flop instead of a read multiplexer. The store holds the rest.
  localparam int STORE    = DEPTH - 1;
  localparam int PTR_BITS = $clog2(STORE);

  // Pointers carry a lap bit, so that empty is a compare of registers and
  // pop only steers the pointer muxes.
  logic [PTR_BITS-1:0]         write_ptr;
  logic [PTR_BITS-1:0]         read_ptr;
  logic                        write_lap;
  logic                        read_lap;
  logic [STORE-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]            store_head;
  logic                        store_valid;
  logic                        head_free;
  logic                        head_load;
  logic                        store_write;
  logic                        store_read;

  assign store_valid = (write_ptr != read_ptr) || (write_lap != read_lap);
  assign head_free   = !head_valid || pop;
  assign head_load   = head_free && (store_valid || push);
  assign store_read  = head_free && store_valid;
  assign store_write = push && !(head_free && !store_valid);

  // ==========================================================================
  // Store
  // ==========================================================================

  for (genvar index = 0; index < STORE; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pfr_clock_gate u_gate (
      .clk       (clk),
      .enable    ((store_write && (write_ptr == PTR_BITS'(index))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  always_comb begin
    store_head = '0;
    for (int index = 0; index < STORE; index++) begin
      if (read_ptr == PTR_BITS'(index)) begin
        store_head = entry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      write_lap <= 1'b0;
    end else if (store_write) begin
      if (write_ptr == PTR_BITS'(STORE - 1)) begin
        write_ptr <= '0;
        write_lap <= !write_lap;
      end else begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_lap <= 1'b0;
    end else if (store_read) begin
      if (read_ptr == PTR_BITS'(STORE - 1)) begin
        read_ptr <= '0;
        read_lap <= !read_lap;
      end else begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  logic head_clk;

  pfr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_valid ? store_head : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= store_valid || push;
    end
  end

endmodule
