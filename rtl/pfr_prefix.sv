// ----------------------------------------------------------------------------
// pfr_prefix.sv : popcount prefix of the lane selection
// ----------------------------------------------------------------------------

module pfr_prefix #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0]   sel,
  output logic [3*LANES-1:0] prefix,
  output logic [3:0]         total
);

  localparam int LEVELS = $clog2(LANES);

  // Inclusive running counts, built as a Sklansky tree
  logic [3:0] count [LEVELS+1][LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      count[0][lane] = {3'b000, sel[lane]};
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (((lane >> level) & 1) == 1) begin
          count[level+1][lane] = count[level][lane] + count[level][((lane >> level) << level) - 1];
        end else begin
          count[level+1][lane] = count[level][lane];
        end
      end
    end
  end

  // Lane i gets the count of the lanes below it
  always_comb begin
    prefix[2:0] = 3'b000;
    for (int lane = 1; lane < LANES; lane++) begin
      prefix[3*lane +: 3] = count[LEVELS][lane-1][2:0];
    end
  end

  assign total = count[LEVELS][LANES-1];

endmodule
