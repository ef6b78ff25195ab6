// ----------------------------------------------------------------------------
// pfr_scan_tb.sv : scan shift check of a stitched netlist
// ----------------------------------------------------------------------------

module pfr_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  MAX_CHAINS = 9;
  localparam int  MARGIN     = 64;
  localparam real HALF       = 2.0;

  logic                  clk;
  logic                  hclk;
  logic                  scan_en;
  logic                  scan_mode;
  logic [MAX_CHAINS-1:0] scan_in;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .hclk      (hclk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Chains from the stitch report
  // ==========================================================================

  string level;
  int    chains;
  int    length    [MAX_CHAINS];
  string clock     [MAX_CHAINS];
  int    measured  [MAX_CHAINS];
  int    inverted  [MAX_CHAINS];
  int    errors    [MAX_CHAINS];
  int    longest;
  int    pattern_bits;
  int    failures;

  function automatic void read_chains();
    if (!$value$plusargs("level=%s", level))
      level = "design";
    if (!$value$plusargs("chains=%d", chains))
      $fatal(1, "scan-shift %s: FAIL, no chain count given", level);
    longest = 0;
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]))
        $fatal(1, "scan-shift %s: FAIL, no length for chain %0d", level, i);
      if (!$value$plusargs($sformatf("clock%0d=%%s", i), clock[i]))
        $fatal(1, "scan-shift %s: FAIL, no clock for chain %0d", level, i);
      if (clock[i] != "clk" && clock[i] != "hclk")
        $fatal(1, "scan-shift %s: FAIL, chain %0d has unknown clock %s", level, i, clock[i]);
      if (length[i] > longest)
        longest = length[i];
    end
    pattern_bits = longest + MARGIN;
  endfunction

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Alternating, walking one, walking zero, then a hashed sequence
  function automatic logic pattern(int chain, int index);
    logic [31:0] hash;
    if (index < 32)
      return logic'((index + chain) % 2);
    if (index < 96)
      return logic'((index - 32) % 16 == chain + 1);
    if (index < 160)
      return logic'((index - 96) % 16 != chain + 1);
    hash = 32'(index) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // ==========================================================================
  // Shift on one clock
  // ==========================================================================

  // Bit k is applied before edge k + 1 and the output is sampled after every
  // edge, so the first known output after edge L comes from a chain of L flops.
  // Chains of the other clock must hold their output throughout.
  task automatic shift(input string name);
    int                    cycles;
    bit [MAX_CHAINS-1:0]   active;
    logic [MAX_CHAINS-1:0] resting;
    logic                  expected;

    cycles = 0;
    active = '0;
    for (int i = 0; i < chains; i++) begin
      if (clock[i] == name) begin
        active[i] = 1'b1;
        if (length[i] + pattern_bits > cycles)
          cycles = length[i] + pattern_bits;
        measured[i] = -1;
      end
    end
    if (active == '0)
      return;
    resting = scan_out;

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int i = 0; i < chains; i++)
        scan_in[i] = active[i] && edge_count <= pattern_bits ? pattern(i, edge_count - 1) : 1'b0;
      #(HALF);
      if (name == "clk")
        clk = 1'b1;
      else
        hclk = 1'b1;
      #(HALF);
      clk  = 1'b0;
      hclk = 1'b0;

      for (int i = 0; i < chains; i++) begin
        if (!active[i]) begin
          if (scan_out[i] !== resting[i])
            errors[i]++;
          continue;
        end
        if (measured[i] < 0) begin
          if ($isunknown(scan_out[i]))
            continue;
          measured[i] = edge_count;
          inverted[i] = scan_out[i] !== pattern(i, 0);
        end
        if (edge_count - measured[i] < pattern_bits) begin
          expected = pattern(i, edge_count - measured[i]) ^ logic'(inverted[i]);
          if (scan_out[i] !== expected)
            errors[i]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    clk       = 1'b0;
    hclk      = 1'b0;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    read_chains();
    for (int i = 0; i < MAX_CHAINS; i++)
      errors[i] = 0;
    #(HALF);

    shift("hclk");
    shift("clk");

    // Every SDFH stage drives its successor from QN
    failures = 0;
    for (int i = 0; i < chains; i++) begin
      if (measured[i] != length[i] || inverted[i] != length[i] % 2 || errors[i] != 0) begin
        failures++;
        $display("chain %0d (%s): %0d flops, measured %0d, %s, %0d bit errors", i, clock[i], length[i],
                 measured[i], inverted[i] ? "inverting" : "not inverting", errors[i]);
      end else begin
        $display("chain %0d (%s): %0d flops, %s, pattern of %0d bits intact", i, clock[i], length[i],
                 inverted[i] ? "inverting" : "not inverting", pattern_bits);
      end
    end

    if (failures == 0)
      $display("scan-shift %s: PASS, %0d chains, longest %0d flops, %0d pattern bits", level, chains,
               longest, pattern_bits);
    else
      $fatal(1, "scan-shift %s: FAIL, %0d of %0d chains wrong", level, failures, chains);
    $finish;
  end

endmodule
