// ----------------------------------------------------------------------------
// pfr_packer.sv : output slot packer with one-cycle fill update
// ----------------------------------------------------------------------------

module pfr_packer #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                sel_valid,
  input  logic [LANES-1:0]    sel_mask,
  input  logic [3*LANES-1:0]  sel_prefix,
  input  logic [3:0]          sel_total,
  input  logic                sel_last,
  input  logic [32*LANES-1:0] lane_data,
  output logic                beat0_valid,
  output logic [260:0]        beat0,
  output logic                beat1_valid,
  output logic [260:0]        beat1
);

  localparam int SLOTS = 16;

  logic [31:0]      slot [SLOTS];
  logic [3:0]       fill;
  logic [3:0]       distance [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [31:0]      slot_data [SLOTS];
  logic [4:0]       fill_sum;
  logic [2:0]       remainder;
  logic             half_done;
  logic             first_emit;
  logic             second_emit;
  logic             first_half_d;
  logic [3:0]       first_count_d;
  logic             first_last_d;
  logic             first_half;
  logic [3:0]       first_count;
  logic             first_last;
  logic             second_half;
  logic [3:0]       second_count;

  // ---------------------------------------------------------------------------
  // Crossbar and slot write
  // ---------------------------------------------------------------------------
  // The selected lanes have the prefixes 0 to total-1, so a slot is written
  // when its distance from the fill is below the total. This keeps the adder
  // of lane i to slot (fill + prefix_i) off the clock gate enables.
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      distance[index]   = 4'(index) - fill;
      slot_write[index] = sel_valid & (distance[index] < sel_total);
      slot_data[index]  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sel_mask[lane] & (sel_prefix[3*lane +: 3] == distance[index][2:0])) begin
          slot_data[index] = slot_data[index] | lane_data[32*lane +: 32];
        end
      end
    end
  end

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic        slot_clk;
    logic [31:0] stored;

    pfr_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[index] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= slot_data[index];
    end

    assign slot[index] = stored;
  end

  // ---------------------------------------------------------------------------
  // Fill pointer and emission
  // ---------------------------------------------------------------------------
  // A half of eight slots is complete when the fill reaches its end. At the
  // group end the fill moves up to the next half start.
  assign fill_sum   = {1'b0, fill} + {1'b0, sel_total};
  assign remainder  = fill_sum[2:0];
  assign half_done  = fill[3] ? fill_sum[4] : (fill_sum[4] | fill_sum[3]);

  assign first_emit  = sel_valid & (half_done | sel_last);
  assign second_emit = sel_valid & half_done & sel_last & (remainder != 3'd0);

  assign first_half_d  = half_done ? fill[3] : fill_sum[3];
  assign first_count_d = half_done ? 4'd8 : {1'b0, remainder};
  assign first_last_d  = sel_last & !(half_done & (remainder != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill        <= 4'd0;
      beat0_valid <= 1'b0;
      beat1_valid <= 1'b0;
    end else begin
      beat0_valid <= first_emit;
      beat1_valid <= second_emit;
      if (sel_valid) begin
        if (sel_last & (remainder != 3'd0)) begin
          fill <= {!fill_sum[3], 3'b000};
        end else begin
          fill <= fill_sum[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_half   <= 1'b0;
      first_count  <= 4'd0;
      first_last   <= 1'b0;
      second_half  <= 1'b0;
      second_count <= 4'd0;
    end else if (sel_valid) begin
      first_half   <= first_half_d;
      first_count  <= first_count_d;
      first_last   <= first_last_d;
      second_half  <= fill_sum[3];
      second_count <= {1'b0, remainder};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------
  // Beats are read from the slots in the cycle after the block, where they
  // must be taken. Slots at and beyond the count read as zero.
  always_comb begin
    beat0 = {first_last, first_count, 256'd0};
    beat1 = {1'b1, second_count, 256'd0};
    for (int index = 0; index < 8; index++) begin
      if (4'(index) < first_count) begin
        beat0[32*index +: 32] = slot[{first_half, 3'(index)}];
      end
      if (4'(index) < second_count) begin
        beat1[32*index +: 32] = slot[{second_half, 3'(index)}];
      end
    end
  end

endmodule
