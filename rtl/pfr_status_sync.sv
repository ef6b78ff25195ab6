// ----------------------------------------------------------------------------
// pfr_status_sync.sv : core status and error levels into hclk
// ----------------------------------------------------------------------------

module pfr_status_sync (
  input  logic       hclk,

  input  logic [1:0] loaded,
  input  logic       next_bank,
  input  logic       core_rst_n,
  input  logic       commit_refused,
  input  logic       commit_aborted,
  input  logic [3:0] mismatch,

  output logic [1:0] loaded_sync,
  output logic       next_bank_sync,
  output logic       core_reset_sync,
  output logic       commit_refused_sync,
  output logic       commit_aborted_sync,
  output logic [3:0] mismatch_sync
);

  // Each bit is an independent level and crosses on its own
  logic [9:0] level;
  logic [9:0] level_sync;

  assign level = {mismatch, commit_aborted, commit_refused, core_rst_n, next_bank, loaded};

  for (genvar index = 0; index < 10; index++) begin : g_bit
    pfr_sync u_sync (
      .clk      (hclk),
      .data_in  (level[index]),
      .data_out (level_sync[index])
    );
  end

  assign loaded_sync         = level_sync[1:0];
  assign next_bank_sync      = level_sync[2];
  assign core_reset_sync     = !level_sync[3];
  assign commit_refused_sync = level_sync[4];
  assign commit_aborted_sync = level_sync[5];
  assign mismatch_sync       = level_sync[9:6];

endmodule
