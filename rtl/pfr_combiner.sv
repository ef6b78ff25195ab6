// ----------------------------------------------------------------------------
// pfr_combiner.sv : per-row AND or OR over the columns
// ----------------------------------------------------------------------------

module pfr_combiner #(
  parameter int LANES = 8
) (
  input  logic [3:0][LANES-1:0] pred,
  input  logic [3:0]            col_en,
  input  logic                  combine_or,
  input  logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      sel
);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic any_pass;
      logic all_pass;

      any_pass = 1'b0;
      all_pass = 1'b1;
      for (int col = 0; col < 4; col++) begin
        any_pass = any_pass | (col_en[col] & pred[col][lane]);
        all_pass = all_pass & (!col_en[col] | pred[col][lane]);
      end

      sel[lane] = lane_valid[lane] & (combine_or ? any_pass : all_pass);
    end
  end

endmodule
