// ----------------------------------------------------------------------------
// sync_models.sv : synchronizer with late capture, for simulation only
// ----------------------------------------------------------------------------

// Totals over every synchronizer instance
package pfr_sync_model_pkg;

  int unsigned eligible_changes;
  int unsigned late_falls;
  int unsigned late_rises;
  realtime     settled_at;
  string       settled_last;

endpackage

// Same name and ports as the RTL synchronizer, which it replaces in the file
// list of the reset checks. A change of data_in that comes less than the
// window before an edge can be taken one edge late. The window stands for
// the crossing's delay bound (one clk period, clock latency ignored) and the
// flop's aperture, so an earlier change is always taken at the first edge.
// Every such change draws on its own from a stream set by the seed and the
// instance path, because metastability resolves per event.
module pfr_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        stage1;
  logic        stage2;
  int unsigned late_pct;
  int unsigned window_ps;
  string       late_on;
  int unsigned state;

  // ==========================================================================
  // Settings and random stream
  // ==========================================================================

  initial begin
    string       path;
    int unsigned seed;

    if (!$value$plusargs("sync_late_pct=%d", late_pct))
      late_pct = 50;
    if (!$value$plusargs("sync_window_ps=%d", window_ps))
      window_ps = 909;
    // any, fall or rise
    if (!$value$plusargs("sync_late_on=%s", late_on))
      late_on = "any";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // FNV-1a of the instance path, started from the seed
    path  = $sformatf("%m");
    state = 32'h811C_9DC5 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < path.len(); i++)
      state = (state ^ int'(path[i])) * 32'h0100_0193;
    if (state == 0)
      state = 1;
  end

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ==========================================================================
  // Late capture
  // ==========================================================================

  // Power-up counts as a change at time 0, so the first edge may keep X.
  // Only the first edge after a change may miss it.
  realtime changed_at = 0.0;
  bit      edge_since = 1'b0;

  always @(data_in) begin
    changed_at = $realtime;
    edge_since = 1'b0;
  end

  function automatic bit late_capture();
    bit kind;
    if (data_in === stage1 || $isunknown(data_in) || edge_since)
      return 1'b0;
    if (($realtime - changed_at) * 1000.0 >= real'(window_ps))
      return 1'b0;
    case (late_on)
      "fall":  kind = (data_in === 1'b0);
      "rise":  kind = (data_in === 1'b1);
      default: kind = 1'b1;
    endcase
    if (!kind)
      return 1'b0;
    pfr_sync_model_pkg::eligible_changes++;
    if (draw() % 100 >= late_pct)
      return 1'b0;
    if (data_in === 1'b0)
      pfr_sync_model_pkg::late_falls++;
    else
      pfr_sync_model_pkg::late_rises++;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!late_capture())
      stage1 <= data_in;
    stage2     <= stage1;
    edge_since  = 1'b1;
  end

  assign data_out = stage2;

  // Time at which the last instance first held known values in both stages
  bit settled;

  always @(stage1 or stage2) begin
    if (!settled && !$isunknown({stage1, stage2})) begin
      settled = 1'b1;
      if ($realtime >= pfr_sync_model_pkg::settled_at) begin
        pfr_sync_model_pkg::settled_at   = $realtime;
        pfr_sync_model_pkg::settled_last = $sformatf("%m");
      end
    end
  end

endmodule
