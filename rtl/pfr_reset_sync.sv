// ----------------------------------------------------------------------------
// pfr_reset_sync.sv : reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module pfr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic rst_sync_n;

  // Assertion and release both pass the synchronizer, so the reset and the
  // port gates driven from it change only at a clock edge.
  pfr_sync u_sync (
    .clk      (clk),
    .data_in  (rst_in_n),
    .data_out (rst_sync_n)
  );

  // Test mode drives the raw reset. The bypass is kept as its own net, so
  // that synthesis cannot fold it into one complex gate with the
  // synchronized reset, whose consensus term would leave the raw reset a
  // path to the core that scan_mode = 0 does not block.
  (* keep *) logic bypass_n;

  assign bypass_n  = rst_in_n | !scan_mode;
  assign rst_out_n = bypass_n & (rst_sync_n | scan_mode);

endmodule
