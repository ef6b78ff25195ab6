// ----------------------------------------------------------------------------
// no_spare_flops.sv : empty spare flip-flop list for RTL runs
// ----------------------------------------------------------------------------

module xprop_spare_flops;

  localparam bit LISTED = 1'b0;
  localparam int COUNT  = 0;

  function automatic logic qn(int index);
    return 1'bx;
  endfunction

  function automatic string name(int index);
    return "";
  endfunction

endmodule
