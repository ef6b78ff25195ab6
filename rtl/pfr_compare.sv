// ----------------------------------------------------------------------------
// pfr_compare.sv : range and equality test of one lane
// ----------------------------------------------------------------------------

module pfr_compare (
  input  logic [31:0] code,
  input  logic [31:0] bound_low,
  input  logic [31:0] bound_high,
  input  logic [31:0] equal0,
  input  logic [31:0] equal1,
  input  logic        range_enable,
  input  logic        equal0_enable,
  input  logic        equal1_enable,
  output logic        match,
  output logic        dict_range
);

  logic range_ok;
  logic equal_ok;

  assign range_ok   = !range_enable | ((code >= bound_low) & (code <= bound_high));
  assign equal_ok   = !(equal0_enable | equal1_enable)
                    | (equal0_enable & (code == equal0))
                    | (equal1_enable & (code == equal1));
  assign match      = range_ok & equal_ok;
  assign dict_range = (code[31:11] == 21'd0);

endmodule
