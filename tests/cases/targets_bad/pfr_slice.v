// ----------------------------------------------------------------------------
// pfr_slice.v : slice netlist with half its cells in SLVT
// ----------------------------------------------------------------------------
module pfr_slice (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;

  BUFx2_ASAP7_75t_SL u_buffer (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_restore (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
