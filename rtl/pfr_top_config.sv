// ----------------------------------------------------------------------------
// pfr_top_config.sv : two banks of top-level group settings
// ----------------------------------------------------------------------------

module pfr_top_config (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             cfg_load,
  input  logic             cfg_bank,
  input  logic             stage_or,
  input  logic [3:0]       stage_col_en,
  input  logic [15:0]      stage_rows_m1,
  input  logic [31:0]      stage_rid_base,

  output logic [1:0]       bank_or,
  output logic [1:0][3:0]  bank_col_en,
  output logic [1:0][15:0] bank_rows_m1,
  output logic [1:0][31:0] bank_rid_base
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic load;
    logic bank_clk;

    assign load = cfg_load && (cfg_bank == 1'(bank));

    // The reset is left out of this enable, so that the banks only ever sample
    // the staging registers while they are held stable for a commit.
    pfr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic        combine_or;
    logic [3:0]  col_en;
    logic [15:0] rows_m1;
    logic [31:0] rid_base;

    // No reset, the LOADED bits mark valid contents
    always_ff @(posedge bank_clk) begin
      combine_or <= stage_or;
      col_en     <= stage_col_en;
      rows_m1    <= stage_rows_m1;
      rid_base   <= stage_rid_base;
    end

    assign bank_or[bank]       = combine_or;
    assign bank_col_en[bank]   = col_en;
    assign bank_rows_m1[bank]  = rows_m1;
    assign bank_rid_base[bank] = rid_base;
  end

endmodule
