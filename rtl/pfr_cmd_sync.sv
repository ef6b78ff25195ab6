// ----------------------------------------------------------------------------
// pfr_cmd_sync.sv : command handshake, loaded banks and core error flags
// ----------------------------------------------------------------------------

module pfr_cmd_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hreset_core_n,

  input  logic       request,
  input  logic       cmd_commit,
  input  logic       cmd_clear,
  output logic       acknowledge,

  input  logic       group_done,
  input  logic       group_parity,
  input  logic [3:0] last_mismatch,

  output logic       cfg_load,
  output logic       cfg_bank,
  output logic [1:0] loaded,
  output logic       next_bank,
  output logic       commit_refused,
  output logic       commit_aborted,
  output logic [3:0] mismatch
);

  logic request_sync;

  pfr_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // pending marks a request taken in but not yet acted on, with its command
  // bits captured. held marks one that was already there during a core reset.
  // A request dropped by hresetn is flagged whatever it held, because hresetn
  // can clear the command bits before they are captured.
  logic pending;
  logic held;
  logic pending_commit;
  logic pending_clear;
  logic act;
  logic dropped;

  assign act     = pending && request_sync && hreset_core_n;
  assign dropped = pending && !request_sync;

  // The command bits are hclk registers held stable while request is high,
  // so they are captured only once its synchronized copy has risen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge    <= 1'b0;
      pending        <= request_sync;
      held           <= request_sync;
      pending_commit <= request_sync && cmd_commit;
      pending_clear  <= request_sync && cmd_clear;
    end else begin
      if (acknowledge) begin
        if (!request_sync) begin
          acknowledge <= 1'b0;
        end
      end else if (act) begin
        acknowledge <= 1'b1;
        pending     <= 1'b0;
        held        <= 1'b0;
      end else if (dropped) begin
        pending <= 1'b0;
        held    <= 1'b0;
      end else if (!pending && request_sync) begin
        pending        <= 1'b1;
        pending_commit <= cmd_commit;
        pending_clear  <= cmd_clear;
      end
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  logic run_command;
  logic commit_now;
  logic refuse_now;
  logic clear_now;
  logic abort_now;

  assign run_command = act && !held;
  assign clear_now   = run_command && pending_clear;
  assign commit_now  = run_command && pending_commit && !loaded[next_bank];
  assign refuse_now  = run_command && pending_commit && loaded[next_bank];
  assign abort_now   = (act && held && pending_commit) || dropped;

  assign cfg_load = commit_now;
  assign cfg_bank = next_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
    end else if (commit_now) begin
      next_bank <= !next_bank;
    end
  end

  // A bank empties when its group's last row block enters the row-ID packer
  for (genvar bank = 0; bank < 2; bank++) begin : g_loaded
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded[bank] <= 1'b0;
      end else if (commit_now && (next_bank == 1'(bank))) begin
        loaded[bank] <= 1'b1;
      end else if (group_done && (group_parity == 1'(bank))) begin
        loaded[bank] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  // Clearing comes first, so a flag raised in the same cycle survives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_refused <= 1'b0;
      commit_aborted <= 1'b0;
      mismatch       <= '0;
    end else begin
      commit_refused <= (commit_refused && !clear_now) || refuse_now;
      commit_aborted <= (commit_aborted && !clear_now) || abort_now;
      mismatch       <= (mismatch & {4{!clear_now}}) | last_mismatch;
    end
  end

endmodule
