// ----------------------------------------------------------------------------
// pfr_copy_monitor.sv : hold register stability at group result copies
// ----------------------------------------------------------------------------

// Bound into the group result unit by the project's crossing check, beside
// the testbench, which itself sees only the ports. The bus-side copy takes
// the hold register whole, so the hold register must stand still for two
// hclk periods before every copy edge.
module pfr_copy_monitor (
  input logic        hclk,
  input logic        request_sync,
  input logic        request_seen,
  input logic        copy_off,
  input logic [25:0] hold
);

  realtime hold_changed_at = -1.0e12;
  realtime last_edge       = -1.0;
  realtime hclk_period     = 0.0;
  realtime copy_at         = -1.0;
  logic    copy_due        = 1'b0;
  longint  copies          = 0;
  longint  too_soon        = 0;

  // The copy condition is read as the edge is taken, before the flops update
  always @(posedge hclk) begin
    if (last_edge >= 0.0)
      hclk_period = $realtime - last_edge;
    last_edge = $realtime;
    copy_at   = $realtime;
    copy_due  = (request_sync != request_seen) && !copy_off;
    if (copy_due === 1'b1 && hclk_period > 0.0) begin
      copies++;
      if (copy_at - hold_changed_at < 2.0 * hclk_period) begin
        too_soon++;
        $display("copy-stability: copy at t=%0t takes the hold register changed at t=%0t, under two hclk periods",
                 copy_at, hold_changed_at);
      end
    end
  end

  // A change on a clk edge that meets the copy edge comes after the copy
  // condition was read, so it is caught here.
  always @(hold) begin
    hold_changed_at = $realtime;
    if (copy_due === 1'b1 && copy_at == hold_changed_at) begin
      too_soon++;
      $display("copy-stability: the hold register changed at t=%0t, on the edge of a copy", hold_changed_at);
    end
  end

  final begin
    if (copies > 0 && too_soon == 0)
      $display("copy-stability pfr_top: PASS, %0d copies, each two hclk periods or more after the hold register settled",
               copies);
    else
      $display("copy-stability pfr_top: FAIL, %0d of %0d copies too soon after a change of the hold register",
               too_soon, copies);
  end

endmodule

bind pfr_group_result pfr_copy_monitor u_copy_monitor (
  .hclk         (hclk),
  .request_sync (request_sync),
  .request_seen (request_seen),
  .copy_off     (copy_off),
  .hold         (hold)
);
