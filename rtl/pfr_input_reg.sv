// ----------------------------------------------------------------------------
// pfr_input_reg.sv : two-entry input skid buffer
// ----------------------------------------------------------------------------

module pfr_input_reg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_dict,
  input  logic         in_last,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_dict,
  output logic         head_last,
  input  logic         head_take,
  output logic [1:0]   held_beats,
  input  logic         beat_wanted
);

  localparam int ENTRY_BITS = 258;

  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic                  first_valid;
  logic                  second_valid;
  logic [ENTRY_BITS-1:0] incoming;
  logic                  push;
  logic                  pop;
  logic                  first_after;
  logic                  second_after;
  logic                  push_first;
  logic                  push_second;
  logic                  move_second;
  logic                  first_clk;
  logic                  second_clk;

  assign incoming = {in_last, in_dict, in_data};
  assign push     = in_valid & in_ready;
  assign pop      = head_take & first_valid;

  assign head_valid = first_valid;
  assign head_data  = first_entry[255:0];
  assign head_dict  = first_entry[256];
  assign head_last  = first_entry[257];

  // Code beats held this cycle, counting the one arriving
  assign held_beats = 2'(first_valid & !first_entry[256])
                    + 2'(second_valid & !second_entry[256])
                    + 2'(push & !in_dict);

  // Occupancy after pop, then push placement
  assign first_after  = pop ? second_valid : first_valid;
  assign second_after = pop ? 1'b0 : second_valid;
  assign push_first   = push & !first_after;
  assign push_second  = push & first_after;
  assign move_second  = pop & second_valid;

  // Entry storage
  pfr_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (push_first | move_second | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  pfr_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (push_second | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_entry <= move_second ? second_entry : incoming;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= incoming;
  end

  // Valid bits and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      first_valid  <= first_after | push;
      second_valid <= second_after | push_second;
      in_ready     <= beat_wanted & !(first_after & (second_after | push));
    end
  end

endmodule
