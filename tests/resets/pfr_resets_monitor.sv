// ----------------------------------------------------------------------------
// pfr_resets_monitor.sv : unknown values in the request paths after reset
// ----------------------------------------------------------------------------

package pfr_resets_watch_pkg;

  int unsigned unknowns;
  string       first_unknown;
  realtime     toggled_at = -1.0e9;

  function automatic void report(string what);
    unknowns++;
    if (unknowns == 1)
      first_unknown = $sformatf("%s at %0.3f ns", what, $realtime);
    if (unknowns <= 10)
      $display("reset-watch: %s at %0.3f ns", what, $realtime);
  endfunction

endpackage

// Bound into the units, beside the bench, which sees only the ports. In the
// RTL an unknown condition takes the else branch, so these decisions are
// watched themselves, where a netlist would turn them into unknown state.
// Each domain is watched from the first edge at which its reset is released.
module pfr_result_watch (
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        request,
  input logic        send,
  input logic        request_sync,
  input logic        request_seen,
  input logic        copy_off,
  input logic [25:0] result
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if ($isunknown(request))
        pfr_resets_watch_pkg::report("group result request unknown");
      if ($isunknown(send))
        pfr_resets_watch_pkg::report("group result send unknown");
    end
  end

  // Last group result request sent, for the bench's count of toggles in flight
  always @(request)
    if (rst_n === 1'b1)
      pfr_resets_watch_pkg::toggled_at = $realtime;

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      if ($isunknown(copy_off))
        pfr_resets_watch_pkg::report("group result copy_off unknown");
      else if (!copy_off && $isunknown({request_sync, request_seen}))
        pfr_resets_watch_pkg::report("group result copy condition unknown");
      if ($isunknown(result))
        pfr_resets_watch_pkg::report("group result register unknown");
    end
  end

endmodule

module pfr_command_watch (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] cmd_state,
  input logic       held,
  input logic       acknowledge
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && $isunknown({cmd_state, held, acknowledge}))
      pfr_resets_watch_pkg::report("command handshake state unknown in clk");
  end

endmodule

// The acknowledge is read only by a command in progress or starting
module pfr_register_watch (
  input logic       hclk,
  input logic       hresetn,
  input logic [1:0] cmd_state,
  input logic       start_cmd,
  input logic       request,
  input logic       acknowledge_sync
);

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      if ($isunknown({cmd_state, start_cmd, request}))
        pfr_resets_watch_pkg::report("command handshake state unknown in hclk");
      else if ((cmd_state != 2'd0 || start_cmd) && $isunknown(acknowledge_sync))
        pfr_resets_watch_pkg::report("command acknowledge unknown in hclk");
    end
  end

endmodule

bind pfr_group_result pfr_result_watch u_result_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .hclk         (hclk),
  .hresetn      (hresetn),
  .request      (request),
  .send         (send),
  .request_sync (request_sync),
  .request_seen (request_seen),
  .copy_off     (copy_off),
  .result       (result)
);

bind pfr_cmd_sync pfr_command_watch u_command_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .cmd_state   (cmd_state),
  .held        (held),
  .acknowledge (acknowledge)
);

bind pfr_ahb_regs pfr_register_watch u_register_watch (
  .hclk             (hclk),
  .hresetn          (hresetn),
  .cmd_state        (cmd_state),
  .start_cmd        (start_cmd),
  .request          (request),
  .acknowledge_sync (acknowledge_sync)
);
