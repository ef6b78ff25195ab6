// ----------------------------------------------------------------------------
// pfr_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

module pfr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LANES       = pfr_pkg::LANES;
  localparam int  COLUMNS     = 4;
  localparam int  OUTPUTS     = 6;
  localparam int  RID         = 4;
  localparam int  BMP         = 5;
  localparam int  MAX_GROUPS  = 256;
  localparam int  MAX_ROWS    = 65536;
  localparam int  VEC_DEPTH   = 16384;
  localparam int  MAX_ERRORS  = 40;
  localparam int  FLAGS       = COLUMNS + OUTPUTS;

  localparam real DRIVE_DELAY = 0.05;
  localparam real RESET_DELAY = 0.3;
  localparam real EDGE_GUARD  = 0.01;
  localparam real HCLK_HALF   = 1.25;
  localparam real HCLK_PERIOD = 2.0 * HCLK_HALF;
  localparam real HCLK_PHASE  = 0.637;

  // GROUP_RESULT bounds in hclk cycles, after the last row-ID beat and after hresetn
  localparam int  RESULT_HCLK = 12;
  localparam int  RESEND_HCLK = 8;
  localparam int  PULSE_HCLK  = 6;
  localparam int  POLL_READS  = 12;
  localparam int  RESET_READS = 40;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CMD       = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ERROR     = 12'h00C;
  localparam logic [11:0] ADDR_ROWS      = 12'h010;
  localparam logic [11:0] ADDR_RID_BASE  = 12'h014;
  localparam logic [11:0] ADDR_COMBINE   = 12'h018;
  localparam logic [11:0] ADDR_RESULT    = 12'h01C;
  localparam logic [11:0] ADDR_COLUMN    = 12'h100;

  localparam logic [31:0] ID_VALUE       = 32'h5046_5204;
  localparam logic [31:0] CMD_COMMIT     = 32'h1;
  localparam logic [31:0] CMD_CLEAR      = 32'h2;

  localparam logic [31:0] STATUS_BUSY    = 32'h01;
  localparam logic [31:0] STATUS_LOADED0 = 32'h02;
  localparam logic [31:0] STATUS_LOADED1 = 32'h04;
  localparam logic [31:0] STATUS_NEXT    = 32'h08;
  localparam logic [31:0] STATUS_CORE    = 32'h10;

  localparam logic [31:0] ERROR_BUSY     = 32'h01;
  localparam logic [31:0] ERROR_REFUSED  = 32'h02;
  localparam logic [31:0] ERROR_ABORTED  = 32'h04;
  localparam logic [31:0] ERROR_RO_WRITE = 32'h08;

  localparam logic [1:0]  HTRANS_IDLE    = 2'd0;
  localparam logic [1:0]  HTRANS_BUSY    = 2'd1;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'd2;
  localparam logic [1:0]  HTRANS_SEQ     = 2'd3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;

  localparam int PLAN_GROUP     = 0;
  localparam int PLAN_PRELOAD   = 1;
  localparam int PLAN_SCHEDULE  = 2;
  localparam int PLAN_CONFIG    = 3;
  localparam int PLAN_CODES     = 4;
  localparam int PLAN_DICT_BEAT = 5;

  localparam int CODES_UNIFORM = 0;
  localparam int CODES_MIXED   = 1;
  localparam int CODES_DICT    = 2;
  localparam int CODES_EQUAL   = 3;

  // ==========================================================================
  // Types
  // ==========================================================================

  // Arrays of queues are indexed with exact-width unsigned values, because a
  // simulator that range-checks a wider index applies queue methods to a copy.
  typedef logic [1:0] column_index_t;
  typedef logic [2:0] output_index_t;

  typedef struct packed {
    logic        invert;
    logic        dict_en;
    logic        eq1_en;
    logic        eq0_en;
    logic        range_en;
    logic [4:0]  width_m1;
    logic [31:0] lo;
    logic [31:0] hi;
    logic [31:0] eq0;
    logic [31:0] eq1;
  } column_config_t;

  typedef struct packed {
    column_config_t [COLUMNS-1:0] column;
    logic [15:0]                  rows_m1;
    logic [31:0]                  rid_base;
    logic                         combine_or;
    logic [3:0]                   col_en;
  } group_config_t;

  typedef struct packed {
    logic [255:0] data;
    logic         dict;
    logic         last;
    logic         first;
    logic [15:0]  group;
    logic [31:0]  block_first;
    logic [31:0]  block_count;
  } beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   count;
    logic         last;
    logic [15:0]  group;
    logic [31:0]  block;
  } expect_t;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } ahb_op_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic [255:0] in_data   [COLUMNS];
  logic         in_valid  [COLUMNS];
  logic         in_ready  [COLUMNS];
  logic         in_dict   [COLUMNS];
  logic         in_last   [COLUMNS];

  logic [255:0] port_data  [OUTPUTS];
  logic [3:0]   port_count [OUTPUTS];
  logic         port_last  [OUTPUTS];
  logic         port_valid [OUTPUTS];
  logic         port_ready [OUTPUTS];

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  pfr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in0_data      (in_data[0]),
    .in0_valid     (in_valid[0]),
    .in0_ready     (in_ready[0]),
    .in0_dict      (in_dict[0]),
    .in0_last      (in_last[0]),
    .in1_data      (in_data[1]),
    .in1_valid     (in_valid[1]),
    .in1_ready     (in_ready[1]),
    .in1_dict      (in_dict[1]),
    .in1_last      (in_last[1]),
    .in2_data      (in_data[2]),
    .in2_valid     (in_valid[2]),
    .in2_ready     (in_ready[2]),
    .in2_dict      (in_dict[2]),
    .in2_last      (in_last[2]),
    .in3_data      (in_data[3]),
    .in3_valid     (in_valid[3]),
    .in3_ready     (in_ready[3]),
    .in3_dict      (in_dict[3]),
    .in3_last      (in_last[3]),
    .out0_data     (port_data[0]),
    .out0_count    (port_count[0]),
    .out0_last     (port_last[0]),
    .out0_valid    (port_valid[0]),
    .out0_ready    (port_ready[0]),
    .out1_data     (port_data[1]),
    .out1_count    (port_count[1]),
    .out1_last     (port_last[1]),
    .out1_valid    (port_valid[1]),
    .out1_ready    (port_ready[1]),
    .out2_data     (port_data[2]),
    .out2_count    (port_count[2]),
    .out2_last     (port_last[2]),
    .out2_valid    (port_valid[2]),
    .out2_ready    (port_ready[2]),
    .out3_data     (port_data[3]),
    .out3_count    (port_count[3]),
    .out3_last     (port_last[3]),
    .out3_valid    (port_valid[3]),
    .out3_ready    (port_ready[3]),
    .rid_data      (port_data[RID]),
    .rid_count     (port_count[RID]),
    .rid_last      (port_last[RID]),
    .rid_valid     (port_valid[RID]),
    .rid_ready     (port_ready[RID]),
    .bmp_data      (port_data[BMP]),
    .bmp_last      (port_last[BMP]),
    .bmp_valid     (port_valid[BMP]),
    .bmp_ready     (port_ready[BMP]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string   test_name;
  string   next_test;
  int      seed;
  real     period_ns;

  int      errors;
  bit      ending;
  bit      checking;
  longint  cycle;
  longint  cycle_limit;
  longint  last_progress;
  int      stall_limit;

  // run plan
  group_config_t group_cfg        [MAX_GROUPS];
  int            group_parity     [MAX_GROUPS];
  longint        group_block_base [MAX_GROUPS];
  bit            group_committed  [MAX_GROUPS];
  int            last_fault       [MAX_GROUPS][COLUMNS];
  int            group_alloc;
  int            group_count;
  int            epoch_first;
  longint        block_total;

  logic [31:0]   code_buf [COLUMNS][MAX_ROWS];
  bit            sel_buf  [MAX_ROWS];

  // dictionary model, in stream order
  logic [2047:0] dict_bits   [COLUMNS][2];
  logic [2047:0] dict_known  [COLUMNS][2];
  int            dict_count  [COLUMNS];
  int            dict_parity [COLUMNS];
  int            dict_after  [COLUMNS][$];
  logic [255:0]  dict_data   [COLUMNS][$];

  // streams and scoreboard
  beat_t         stream     [COLUMNS][$];
  expect_t       expected   [8][$];
  bit            inputs_enabled;
  bit            hold_for_commit;
  int            gap_pct    [COLUMNS];
  bit            in_taken   [COLUMNS];
  bit            in_waiting [COLUMNS];
  int            ready_mode [OUTPUTS];
  int            ready_pct  [OUTPUTS];
  int            ready_burst[OUTPUTS];
  bit            out_pending[OUTPUTS];
  logic [260:0]  out_held   [OUTPUTS];
  longint        beats_checked [OUTPUTS];

  // latency and throughput
  longint        block_start [longint];
  longint        chain_start [COLUMNS];
  longint        max_latency;
  bit            report_latency;
  bit            report_throughput;
  int            window_first;
  int            window_last;
  longint        window_start;
  longint        window_end;
  longint        window_rows;

  // planner and bus threads
  bit            planner_seeded;
  bit            driver_seeded  [COLUMNS];
  bit            monitor_seeded [OUTPUTS];
  bit            plan_busy;
  int            plan_request;
  int            plan_arg [6];
  logic [255:0]  plan_data;
  bit            bus_busy;
  bit            bus_aligned;

  // commit agent and commit order
  bit            agent_run;
  bit            agent_busy;
  int            commit_next;
  bit            order_check;
  bit            cmd_written      [MAX_GROUPS];
  longint        cmd_cycle        [MAX_GROUPS];
  bit            first_taken      [MAX_GROUPS][COLUMNS];
  longint        first_cycle      [MAX_GROUPS];

  // core reset as the block sees it, and changes of every ready and valid
  logic          reset_stage;
  logic          reset_sync_n;
  int unsigned   flag_changes    [FLAGS];
  realtime       flag_changed_at [FLAGS];

  // register port, with the time of each read and the core reset and
  // epoch that the bus side sees then
  bit            ahb_lock;
  ahb_op_t       ahb_ops   [$];
  logic [31:0]   ahb_rdata [$];
  logic          ahb_error [$];
  realtime       ahb_when  [$];
  logic          ahb_core  [$];
  int            ahb_epoch [$];

  // group results, counted per internal core reset (epoch) from the streams
  int            result_epoch;
  int            count_epoch;
  int            rid_rows;
  int            bmp_rows;
  int            rid_closed;
  int            bmp_closed;
  int            plan_selected [MAX_GROUPS];
  int            rid_selected  [longint];
  int            bmp_selected  [longint];
  realtime       rid_ended     [longint];
  int            epoch_closed  [int];

  // core reset and epoch as the register port sees them, through two hclk flops
  logic          bus_reset_stage;
  logic          bus_core_reset;
  int            bus_epoch_stage;
  int            bus_epoch;
  int            hreset_count;

  // GROUP_RESULT reads: last group shown, groups confirmed, reads to settle later
  int            shown_epoch;
  int            shown_index;
  int            shown_hreset;
  int            shown_log   [$];
  int            confirmed_epoch;
  int            result_confirmed;
  int            result_updates;
  longint        late_key    [$];
  logic [31:0]   late_value  [$];
  realtime       late_when   [$];

  logic [271:0]  vec [0:VEC_DEPTH-1];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic string port_name(int o);
    case (o)
      RID:     return "rid";
      BMP:     return "bmp";
      default: return $sformatf("out%0d", o);
    endcase
  endfunction

  task automatic end_run();
    if (ending)
      return;
    ending = 1;
    unsettled_results();
    $display("ended at cycle %0d", cycle);
    for (int o = 0; o < OUTPUTS; o++)
      $display("beats %s %0d", port_name(o), beats_checked[o]);
    if (errors == 0 && report_throughput) begin
      if (window_end > window_start && window_start >= 0)
        $display("FIGURE rows_per_kcycle %0d", (window_rows * 1000) / (window_end - window_start));
      else
        fail("throughput window not closed");
    end
    if (errors == 0 && report_latency) begin
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else if (next_test == "")
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    else
      $display("BENCH FAIL %0d errors in %s then %s", errors, test_name, next_test);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL t=%0t cycle=%0d %s", $realtime, cycle, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : clock_core
    real high;
    real low;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high = $floor(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;
    forever begin
      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  // 2.5 ns with an odd start so that the edges of the two clocks keep drifting
  initial begin : clock_fabric
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  function automatic logic [31:0] width_mask(int width);
    return (width >= 32) ? 32'hFFFF_FFFF : ((32'h1 << width) - 32'h1);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit percent(int chance);
    return $urandom_range(99) < chance;
  endfunction

  function automatic logic [11:0] column_address(int c, int offset);
    return ADDR_COLUMN + 12'(32 * c + offset);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic bit column_pred(column_config_t cc, int c, int parity, logic [31:0] code, bit used);
    logic [31:0] x;
    bit range_ok;
    bit eq_ok;
    bit dict_ok;
    bit tested;
    x = code & width_mask(int'(cc.width_m1) + 1);
    range_ok = !cc.range_en || (cc.lo <= x && x <= cc.hi);
    eq_ok    = !(cc.eq0_en || cc.eq1_en) || (cc.eq0_en && x == cc.eq0) || (cc.eq1_en && x == cc.eq1);
    dict_ok  = 1'b1;
    if (cc.dict_en) begin
      if (x < 32'd2048) begin
        if (used && dict_known[c][parity][x[10:0]] !== 1'b1)
          fail($sformatf("bench plan reads unwritten dictionary bit, column %0d bank %0d code %0d", c, parity, x));
        dict_ok = dict_bits[c][parity][x[10:0]];
      end else begin
        dict_ok = 1'b0;
      end
    end
    // INVERT acts only on a column with a test enabled
    tested = cc.range_en || cc.eq0_en || cc.eq1_en || cc.dict_en;
    return (range_ok && eq_ok && dict_ok) ^ (cc.invert && tested);
  endfunction

  function automatic void push_expected(int g, logic [255:0] data [5], int count, bit last, longint block);
    for (int o = 0; o < 5; o++)
      expected[output_index_t'(o)].push_back('{data: data[o], count: 4'(count), last: last, group: 16'(g), block: 32'(block)});
  endfunction

  function automatic void mark_last();
    expect_t item;
    for (int o = 0; o < 5; o++) begin
      item = expected[output_index_t'(o)][expected[output_index_t'(o)].size() - 1];
      item.last = 1'b1;
      expected[output_index_t'(o)][expected[output_index_t'(o)].size() - 1] = item;
    end
  endfunction

  // expected beats of every output for one group
  function automatic void model_group(int g);
    group_config_t cfg;
    int            rows;
    int            blocks;
    int            parity;
    int            fill;
    int            emitted;
    int            row;
    int            words;
    bit            any;
    bit            all;
    bit            pred;
    logic [255:0]  slots [5];
    logic [255:0]  word;

    cfg    = group_cfg[g];
    rows   = int'(cfg.rows_m1) + 1;
    blocks = (rows + LANES - 1) / LANES;
    parity = group_parity[g];

    // selection
    for (int r = 0; r < rows; r++) begin
      any = 1'b0;
      all = 1'b1;
      for (int c = 0; c < COLUMNS; c++) begin
        pred = column_pred(cfg.column[c], c, parity, code_buf[c][r], cfg.col_en[c]);
        if (cfg.col_en[c]) begin
          any = any | pred;
          all = all & pred;
        end
      end
      sel_buf[r] = cfg.combine_or ? any : all;
    end
    plan_selected[g] = 0;
    for (int r = 0; r < rows; r++)
      plan_selected[g] += int'(sel_buf[r]);

    // packed survivors
    fill = 0;
    for (int o = 0; o < 5; o++)
      slots[o] = '0;
    for (int n = 0; n < blocks; n++) begin
      emitted = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        row = n * LANES + lane;
        if (row < rows && sel_buf[row]) begin
          for (int c = 0; c < COLUMNS; c++)
            slots[c][32*fill +: 32] = code_buf[c][row] & width_mask(int'(cfg.column[c].width_m1) + 1);
          slots[RID][32*fill +: 32] = cfg.rid_base + 32'(row);
          fill++;
          if (fill == 8) begin
            push_expected(g, slots, 8, 1'b0, group_block_base[g] + n);
            for (int o = 0; o < 5; o++)
              slots[o] = '0;
            fill = 0;
            emitted++;
          end
        end
      end
      if (n == blocks - 1) begin
        if (fill > 0)
          push_expected(g, slots, fill, 1'b1, group_block_base[g] + n);
        else if (emitted > 0)
          mark_last();
        else
          push_expected(g, slots, 0, 1'b1, group_block_base[g] + n);
      end
    end

    // bitmap words
    words = (rows + 255) / 256;
    for (int j = 0; j < words; j++) begin
      word = '0;
      for (int i = 0; i < 256; i++)
        if (256 * j + i < rows)
          word[i] = sel_buf[256 * j + i];
      expected[output_index_t'(BMP)].push_back('{data: word, count: 4'd0, last: (j == words - 1), group: 16'(g), block: '1});
    end
  endfunction

  // ==========================================================================
  // Stream planning
  // ==========================================================================

  function automatic void push_dict_beat(int c, logic [255:0] data);
    int j;
    j = dict_count[c] % 8;
    dict_bits[c][dict_parity[c]][256*j +: 256]  = data;
    dict_known[c][dict_parity[c]][256*j +: 256] = '1;
    dict_count[c]++;
    // in_last is ignored on dictionary beats, so it is driven at random
    stream[column_index_t'(c)].push_back('{data: data, dict: 1'b1, last: 1'($urandom), first: 1'b0,
                          group: '1, block_first: '0, block_count: '0});
  endfunction

  function automatic void preload_dictionary(int c, int beats, int density);
    logic [255:0] data;
    for (int j = 0; j < beats; j++) begin
      data = random_beat();
      if (density > 50)
        data = data | random_beat();
      else if (density < 50)
        data = data & random_beat();
      push_dict_beat(c, data);
    end
  endfunction

  // dictionary beats for the next group, placed after code beat 'after' of the group planned next
  function automatic void queue_dictionary(int c, int beats, int first_after, int spacing, int density);
    logic [255:0] data;
    for (int j = 0; j < beats; j++) begin
      data = random_beat();
      if (density > 50)
        data = data | random_beat();
      else if (density < 50)
        data = data & random_beat();
      dict_after[column_index_t'(c)].push_back(first_after + j * spacing);
      dict_data[column_index_t'(c)].push_back(data);
    end
  endfunction

  function automatic longint last_bit_beat(int row, int width);
    return ((longint'(row) + 1) * width - 1) / 256;
  endfunction

  function automatic void plan_code_beats(int g, int c);
    column_config_t cc;
    int             rows;
    int             width;
    int             blocks;
    longint         beats;
    int             fill;
    int             block;
    int             first_block;
    int             last_row;
    longint         beat;
    logic [287:0]   acc;
    logic [255:0]   pad;
    beat_t          item;

    cc     = group_cfg[g].column[c];
    rows   = int'(group_cfg[g].rows_m1) + 1;
    width  = int'(cc.width_m1) + 1;
    blocks = (rows + LANES - 1) / LANES;
    beats  = (longint'(rows) * width + 255) / 256;
    acc    = '0;
    fill   = 0;
    block  = 0;
    beat   = 0;

    for (int r = 0; r <= rows; r++) begin
      if (r < rows) begin
        acc  = acc | (288'(code_buf[c][r] & width_mask(width)) << fill);
        fill = fill + width;
      end else if (fill > 0) begin
        // bits after the last code are ignored, so they carry noise
        pad = random_beat();
        for (int i = fill; i < 256; i++)
          acc[i] = pad[i];
        fill = 256;
      end
      while (fill >= 256) begin
        first_block = block;
        while (block < blocks) begin
          last_row = (block * LANES + LANES - 1 < rows) ? block * LANES + LANES - 1 : rows - 1;
          if (last_bit_beat(last_row, width) != beat)
            break;
          block++;
        end
        item.data        = acc[255:0];
        item.dict        = 1'b0;
        item.last        = (beat == beats - 1);
        item.first       = (beat == 0);
        item.group       = 16'(g);
        item.block_first = 32'(group_block_base[g] + first_block);
        item.block_count = 32'(block - first_block);
        if (last_fault[g][c] == 1 && beat == beats - 1)
          item.last = 1'b0;
        if (last_fault[g][c] == 2 && beat == 0 && beats > 1)
          item.last = 1'b1;
        stream[column_index_t'(c)].push_back(item);
        if (beat == 0) begin
          dict_count[c]  = 0;
          dict_parity[c] = group_parity[g] ^ 1;
        end
        while (dict_after[column_index_t'(c)].size() > 0 && dict_after[column_index_t'(c)][0] <= beat) begin
          void'(dict_after[column_index_t'(c)].pop_front());
          push_dict_beat(c, dict_data[column_index_t'(c)].pop_front());
        end
        acc  = acc >> 256;
        fill = fill - 256;
        beat++;
      end
    end

    // dictionary beats that did not fit between the code beats
    while (dict_after[column_index_t'(c)].size() > 0) begin
      void'(dict_after[column_index_t'(c)].pop_front());
      push_dict_beat(c, dict_data[column_index_t'(c)].pop_front());
    end
  endfunction

  // model first, since the group's dictionary bank is read before the next one is written
  function automatic void plan_group(int g);
    int rows;
    if (g != group_count)
      fail($sformatf("bench plans group %0d out of order", g));
    rows = int'(group_cfg[g].rows_m1) + 1;
    group_parity[g]     = (g - epoch_first) % 2;
    group_block_base[g] = block_total;
    block_total         = block_total + (rows + LANES - 1) / LANES;
    model_group(g);
    for (int c = 0; c < COLUMNS; c++)
      plan_code_beats(g, c);
    if (g >= window_first && g <= window_last)
      window_rows = window_rows + rows;
    group_count = g + 1;
  endfunction

  // ==========================================================================
  // Planner thread
  // ==========================================================================

  // Every planning step runs in this one thread, called through the small
  // tasks below, so that its code exists once in a compiled bench.
  task automatic run_planner(int request);
    plan_request = request;
    plan_busy    = 1'b1;
    wait (!plan_busy);
  endtask

  // Each process draws from its own generator, so every process that draws
  // is seeded from the run's seed the first time it runs.
  initial begin : planner
    int widths [COLUMNS];
    plan_busy = 1'b0;
    forever begin
      wait (plan_busy);
      if (!planner_seeded) begin
        void'($urandom(seed + 1000));
        planner_seeded = 1'b1;
      end
      case (plan_request)
        PLAN_GROUP:
          plan_group(plan_arg[0]);
        PLAN_PRELOAD:
          for (int c = 0; c < COLUMNS; c++)
            preload_dictionary(c, plan_arg[0], plan_arg[1]);
        PLAN_SCHEDULE:
          for (int c = 0; c < COLUMNS; c++)
            if (plan_arg[0] < 0 || plan_arg[0] == c)
              queue_dictionary(c, plan_arg[1], plan_arg[2], plan_arg[3], plan_arg[4]);
        PLAN_CONFIG: begin
          for (int c = 0; c < COLUMNS; c++)
            widths[c] = plan_arg[1 + c];
          randomize_group(plan_arg[0], widths, 1'(plan_arg[5]));
        end
        PLAN_CODES:
          for (int c = 0; c < COLUMNS; c++)
            if (plan_arg[1] < 0 || plan_arg[1] == c)
              generate_codes(plan_arg[0], c, plan_arg[2]);
        PLAN_DICT_BEAT:
          push_dict_beat(plan_arg[0], plan_data);
        default:
          fail("unknown planner request");
      endcase
      plan_busy = 1'b0;
    end
  end

  task automatic plan(int g);
    plan_arg[0] = g;
    run_planner(PLAN_GROUP);
  endtask

  task automatic preload_all(int beats, int density);
    plan_arg[0] = beats;
    plan_arg[1] = density;
    run_planner(PLAN_PRELOAD);
  endtask

  task automatic schedule_dictionary(int c, int beats, int first_after, int spacing, int density);
    plan_arg[0] = c;
    plan_arg[1] = beats;
    plan_arg[2] = first_after;
    plan_arg[3] = spacing;
    plan_arg[4] = density;
    run_planner(PLAN_SCHEDULE);
  endtask

  task automatic schedule_all(int first_after, int spacing, int density);
    schedule_dictionary(-1, 8, first_after, spacing, density);
  endtask

  task automatic random_group(int g, int widths [COLUMNS], bit allow_dict);
    plan_arg[0] = g;
    for (int c = 0; c < COLUMNS; c++)
      plan_arg[1 + c] = widths[c];
    plan_arg[5] = int'(allow_dict);
    run_planner(PLAN_CONFIG);
  endtask

  task automatic fill_codes(int g, int c, int style);
    plan_arg[0] = g;
    plan_arg[1] = c;
    plan_arg[2] = style;
    run_planner(PLAN_CODES);
  endtask

  task automatic random_codes(int g);
    fill_codes(g, -1, CODES_MIXED);
  endtask

  task automatic dictionary_beat(int c, logic [255:0] data);
    plan_arg[0] = c;
    plan_data   = data;
    run_planner(PLAN_DICT_BEAT);
  endtask

  // ==========================================================================
  // Group configurations and codes
  // ==========================================================================

  function automatic int new_group(int rows);
    int g;
    g = group_alloc;
    if (g >= MAX_GROUPS - 1)
      fail("too many groups planned");
    group_alloc++;
    group_cfg[g]         = '0;
    group_cfg[g].rows_m1 = 16'(rows - 1);
    for (int c = 0; c < COLUMNS; c++) begin
      group_cfg[g].column[c].width_m1 = 5'd31;
      last_fault[g][c] = 0;
    end
    group_committed[g] = 1'b0;
    cmd_written[g]     = 1'b0;
    cmd_cycle[g]       = -1;
    first_cycle[g]     = -1;
    plan_selected[g]   = -1;
    for (int c = 0; c < COLUMNS; c++)
      first_taken[g][c] = 1'b0;
    return g;
  endfunction

  function automatic column_config_t random_column(int width, bit allow_dict);
    column_config_t cc;
    logic [31:0]    mask;
    logic [31:0]    a;
    logic [31:0]    b;
    mask        = width_mask(width);
    a           = $urandom & mask;
    b           = $urandom & mask;
    cc          = '0;
    cc.width_m1 = 5'(width - 1);
    cc.lo       = (a < b) ? a : b;
    cc.hi       = (a < b) ? b : a;
    if (percent(10)) begin
      cc.lo = (a < b) ? b : a;
      cc.hi = (a < b) ? a : b;
    end
    cc.eq0      = $urandom & mask;
    cc.eq1      = $urandom & mask;
    cc.range_en = 1'(percent(50));
    cc.eq0_en   = 1'(percent(25));
    cc.eq1_en   = 1'(percent(25));
    cc.dict_en  = allow_dict ? 1'(percent(40)) : 1'b0;
    cc.invert   = 1'(percent(20));
    return cc;
  endfunction

  function automatic void randomize_group(int g, int widths [COLUMNS], bit allow_dict);
    for (int c = 0; c < COLUMNS; c++)
      group_cfg[g].column[c] = random_column(widths[c], allow_dict);
    group_cfg[g].combine_or = 1'(percent(30));
    group_cfg[g].col_en     = 4'($urandom);
    group_cfg[g].rid_base   = percent(15) ? (32'hFFFF_FF00 | 32'($urandom_range(255))) : $urandom;
  endfunction

  function automatic logic [31:0] interesting_code(column_config_t cc);
    logic [31:0] mask;
    mask = width_mask(int'(cc.width_m1) + 1);
    case ($urandom_range(11))
      0:       return 32'd0;
      1:       return mask;
      2:       return cc.lo & mask;
      3:       return (cc.lo - 1) & mask;
      4:       return (cc.lo + 1) & mask;
      5:       return cc.hi & mask;
      6:       return (cc.hi - 1) & mask;
      7:       return (cc.hi + 1) & mask;
      8:       return cc.eq0 & mask;
      9:       return cc.eq1 & mask;
      10:      return 32'd2047 & mask;
      default: return 32'd2048 & mask;
    endcase
  endfunction

  function automatic void generate_codes(int g, int c, int style);
    column_config_t cc;
    logic [31:0]    mask;
    logic [31:0]    dict_top;
    int             rows;
    cc       = group_cfg[g].column[c];
    mask     = width_mask(int'(cc.width_m1) + 1);
    dict_top = (mask < 32'd2047) ? mask : 32'd2047;
    rows     = int'(group_cfg[g].rows_m1) + 1;
    for (int r = 0; r < rows; r++) begin
      case (style)
        CODES_MIXED:
          if (percent(35))
            code_buf[c][r] = interesting_code(cc);
          else if (cc.dict_en && percent(70))
            code_buf[c][r] = $urandom_range(dict_top);
          else
            code_buf[c][r] = $urandom & mask;
        CODES_DICT:
          if (percent(85))
            code_buf[c][r] = $urandom_range(dict_top);
          else
            code_buf[c][r] = $urandom & mask;
        CODES_EQUAL:
          if (percent(50))
            code_buf[c][r] = cc.eq0 & mask;
          else if (percent(80))
            code_buf[c][r] = cc.eq1 & mask;
          else
            code_buf[c][r] = $urandom & mask;
        default:
          code_buf[c][r] = $urandom & mask;
      endcase
    end
  endfunction


  // ==========================================================================
  // Epochs (every core reset starts a new one)
  // ==========================================================================

  function automatic void start_epoch();
    epoch_first = group_count;
    commit_next = group_count;
    for (int c = 0; c < COLUMNS; c++) begin
      stream[column_index_t'(c)].delete();
      dict_after[column_index_t'(c)].delete();
      dict_data[column_index_t'(c)].delete();
      dict_count[c]    = 0;
      dict_parity[c]   = 0;
      dict_known[c][0] = '0;
      dict_known[c][1] = '0;
      chain_start[c]   = -1_000_000;
      in_waiting[c]    = 1'b0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      expected[output_index_t'(o)].delete();
      out_pending[o] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Column drivers
  // ==========================================================================

  // The unpacker start of a block is not seen at the ports. It is taken as the
  // acceptance of the beat that holds the block's last bit, and no earlier than
  // one cycle after the column's previous block. That is never later than the
  // real start, so the measured latency is an upper bound.
  function automatic void accept_beat(int c);
    beat_t  item;
    longint start;
    longint block;
    if (stream[column_index_t'(c)].size() == 0) begin
      fail($sformatf("in%0d accepted a beat the bench did not present", c));
      return;
    end
    item = stream[column_index_t'(c)].pop_front();
    if (!item.dict) begin
      if (item.first && int'(item.group) == window_first && window_start < 0)
        window_start = cycle;
      if (item.first) begin
        first_taken[int'(item.group)][c] = 1'b1;
        first_cycle[int'(item.group)]    = cycle;
      end
      for (int k = 0; k < int'(item.block_count); k++) begin
        block = longint'(item.block_first) + k;
        start = (cycle > chain_start[c] + 1) ? cycle : chain_start[c] + 1;
        chain_start[c] = start;
        block_start[block * COLUMNS + c] = start;
      end
    end
  endfunction

  // handshakes are sampled half a cycle ahead of the edge that takes them
  function automatic void sample_input(int c);
    logic handshake;
    handshake = in_valid[c] & in_ready[c];
    in_taken[c] = 1'b0;
    if (!checking)
      return;
    if (in_ready[c] === 1'bx || in_ready[c] === 1'bz) begin
      fail($sformatf("in%0d_ready is unknown", c));
      return;
    end
    if (core_in_reset()) begin
      if (handshake === 1'b1)
        fail($sformatf("in%0d handshake while the core reset is asserted", c));
      return;
    end

    // A beat can still be taken in the two cycles before the internal reset
    // asserts. Its rows are dropped, so the bench keeps it for the next epoch.
    if (!rst_n)
      return;
    if (handshake === 1'b1) begin
      in_taken[c] = 1'b1;
      accept_beat(c);
    end
  endfunction

  function automatic void present_input(int c);
    beat_t item;
    if (!driver_seeded[c]) begin
      void'($urandom(seed + 100 + c));
      driver_seeded[c] = 1'b1;
    end
    if (in_taken[c])
      in_waiting[c] = 1'b0;
    if (in_waiting[c] && stream[column_index_t'(c)].size() > 0) begin
      item         = stream[column_index_t'(c)][0];
      in_valid[c]  = 1'b1;
      in_data[c]   = item.data;
      in_dict[c]   = item.dict;
      in_last[c]   = item.last;
      return;
    end
    in_waiting[c] = 1'b0;
    in_valid[c]   = 1'b0;
    if (!inputs_enabled || stream[column_index_t'(c)].size() == 0)
      return;
    item = stream[column_index_t'(c)][0];
    if (item.first && hold_for_commit && !group_committed[item.group])
      return;
    if (gap_pct[c] > 0 && percent(gap_pct[c]))
      return;
    in_valid[c]   = 1'b1;
    in_data[c]    = item.data;
    in_dict[c]    = item.dict;
    in_last[c]    = item.last;
    in_waiting[c] = 1'b1;
  endfunction

  for (genvar c = 0; c < COLUMNS; c++) begin : column_driver
    always @(negedge clk)
      sample_input(c);

    always @(posedge clk) begin
      #(DRIVE_DELAY);
      present_input(c);
    end
  end

  // ==========================================================================
  // Output monitors and scoreboard
  // ==========================================================================

  function automatic void check_beat(int o);
    expect_t want;
    if (expected[output_index_t'(o)].size() == 0) begin
      fail($sformatf("%s extra beat count=%0d last=%0d data=%h", port_name(o), port_count[o],
                     port_last[o], port_data[o]));
      return;
    end
    want = expected[output_index_t'(o)].pop_front();
    beats_checked[o]++;
    if (o != BMP && port_count[o] !== want.count)
      fail($sformatf("%s group %0d count %0d, expected %0d", port_name(o), want.group, port_count[o],
                     want.count));
    if (port_last[o] !== want.last)
      fail($sformatf("%s group %0d last %0d, expected %0d", port_name(o), want.group, port_last[o],
                     want.last));
    if (port_data[o] !== want.data)
      fail($sformatf("%s group %0d data %h, expected %h", port_name(o), want.group, port_data[o],
                     want.data));
    if (o == 0 && want.last && int'(want.group) == window_last)
      window_end = cycle;
  endfunction

  function automatic void measure_latency(int o);
    longint block;
    longint start;
    longint latency;
    if (expected[output_index_t'(o)].size() == 0 || o == BMP)
      return;
    if (expected[output_index_t'(o)][0].block == '1)
      return;
    block = longint'(expected[output_index_t'(o)][0].block);
    start = -1;
    for (int c = 0; c < COLUMNS; c++) begin
      if (!block_start.exists(block * COLUMNS + c)) begin
        fail($sformatf("%s group %0d beat valid before its input was taken on in%0d", port_name(o),
                       expected[output_index_t'(o)][0].group, c));
        return;
      end
      if (block_start[block * COLUMNS + c] > start)
        start = block_start[block * COLUMNS + c];
    end
    latency = cycle - start;
    if (latency > max_latency)
      max_latency = latency;
  endfunction

  function automatic void check_order(int o);
    int g;
    if (!order_check || expected[output_index_t'(o)].size() == 0)
      return;
    g = int'(expected[output_index_t'(o)][0].group);
    if (!cmd_written[g])
      fail($sformatf("%s presents a beat of group %0d before its commit was written", port_name(o), g));
  endfunction

  function automatic void sample_output(int o);
    logic [260:0] beat;
    logic         valid;
    logic         ready;
    valid = port_valid[o];
    ready = port_ready[o];
    beat  = {port_data[o], (o == BMP) ? 4'd0 : port_count[o], port_last[o]};
    if (!checking)
      return;
    if (core_in_reset()) begin
      if ((valid & ready) === 1'b1)
        fail($sformatf("%s handshake while the core reset is asserted", port_name(o)));
      out_pending[o] = 1'b0;
      return;
    end
    if (o >= RID && (valid & ready) === 1'b1)
      count_result(o);

    // beats that leave before the internal reset asserts belong to the old epoch
    if (!rst_n) begin
      out_pending[o] = 1'b0;
      return;
    end
    if (valid !== 1'b1) begin
      if (valid !== 1'b0)
        fail($sformatf("%s_valid is unknown", port_name(o)));
      else if (out_pending[o])
        fail($sformatf("%s_valid fell before the beat was taken", port_name(o)));
      out_pending[o] = 1'b0;
      return;
    end
    if (!out_pending[o]) begin
      out_pending[o] = 1'b1;
      out_held[o]    = beat;
      measure_latency(o);
      check_order(o);
    end else if (beat !== out_held[o]) begin
      fail($sformatf("%s beat changed while waiting for ready", port_name(o)));
      out_held[o] = beat;
    end
    if (ready) begin
      check_beat(o);
      out_pending[o] = 1'b0;
      last_progress  = cycle;
    end
  endfunction

  function automatic void drive_ready(int o);
    if (!monitor_seeded[o]) begin
      void'($urandom(seed + 200 + o));
      monitor_seeded[o] = 1'b1;
    end
    case (ready_mode[o])
      READY_NEVER:
        port_ready[o] = 1'b0;
      READY_RANDOM: begin
        // long stalls now and then, so that the output FIFO fills
        if (ready_burst[o] > 0) begin
          ready_burst[o]--;
          port_ready[o] = 1'b0;
        end else if (percent(2)) begin
          ready_burst[o] = $urandom_range(200, 20);
          port_ready[o]  = 1'b0;
        end else begin
          port_ready[o] = 1'(percent(ready_pct[o]));
        end
      end
      default:
        port_ready[o] = 1'b1;
    endcase
  endfunction

  for (genvar o = 0; o < OUTPUTS; o++) begin : output_monitor
    always @(negedge clk)
      sample_output(o);

    always @(posedge clk) begin
      #(DRIVE_DELAY);
      drive_ready(o);
    end
  end

  // ==========================================================================
  // Core reset and port edges
  // ==========================================================================

  // rst_n passes two clk stages in both directions, scan_mode bypasses them
  always @(posedge clk) begin
    reset_stage  <= rst_n;
    reset_sync_n <= reset_stage;
    if (reset_sync_n && !reset_stage)
      result_epoch <= result_epoch + 1;
  end

  // STATUS.CORE_RESET and the clear of GROUP_RESULT follow the internal
  // reset through two hclk flops, and the epoch is passed along with it
  always @(posedge hclk) begin
    bus_reset_stage <= !reset_sync_n;
    bus_core_reset  <= bus_reset_stage;
    bus_epoch_stage <= result_epoch;
    bus_epoch       <= bus_epoch_stage;
  end

  always @(negedge hresetn)
    hreset_count++;

  function automatic bit core_in_reset();
    return scan_mode ? !rst_n : !reset_sync_n;
  endfunction

  function automatic logic port_flag(int i);
    return (i < COLUMNS) ? in_ready[i] : port_valid[i - COLUMNS];
  endfunction

  function automatic string flag_name(int i);
    return (i < COLUMNS) ? $sformatf("in%0d_ready", i) : $sformatf("%s_valid", port_name(i - COLUMNS));
  endfunction

  function automatic void note_change(int i);
    flag_changes[i]++;
    flag_changed_at[i] = $realtime;
  endfunction

  for (genvar c = 0; c < COLUMNS; c++) begin : ready_edges
    always @(in_ready[c])
      note_change(c);
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : valid_edges
    always @(port_valid[o])
      note_change(COLUMNS + o);
  end

  function automatic void check_reset_low();
    if (!checking || !core_in_reset())
      return;
    for (int i = 0; i < FLAGS; i++)
      if (port_flag(i) !== 1'b0)
        fail($sformatf("%s is %b while the core reset is asserted", flag_name(i), port_flag(i)));
  endfunction

  // Every ready and valid is sampled just after each rising edge and just
  // before the next one, and any change in between fails. With scan_mode set
  // rst_n reaches the port gates directly, so that cycle is not checked.
  initial begin : port_edges
    int unsigned after_edge [FLAGS];
    bit          watched;
    forever begin
      @(posedge clk);
      #(EDGE_GUARD);
      watched = checking && !scan_mode;
      for (int i = 0; i < FLAGS; i++)
        after_edge[i] = flag_changes[i];
      check_reset_low();
      #(period_ns - 2.0 * EDGE_GUARD);
      if (watched && !scan_mode)
        for (int i = 0; i < FLAGS; i++)
          if (flag_changes[i] != after_edge[i])
            fail($sformatf("%s changed at t=%0t between clock edges, reads %b before the next edge",
                           flag_name(i), flag_changed_at[i], port_flag(i)));
    end
  end

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  function automatic bit outstanding();
    for (int c = 0; c < COLUMNS; c++)
      if (stream[column_index_t'(c)].size() > 0)
        return 1'b1;
    for (int o = 0; o < OUTPUTS; o++)
      if (expected[output_index_t'(o)].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (checking && !ending) begin
      if (!outstanding() || !inputs_enabled)
        last_progress = cycle;
      if (cycle - last_progress > stall_limit) begin
        fail($sformatf("no output beat for %0d cycles with beats outstanding, %0d of %0d groups committed",
                       stall_limit, commit_next, group_count));
        for (int o = 0; o < OUTPUTS; o++)
          if (expected[output_index_t'(o)].size() > 0)
            fail($sformatf("%s still expects %0d beats, next of group %0d", port_name(o),
                           expected[output_index_t'(o)].size(), expected[output_index_t'(o)][0].group));
        for (int c = 0; c < COLUMNS; c++)
          if (stream[column_index_t'(c)].size() > 0)
            fail($sformatf("in%0d still holds %0d beats", c, stream[column_index_t'(c)].size()));
        end_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
        end_run();
      end
      if (errors > MAX_ERRORS) begin
        $display("BENCH FAIL error limit reached");
        end_run();
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  function automatic void drive_address(ahb_op_t op);
    ahb_hsel   = op.sel;
    ahb_haddr  = op.addr;
    ahb_htrans = op.trans;
    ahb_hwrite = op.write;
    ahb_hsize  = op.size;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
  endfunction

  function automatic void drive_idle();
    ahb_hsel   = 1'b0;
    ahb_haddr  = 12'($urandom);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
  endfunction

  // Runs ahb_ops back to back with standard pipelining. With 'aligned' set the
  // first address phase goes out at once, which the caller uses right after an edge.
  task automatic ahb_execute(input bit aligned);
    bus_aligned = aligned;
    bus_busy    = 1'b1;
    wait (!bus_busy);
  endtask

  initial begin : bus_master
    bus_busy = 1'b0;
    forever begin
      wait (bus_busy);
      bus_transfers(bus_aligned);
      bus_busy = 1'b0;
    end
  end

  task automatic bus_transfers(input bit aligned);
    int          addr_op;
    int          data_op;
    int          waits;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    logic        core;
    int          epoch;
    realtime     sampled;

    ahb_rdata.delete();
    ahb_error.delete();
    ahb_when.delete();
    ahb_core.delete();
    ahb_epoch.delete();
    if (!aligned) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    addr_op = 0;
    data_op = -1;
    waits   = 0;
    drive_address(ahb_ops[0]);

    forever begin
      @(negedge hclk);
      ready   = ahb_hreadyout;
      resp    = ahb_hresp;
      rdata   = ahb_hrdata;
      core    = bus_core_reset;
      epoch   = bus_epoch;
      sampled = $realtime;
      @(posedge hclk);
      #(DRIVE_DELAY);

      // wait state, allowed only as the first cycle of an ERROR response
      if (ready !== 1'b1) begin
        waits++;
        if (data_op < 0)
          fail("hreadyout low with no transfer in its data phase");
        else if (resp !== 1'b1)
          fail($sformatf("wait state without ERROR on address %h", ahb_ops[data_op].addr));
        if (waits > 4) begin
          fail("register port stuck in wait states");
          break;
        end
        continue;
      end

      if (data_op >= 0) begin
        ahb_rdata.push_back(rdata);
        ahb_error.push_back(resp);
        ahb_when.push_back(sampled);
        ahb_core.push_back(core);
        ahb_epoch.push_back(epoch);
        if (resp === 1'b0 && result_read(ahb_ops[data_op]))
          note_result(rdata, core, epoch, sampled);
        if (resp === 1'b1 && waits != 1)
          fail($sformatf("ERROR response on address %h is not two cycles", ahb_ops[data_op].addr));
        if (resp !== 1'b1 && resp !== 1'b0)
          fail("hresp is unknown");
      end else if (resp !== 1'b0) begin
        fail("hresp high with no transfer in its data phase");
      end
      waits = 0;

      data_op = addr_op;
      if (data_op >= 0)
        ahb_hwdata = ahb_ops[data_op].write ? ahb_ops[data_op].wdata : $urandom;
      if (addr_op >= 0 && addr_op + 1 < ahb_ops.size()) begin
        addr_op++;
        drive_address(ahb_ops[addr_op]);
      end else begin
        addr_op = -1;
        drive_idle();
      end
      if (data_op < 0)
        break;
    end
  endtask

  task automatic ahb_acquire();
    while (ahb_lock)
      @(posedge hclk);
    ahb_lock = 1'b1;
    ahb_ops.delete();
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  function automatic void op_write(logic [11:0] addr, logic [31:0] data);
    ahb_ops.push_back('{sel: 1'b1, trans: HTRANS_NONSEQ, write: 1'b1, size: 3'd2, addr: addr, wdata: data});
  endfunction

  function automatic void op_read(logic [11:0] addr);
    ahb_ops.push_back('{sel: 1'b1, trans: HTRANS_NONSEQ, write: 1'b0, size: 3'd2, addr: addr, wdata: '0});
  endfunction

  function automatic void op_raw(logic sel, logic [1:0] trans, logic write, logic [2:0] size,
                                 logic [11:0] addr, logic [31:0] data);
    ahb_ops.push_back('{sel: sel, trans: trans, write: write, size: size, addr: addr, wdata: data});
  endfunction

  function automatic void expect_okay(string what);
    for (int i = 0; i < ahb_error.size(); i++)
      if (ahb_error[i] !== 1'b0)
        fail($sformatf("%s: transfer %0d got ERROR", what, i));
    if (ahb_error.size() != ahb_ops.size())
      fail($sformatf("%s: %0d of %0d transfers completed", what, ahb_error.size(), ahb_ops.size()));
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_acquire();
    op_write(addr, data);
    ahb_execute(1'b0);
    expect_okay($sformatf("write %h", addr));
    ahb_release();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_acquire();
    op_read(addr);
    ahb_execute(1'b0);
    expect_okay($sformatf("read %h", addr));
    data = ahb_rdata.size() > 0 ? ahb_rdata[0] : 'x;
    ahb_release();
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[0])
        return;
    end
    fail("STATUS.BUSY did not fall");
  endtask

  task automatic command(logic [31:0] cmd);
    reg_write(ADDR_CMD, cmd);
    wait_not_busy();
  endtask

  // status and error bits cross through two flops each, so give them time to settle
  task automatic settle();
    repeat (6)
      @(posedge hclk);
  endtask

  // staging writes carry noise in the unused bits
  function automatic void stage_ops(int g);
    group_config_t cfg;
    column_config_t cc;
    cfg = group_cfg[g];
    op_write(ADDR_ROWS, {16'($urandom), cfg.rows_m1});
    op_write(ADDR_RID_BASE, cfg.rid_base);
    op_write(ADDR_COMBINE, {24'($urandom), cfg.col_en, 3'($urandom), cfg.combine_or});
    for (int c = 0; c < COLUMNS; c++) begin
      cc = cfg.column[c];
      op_write(column_address(c, 'h00), {19'($urandom), cc.invert, cc.dict_en, cc.eq1_en, cc.eq0_en,
                                         cc.range_en, 3'($urandom), cc.width_m1});
      op_write(column_address(c, 'h04), cc.lo);
      op_write(column_address(c, 'h08), cc.hi);
      op_write(column_address(c, 'h0C), cc.eq0);
      op_write(column_address(c, 'h10), cc.eq1);
    end
  endfunction

  task automatic stage_group(int g);
    ahb_acquire();
    stage_ops(g);
    ahb_execute(1'b0);
    expect_okay($sformatf("staging group %0d", g));
    ahb_release();
  endtask

  task automatic check_staged(int g, string what);
    group_config_t cfg;
    column_config_t cc;
    cfg = group_cfg[g];
    reg_check(ADDR_ROWS, {16'd0, cfg.rows_m1}, what);
    reg_check(ADDR_RID_BASE, cfg.rid_base, what);
    reg_check(ADDR_COMBINE, {24'd0, cfg.col_en, 3'd0, cfg.combine_or}, what);
    for (int c = 0; c < COLUMNS; c++) begin
      cc = cfg.column[c];
      reg_check(column_address(c, 'h00), {19'd0, cc.invert, cc.dict_en, cc.eq1_en, cc.eq0_en,
                                          cc.range_en, 3'd0, cc.width_m1}, what);
      reg_check(column_address(c, 'h04), cc.lo, what);
      reg_check(column_address(c, 'h08), cc.hi, what);
      reg_check(column_address(c, 'h0C), cc.eq0, what);
      reg_check(column_address(c, 'h10), cc.eq1, what);
    end
  endtask

  // ==========================================================================
  // Group results
  // ==========================================================================

  function automatic longint result_key(int epoch, int index);
    return longint'(epoch) * 65536 + longint'(index);
  endfunction

  function automatic logic [31:0] result_word(int index, int selected);
    return {8'(index), 1'b1, 6'd0, 17'(selected)};
  endfunction

  function automatic int groups_ended();
    return (count_epoch == result_epoch) ? rid_closed : 0;
  endfunction

  function automatic bit result_read(ahb_op_t op);
    return op.sel && op.trans[1] && !op.write && op.size == 3'd2 && op.addr == ADDR_RESULT;
  endfunction

  // GROUP counts modulo 256, so it names the latest group of that number up
  // to one past the groups ended on the row-ID stream
  function automatic int result_index(int epoch, logic [7:0] number);
    int index;
    int closed;
    closed = epoch_closed.exists(epoch) ? epoch_closed[epoch] : 0;
    index = int'(number);
    while (index + 256 <= closed + 1)
      index += 256;
    return index;
  endfunction

  // Every group gets its SELECTED from the row IDs it sends, and the ones of
  // its bitmap and the bench's own plan must give the same number.
  function automatic void count_result(int o);
    longint key;
    int     g;
    if (count_epoch != result_epoch) begin
      count_epoch = result_epoch;
      rid_rows    = 0;
      bmp_rows    = 0;
      rid_closed  = 0;
      bmp_closed  = 0;
    end

    // bitmap
    if (o == BMP) begin
      bmp_rows += $countones(port_data[o]);
      if (port_last[o] !== 1'b1)
        return;
      key = result_key(count_epoch, bmp_closed);
      bmp_selected[key] = bmp_rows;
      if (rid_selected.exists(key) && rid_selected[key] != bmp_rows)
        fail($sformatf("group %0d of epoch %0d: %0d row IDs but %0d bitmap ones", bmp_closed, count_epoch,
                       rid_selected[key], bmp_rows));
      bmp_closed++;
      bmp_rows = 0;
      return;
    end

    // row IDs
    rid_rows += int'(port_count[o]);
    if (port_last[o] !== 1'b1)
      return;
    key = result_key(count_epoch, rid_closed);
    rid_selected[key] = rid_rows;
    rid_ended[key]    = $realtime + 0.5 * period_ns;
    if (bmp_selected.exists(key) && bmp_selected[key] != rid_rows)
      fail($sformatf("group %0d of epoch %0d: %0d row IDs but %0d bitmap ones", rid_closed, count_epoch,
                     rid_rows, bmp_selected[key]));
    if (expected[output_index_t'(RID)].size() > 0 && expected[output_index_t'(RID)][0].block != '1) begin
      g = int'(expected[output_index_t'(RID)][0].group);
      if (plan_selected[g] >= 0 && plan_selected[g] != rid_rows)
        fail($sformatf("group %0d sent %0d row IDs, the plan selects %0d rows", g, rid_rows, plan_selected[g]));
    end
    rid_closed++;
    epoch_closed[count_epoch] = rid_closed;
    rid_rows = 0;
    settle_results(key);
  endfunction

  function automatic void compare_result(longint key, logic [31:0] value, realtime when);
    logic [31:0] want;
    want = result_word(int'(key % 65536), rid_selected[key]);
    if (value !== want)
      fail($sformatf("GROUP_RESULT read %h at t=%0t, group %0d of the streams gives %h", value, when,
                     key % 65536, want));
  endfunction

  // Checks one read. A read that names a group not yet ended on the row-ID
  // stream waits until it ends.
  function automatic void note_result(logic [31:0] value, logic in_reset, int epoch, realtime when);
    int     index;
    longint key;
    if (epoch != shown_epoch) begin
      shown_epoch  = epoch;
      shown_index  = -1;
      shown_hreset = hreset_count;
    end
    if ($isunknown(value)) begin
      fail($sformatf("GROUP_RESULT read %h at t=%0t", value, when));
      return;
    end
    if (in_reset) begin
      if (value != '0)
        fail($sformatf("GROUP_RESULT read %h at t=%0t, in a cycle where STATUS.CORE_RESET reads 1", value, when));
      return;
    end

    // no group yet, or cleared by hresetn
    if (!value[23]) begin
      if (value != '0)
        fail($sformatf("GROUP_RESULT read %h at t=%0t, VALID 0 with other bits set", value, when));
      else if (shown_index >= 0 && shown_hreset == hreset_count)
        fail($sformatf("GROUP_RESULT read 0 at t=%0t after it showed group %0d", when, shown_index));
      return;
    end

    if (value[22:17] != '0)
      fail($sformatf("GROUP_RESULT read %h at t=%0t, bits 22:17 set", value, when));
    index = result_index(epoch, value[31:24]);
    if (index < shown_index)
      fail($sformatf("GROUP_RESULT read group %0d at t=%0t after group %0d", index, when, shown_index));
    else
      shown_index = index;
    shown_hreset = hreset_count;
    shown_log.push_back(index);
    key = result_key(epoch, index);
    if (rid_selected.exists(key)) begin
      compare_result(key, value, when);
    end else begin
      late_key.push_back(key);
      late_value.push_back(value);
      late_when.push_back(when);
    end
  endfunction

  function automatic void settle_results(longint key);
    for (int i = late_key.size() - 1; i >= 0; i--) begin
      if (late_key[i] != key)
        continue;
      compare_result(key, late_value[i], late_when[i]);
      late_key.delete(i);
      late_value.delete(i);
      late_when.delete(i);
    end
  endfunction

  function automatic void unsettled_results();
    for (int i = 0; i < late_key.size(); i++)
      fail($sformatf("GROUP_RESULT read %h at t=%0t names group %0d of epoch %0d, which never ended on the row-ID stream",
                     late_value[i], late_when[i], late_key[i] % 65536, late_key[i] / 65536));
    late_key.delete();
    late_value.delete();
    late_when.delete();
  endfunction

  // Group shown by read j of the last transfers, -1 for 0, a reset or another epoch
  function automatic int read_index(int j);
    if (!result_read(ahb_ops[j]) || ahb_error[j] !== 1'b0 || ahb_core[j] || ahb_epoch[j] != result_epoch ||
        ahb_rdata[j][23] !== 1'b1)
      return -1;
    return result_index(ahb_epoch[j], ahb_rdata[j][31:24]);
  endfunction

  // Each group that has ended must be shown by the reads of the last
  // transfers no later than RESULT_HCLK cycles after its last row-ID beat, or
  // than 'floor'. A later group shown instead also counts.
  function automatic int confirmed_result();
    if (confirmed_epoch != result_epoch) begin
      confirmed_epoch  = result_epoch;
      result_confirmed = -1;
    end
    return result_confirmed;
  endfunction

  function automatic void confirm_results(realtime floor, string what);
    realtime deadline;
    int      newest;
    int      verdict;
    newest = groups_ended() - 1;
    for (int i = confirmed_result() + 1; i <= newest; i++) begin
      deadline = rid_ended[result_key(result_epoch, i)] + RESULT_HCLK * HCLK_PERIOD;
      if (deadline < floor)
        deadline = floor;
      verdict = 0;
      for (int j = 0; j < ahb_rdata.size() && verdict == 0; j++) begin
        if (read_index(j) >= i)
          verdict = 1;
        else if (result_read(ahb_ops[j]) && ahb_when[j] - HCLK_HALF > deadline)
          verdict = 2;
      end
      if (verdict == 0)
        return;
      if (verdict == 2)
        fail($sformatf("%s: group %0d not shown in GROUP_RESULT by t=%0t", what, i, deadline));
      result_confirmed = i;
    end
  endfunction

  // reads GROUP_RESULT in every hclk cycle until every group ended so far is shown
  task automatic poll_results(string what);
    int previous;
    while (confirmed_result() < groups_ended() - 1) begin
      ahb_acquire();
      for (int j = 0; j < POLL_READS; j++)
        op_read(ADDR_RESULT);
      ahb_execute(1'b0);
      expect_okay(what);
      previous = read_index(0);
      for (int j = 1; j < ahb_rdata.size(); j++) begin
        if (read_index(j) > previous)
          result_updates++;
        previous = read_index(j);
      end
      confirm_results(0.0, what);
      ahb_release();
    end
  endtask

  // once the streams are idle, GROUP_RESULT holds the last group ended
  function automatic logic [31:0] last_result();
    int last;
    last = groups_ended() - 1;
    return (last < 0) ? '0 : result_word(last, rid_selected[result_key(result_epoch, last)]);
  endfunction

  task automatic check_last_result(string what);
    reg_check(ADDR_RESULT, last_result(), what);
  endtask

  // ==========================================================================
  // Commit agent
  // ==========================================================================

  // A bank seen free in STATUS cannot be taken by anyone else, so every commit
  // made here succeeds.
  task automatic wait_bank_free(int g, output bit free);
    logic [31:0] status;
    int          bank;
    bank = group_parity[g];
    free = 1'b0;
    while (agent_run) begin
      reg_read(ADDR_STATUS, status);
      if (!status[1 + bank]) begin
        if (status[3] !== 1'(bank))
          fail($sformatf("STATUS.NEXT_BANK %0d before the commit of group %0d to bank %0d", status[3],
                         g, bank));
        free = 1'b1;
        return;
      end
      repeat (2)
        @(posedge hclk);
    end
  endtask

  task automatic commit_agent();
    int g;
    bit free;
    forever begin
      @(posedge hclk);
      if (agent_run && commit_next < group_count) begin
        agent_busy = 1'b1;
        g = commit_next;
        stage_group(g);
        wait_bank_free(g, free);
        if (free) begin
          cmd_written[g] = 1'b1;
          cmd_cycle[g]   = cycle;
          command(CMD_COMMIT);
          group_committed[g] = 1'b1;
          commit_next = g + 1;
        end
        agent_busy = 1'b0;
      end
    end
  endtask

  task automatic stop_agent();
    agent_run = 1'b0;
    while (agent_busy)
      @(posedge hclk);
  endtask

  task automatic wait_committed(int g);
    while (!group_committed[g])
      @(posedge hclk);
  endtask

  task automatic commit_group(int g);
    stage_group(g);
    cmd_written[g] = 1'b1;
    cmd_cycle[g]   = cycle;
    command(CMD_COMMIT);
    group_committed[g] = 1'b1;
    commit_next = g + 1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_core_reset();
    @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (4)
      @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (6)
      @(posedge clk);
    checking = 1'b1;
    release_core_reset();
    repeat (8)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while (outstanding()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_stream_below(int c, int beats);
    while (stream[column_index_t'(c)].size() >= beats)
      @(negedge clk);
  endtask

  // waits until every column has taken the row block that completes a waiting beat of output o
  task automatic wait_block_taken(int o, int beat, int limit);
    longint block;
    longint start;
    bit     taken;
    if (expected[output_index_t'(o)].size() <= beat) begin
      fail($sformatf("%s has no waiting beat %0d", port_name(o), beat + 1));
      return;
    end
    block = longint'(expected[output_index_t'(o)][beat].block);
    start = cycle;
    forever begin
      taken = 1'b1;
      for (int c = 0; c < COLUMNS; c++)
        if (!block_start.exists(block * COLUMNS + c))
          taken = 1'b0;
      if (taken)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%s stalled: row block of its waiting beat %0d (group %0d) not taken in %0d cycles",
                       port_name(o), beat + 1, expected[output_index_t'(o)][beat].group, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic finish_traffic(logic [31:0] want_error);
    wait_drained(int'(cycle_limit));
    repeat (64)
      @(negedge clk);
    settle();
    reg_check(ADDR_ERROR, want_error, "ERROR after traffic");
    reg_check(ADDR_STATUS, {28'd0, 1'(commit_next - epoch_first), 3'd0}, "STATUS after traffic");
    check_last_result("GROUP_RESULT after traffic");
  endtask

  function automatic void set_window(int first, int last);
    window_first      = first;
    window_last       = last;
    window_start      = -1;
    window_end        = -1;
    window_rows       = 0;
    report_throughput = 1'b1;
  endfunction


  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic test_workload();
    int widths [COLUMNS];
    int g;

    widths = '{32, 17, 8, 5};
    hold_for_commit = 1'b1;
    report_latency  = 1'b1;
    set_window(0, 1);
    preload_all(8, 75);

    // about half of the rows survive an AND over four columns
    g = new_group(MAX_ROWS);
    for (int c = 0; c < COLUMNS; c++)
      group_cfg[g].column[c].width_m1 = 5'(widths[c] - 1);
    group_cfg[g].col_en            = 4'b1111;
    group_cfg[g].rid_base          = 32'h0001_0000;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].lo       = 32'h0400_0000;
    group_cfg[g].column[0].hi       = 32'hF000_0000;
    group_cfg[g].column[1].dict_en  = 1'b1;
    group_cfg[g].column[2].eq0_en   = 1'b1;
    group_cfg[g].column[2].eq1_en   = 1'b1;
    group_cfg[g].column[2].eq0      = 32'h5A;
    group_cfg[g].column[2].eq1      = 32'hA5;
    group_cfg[g].column[2].invert   = 1'b1;
    group_cfg[g].column[3].range_en = 1'b1;
    group_cfg[g].column[3].lo       = 32'd3;
    group_cfg[g].column[3].hi       = 32'd30;
    group_cfg[g].column[3].dict_en  = 1'b1;
    fill_codes(g, 0, CODES_UNIFORM);
    fill_codes(g, 1, CODES_DICT);
    fill_codes(g, 2, CODES_UNIFORM);
    fill_codes(g, 3, CODES_UNIFORM);
    schedule_all(8, 8, 50);
    plan(g);

    // second group ORs two columns against the reloaded dictionaries
    g = new_group(MAX_ROWS);
    for (int c = 0; c < COLUMNS; c++)
      group_cfg[g].column[c].width_m1 = 5'(widths[c] - 1);
    group_cfg[g].combine_or         = 1'b1;
    group_cfg[g].col_en             = 4'b0101;
    group_cfg[g].rid_base           = 32'hFFFF_8000;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].hi       = 32'h3FFF_FFFF;
    group_cfg[g].column[1].dict_en  = 1'b1;
    group_cfg[g].column[2].dict_en  = 1'b1;
    group_cfg[g].column[3].eq0_en   = 1'b1;
    group_cfg[g].column[3].eq0      = 32'd7;
    fill_codes(g, 0, CODES_UNIFORM);
    fill_codes(g, 1, CODES_DICT);
    fill_codes(g, 2, CODES_UNIFORM);
    fill_codes(g, 3, CODES_UNIFORM);
    plan(g);

    // the preload is written while both groups are committed, ahead of the first code beat
    agent_run      = 1'b1;
    inputs_enabled = 1'b1;
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Selectivity
  // ==========================================================================

  // INVERT set on every column of six groups, on both banks in turn. A
  // column with no test passes every row, and a column with one test enabled
  // is still inverted: the range on column 0 in the second group, EQ0 on
  // column 2 in the third, and EQ1 and the dictionary on columns 1 and 2 in
  // the last two, swapped between them. Each bank also sees a column go
  // between a test and none.
  task automatic invert_cases();
    int widths [COLUMNS];
    int rows;
    int g;
    int eq1_column;
    int dict_column;

    widths = '{32, 5, 17, 1};
    for (int i = 0; i < 6; i++) begin
      rows = 301 + 34 * i;
      g = new_group(rows);
      random_group(g, widths, 1'b0);
      group_cfg[g].combine_or = (i == 3);
      group_cfg[g].col_en     = 4'b1111;
      for (int c = 0; c < COLUMNS; c++) begin
        group_cfg[g].column[c].range_en = 1'b0;
        group_cfg[g].column[c].eq0_en   = 1'b0;
        group_cfg[g].column[c].eq1_en   = 1'b0;
        group_cfg[g].column[c].invert   = 1'b1;
      end
      if (i == 1) begin
        group_cfg[g].column[0].range_en = 1'b1;
        group_cfg[g].column[0].lo       = 32'd0;
        group_cfg[g].column[0].hi       = 32'h7FFF_FFFF;
      end
      if (i == 2)
        group_cfg[g].column[2].eq0_en = 1'b1;
      eq1_column  = (i == 4) ? 1 : 2;
      dict_column = (i == 4) ? 2 : 1;
      if (i >= 4) begin
        group_cfg[g].column[eq1_column].eq1_en   = 1'b1;
        group_cfg[g].column[dict_column].dict_en = 1'b1;
      end
      random_codes(g);
      if (i == 1)
        fill_codes(g, 0, CODES_UNIFORM);
      if (i == 2)
        fill_codes(g, 2, CODES_EQUAL);

      // the dictionary beats go to the bank of this group, ahead of its codes
      if (i >= 4) begin
        fill_codes(g, eq1_column, CODES_EQUAL);
        fill_codes(g, dict_column, CODES_DICT);
        preload_all(8, 50);
      end
      plan(g);

      // the plan itself must show both outcomes
      if ((i == 0 || i == 3) ? (plan_selected[g] != rows) : (plan_selected[g] == 0 || plan_selected[g] == rows))
        fail($sformatf("bench plan selects %0d of %0d rows in inverted group %0d", plan_selected[g], rows, i));
    end
  endtask

  task automatic test_select();
    int widths [COLUMNS];
    int lengths [8];
    int g;

    hold_for_commit = 1'b1;

    // no row
    widths = '{32, 9, 20, 3};
    g = new_group(4000);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b0;
    group_cfg[g].col_en             = 4'b0001;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].eq0_en   = 1'b0;
    group_cfg[g].column[0].eq1_en   = 1'b0;
    group_cfg[g].column[0].invert   = 1'b0;
    group_cfg[g].column[0].lo       = 32'd5;
    group_cfg[g].column[0].hi       = 32'd4;
    random_codes(g);
    plan(g);

    // about one row in a hundred
    g = new_group(8000);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b0;
    group_cfg[g].col_en             = 4'b0001;
    group_cfg[g].column[0]          = '0;
    group_cfg[g].column[0].width_m1 = 5'd31;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].hi       = 32'h028F_5C28;
    random_codes(g);
    fill_codes(g, 0, CODES_UNIFORM);
    plan(g);

    // every row, no column enabled
    widths = '{1, 32, 7, 13};
    g = new_group(3001);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or = 1'b0;
    group_cfg[g].col_en     = 4'b0000;
    random_codes(g);
    plan(g);

    // no row, OR with no column enabled
    g = new_group(1000);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or = 1'b1;
    group_cfg[g].col_en     = 4'b0000;
    random_codes(g);
    plan(g);

    // every row through an inverted empty range
    widths = '{32, 32, 32, 32};
    g = new_group(2000);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b1;
    group_cfg[g].col_en             = 4'b1000;
    group_cfg[g].column[3]          = '0;
    group_cfg[g].column[3].width_m1 = 5'd31;
    group_cfg[g].column[3].range_en = 1'b1;
    group_cfg[g].column[3].lo       = 32'd1;
    group_cfg[g].column[3].invert   = 1'b1;
    random_codes(g);
    plan(g);

    invert_cases();

    // equality tests decide most rows, once in each bank
    widths = '{32, 6, 13, 24};
    for (int i = 0; i < 2; i++) begin
      g = new_group(1200 + 5 * i);
      random_group(g, widths, 1'b0);
      group_cfg[g].combine_or = 1'b0;
      group_cfg[g].col_en     = 4'b1111;
      for (int c = 0; c < COLUMNS; c++) begin
        group_cfg[g].column[c].range_en = 1'b0;
        group_cfg[g].column[c].eq0_en   = 1'b1;
        group_cfg[g].column[c].eq1_en   = 1'b1;
        group_cfg[g].column[c].invert   = 1'b0;
        if (group_cfg[g].column[c].eq1 == group_cfg[g].column[c].eq0)
          group_cfg[g].column[c].eq1[0] = !group_cfg[g].column[c].eq0[0];
      end
      fill_codes(g, -1, CODES_EQUAL);
      plan(g);
    end

    // Every row is selected, by four passing columns or by none enabled, so
    // only the end of each group limits the selection. Last blocks of 7 and
    // 1 rows alternate between the banks and then swap, and bits 3 to 10 of
    // ROWS_M1 take both values in each bank.
    lengths = '{167, 249, 1335, 483, 97, 79, 714, 1566};
    for (int i = 0; i < 8; i++) begin
      g = new_group(lengths[i]);
      random_group(g, widths, 1'b0);
      group_cfg[g].combine_or = 1'b0;
      group_cfg[g].col_en     = (i % 4 < 2) ? 4'b1111 : 4'b0000;
      for (int c = 0; c < COLUMNS; c++) begin
        group_cfg[g].column[c].range_en = 1'b0;
        group_cfg[g].column[c].eq0_en   = 1'b0;
        group_cfg[g].column[c].eq1_en   = 1'b0;
        group_cfg[g].column[c].invert   = 1'b0;
      end
      random_codes(g);
      plan(g);
    end

    // half of the rows over one whole group, which measures the rate
    widths = '{32, 32, 32, 32};
    g = new_group(MAX_ROWS);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b0;
    group_cfg[g].col_en             = 4'b0001;
    group_cfg[g].column[0]          = '0;
    group_cfg[g].column[0].width_m1 = 5'd31;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].hi       = 32'h7FFF_FFFF;
    random_codes(g);
    fill_codes(g, 0, CODES_UNIFORM);
    set_window(g, g);
    plan(g);

    // The issue goes on while every output has two credits, so with out0
    // stalled it stops only once seven beats of out0 are issued. The sparse
    // groups make that thousands of rows.
    ready_mode[0] = READY_NEVER;
    agent_run = 1'b1;
    inputs_enabled = 1'b1;
    wait_block_taken(0, 6, 4000);
    ready_mode[0] = READY_ALWAYS;
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Code widths and latency
  // ==========================================================================

  task automatic test_widths();
    int widths [COLUMNS];
    int sets [7][COLUMNS];
    int g;

    hold_for_commit = 1'b1;
    report_latency  = 1'b1;
    sets = '{'{32, 32, 32, 32}, '{1, 1, 1, 1}, '{5, 5, 5, 5}, '{8, 8, 8, 8},
             '{17, 17, 17, 17}, '{1, 5, 17, 32}, '{32, 8, 17, 1}};
    preload_all(8, 50);

    for (int i = 0; i < 7; i++) begin
      widths = sets[i];
      g = new_group((i == 6) ? 2047 : 2048);
      random_group(g, widths, 1'b1);
      if (i == 1 || i == 4) begin
        group_cfg[g].combine_or = 1'b0;
        group_cfg[g].col_en     = 4'b0000;
      end
      random_codes(g);
      if (i == 0)
        schedule_all(4, 6, 50);
      plan(g);
    end

    agent_run = 1'b1;
    inputs_enabled = 1'b1;
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Short groups
  // ==========================================================================

  task automatic test_short();
    int rows [18];
    int widths [COLUMNS];
    int g;

    rows = '{1, 1, 7, 9, 8, 15, 16, 17, 100, 257, 255, 256, 513, 1000, 1, 3, 31, 65};
    hold_for_commit = 1'b0;
    preload_all(8, 50);

    for (int i = 0; i < 18; i++) begin
      for (int c = 0; c < COLUMNS; c++)
        widths[c] = percent(30) ? 32 : $urandom_range(32, 1);
      g = new_group(rows[i]);
      random_group(g, widths, 1'b1);
      random_codes(g);
      if (i == 0)
        schedule_all(0, 1, 50);
      plan(g);
    end

    // groups arrive faster than commits, so the cursor waits for each bank
    agent_run = 1'b1;
    inputs_enabled = 1'b1;
    wait_stream_below(0, 40);
    gap_pct[2] = 20;
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Output backpressure
  // ==========================================================================

  task automatic test_stall();
    int widths [COLUMNS];
    int order [6];
    int g;

    hold_for_commit = 1'b0;
    order = '{2, RID, BMP, 0, 3, 1};
    preload_all(8, 50);

    for (int i = 0; i < 6; i++) begin
      for (int c = 0; c < COLUMNS; c++)
        widths[c] = percent(40) ? 32 : $urandom_range(32, 1);
      g = new_group($urandom_range(6000, 1500));
      random_group(g, widths, 1'b1);
      random_codes(g);
      if (i == 0)
        schedule_all(2, 5, 50);
      plan(g);
    end

    agent_run = 1'b1;
    inputs_enabled = 1'b1;

    // one output at a time is throttled
    for (int i = 0; i < 6 && outstanding(); i++) begin
      ready_mode[order[(i + seed) % 6]] = READY_RANDOM;
      ready_pct[order[(i + seed) % 6]]  = 35;
      repeat (1500)
        @(posedge clk);
      ready_mode[order[(i + seed) % 6]] = READY_ALWAYS;
    end
    finish_traffic('0);

    // Short dense groups with every output throttled, so that many groups end
    // with a full and a partial beat while earlier beats still wait. Planning
    // waits a clock edge after each group, because every planner call takes
    // delta cycles and the simulator limits them in one time step.
    for (int i = 0; i < 30; i++) begin
      for (int c = 0; c < COLUMNS; c++)
        widths[c] = $urandom_range(32, 1);
      g = new_group($urandom_range(300, 40));
      random_group(g, widths, 1'b0);
      group_cfg[g].combine_or         = 1'b0;
      group_cfg[g].col_en             = 4'b0001;
      group_cfg[g].column[0].range_en = 1'b1;
      group_cfg[g].column[0].eq0_en   = 1'b0;
      group_cfg[g].column[0].eq1_en   = 1'b0;
      group_cfg[g].column[0].invert   = 1'b0;
      group_cfg[g].column[0].lo       = '0;
      group_cfg[g].column[0].hi       = 32'(longint'(width_mask(widths[0])) * $urandom_range(85, 55) / 100);
      random_codes(g);
      fill_codes(g, 0, CODES_UNIFORM);
      plan(g);
      @(posedge clk);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      ready_mode[o] = READY_RANDOM;
      ready_pct[o]  = 50;
    end
    finish_traffic('0);
    for (int o = 0; o < OUTPUTS; o++)
      ready_mode[o] = READY_ALWAYS;
    full_fifo_case();
  endtask

  // One group of eight blocks makes exactly eight beats: three rows of its
  // first block, then every row. Its last block ends in a full and a partial
  // beat, which take the last two credits, so with the outputs held each
  // FIFO stands full and its write position is on the oldest beat.
  task automatic plan_eight_beats();
    int widths [COLUMNS];
    int g;

    for (int c = 0; c < COLUMNS; c++)
      widths[c] = 32;
    g = new_group(64);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b0;
    group_cfg[g].col_en             = 4'b0001;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].eq0_en   = 1'b0;
    group_cfg[g].column[0].eq1_en   = 1'b0;
    group_cfg[g].column[0].invert   = 1'b0;
    group_cfg[g].column[0].lo       = 32'd0;
    group_cfg[g].column[0].hi       = 32'h7FFF_FFFF;
    random_codes(g);
    for (int r = 0; r < 64; r++)
      code_buf[0][r] = (r >= 3 && r < LANES) ? (32'h8000_0000 | $urandom) : (32'h7FFF_FFFF & $urandom);
    plan(g);
    for (int o = 0; o < BMP; o++)
      if (expected[output_index_t'(o)].size() != 8)
        fail($sformatf("%s expects %0d beats of the group, the case needs 8", port_name(o),
                       expected[output_index_t'(o)].size()));
  endtask

  // Every output but the bitmap is held until its FIFO has stood full for a
  // while. A group of one beat after each release moves the write position
  // on, so that the full FIFO's oldest beat sits once in every entry.
  task automatic full_fifo_case();
    for (int shift = 0; shift < 8; shift++) begin
      for (int o = 0; o < BMP; o++)
        ready_mode[o] = READY_NEVER;
      plan_eight_beats();
      wait_block_taken(0, 7, 2000);
      repeat (40)
        @(negedge clk);
      for (int o = 0; o < BMP; o++)
        ready_mode[o] = READY_ALWAYS;
      plan_share(8, 100, 32);
      wait_drained(4000);
    end
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Dictionary cases
  // ==========================================================================

  task automatic test_dict();
    int           widths [COLUMNS];
    int           g;
    int           rows;
    logic [255:0] old_word;

    hold_for_commit = 1'b0;
    widths = '{32, 11, 12, 16};

    // back-to-back preload, closer than the source spacing
    preload_all(8, 50);

    // group 0 on bank 0, bank 1 loaded behind its first code beat
    g = new_group(2048);
    random_group(g, widths, 1'b1);
    for (int c = 0; c < COLUMNS; c++)
      group_cfg[g].column[c].dict_en = 1'b1;
    group_cfg[g].combine_or = 1'b0;
    group_cfg[g].col_en     = 4'b0011;
    for (int c = 0; c < COLUMNS; c++)
      fill_codes(g, c, CODES_DICT);
    schedule_all(0, 4, 50);
    plan(g);

    // group 1 on bank 1, with bank 0 reloaded in bursts of ten beats that wrap onto words 0 and 1
    g = new_group(1024);
    random_group(g, widths, 1'b1);
    for (int c = 0; c < COLUMNS; c++)
      group_cfg[g].column[c].dict_en = 1'b1;
    group_cfg[g].column[1].invert = 1'b1;
    group_cfg[g].col_en           = 4'b1110;
    group_cfg[g].combine_or       = 1'b1;
    for (int c = 0; c < COLUMNS; c++) begin
      fill_codes(g, c, CODES_DICT);
      schedule_dictionary(c, 10, 3 * c, 1, 50);
    end
    plan(g);

    // group 2 on bank 0, with three beats for bank 1 whose other words stay
    g = new_group(512);
    random_group(g, widths, 1'b1);
    for (int c = 0; c < COLUMNS; c++) begin
      group_cfg[g].column[c].dict_en = 1'b1;
      fill_codes(g, c, CODES_DICT);
      schedule_dictionary(c, 3, 1, 4, 50);
    end
    group_cfg[g].col_en = 4'b0101;
    plan(g);

    // group 3 on bank 1, with beats 0 to 6 for bank 0 inside and beat 7 right before group 4
    g = new_group(700);
    random_group(g, widths, 1'b1);
    for (int c = 0; c < COLUMNS; c++) begin
      group_cfg[g].column[c].dict_en = 1'b1;
      fill_codes(g, c, CODES_DICT);
      schedule_dictionary(c, 7, 0, 4, 50);
    end
    group_cfg[g].col_en = 4'b1010;
    plan(g);
    for (int c = 0; c < COLUMNS; c++) begin
      old_word = dict_bits[c][0][256*7 +: 256];
      dictionary_beat(c, ~old_word);
    end

    // group 4 opens with codes 1984 to 2047, read from the word written last
    rows = 300;
    g = new_group(rows);
    random_group(g, widths, 1'b1);
    for (int c = 0; c < COLUMNS; c++) begin
      group_cfg[g].column[c].dict_en  = 1'b1;
      group_cfg[g].column[c].range_en = 1'b0;
      group_cfg[g].column[c].eq0_en   = 1'b0;
      group_cfg[g].column[c].eq1_en   = 1'b0;
      fill_codes(g, c, CODES_DICT);
      for (int r = 0; r < LANES; r++)
        code_buf[c][r] = 32'd1984 + 32'($urandom_range(63));
    end
    group_cfg[g].col_en     = 4'b1111;
    group_cfg[g].combine_or = 1'b1;
    code_buf[0][8]  = 32'd2048;
    code_buf[0][9]  = 32'hFFFF_FFFF;
    code_buf[2][10] = 32'd4095;
    plan(g);

    // group 5 on bank 1 again, inverted codes above the dictionary
    g = new_group(600);
    random_group(g, widths, 1'b1);
    for (int c = 0; c < COLUMNS; c++) begin
      group_cfg[g].column[c].dict_en = 1'b1;
      group_cfg[g].column[c].invert  = 1'(c % 2);
      fill_codes(g, c, CODES_DICT);
    end
    group_cfg[g].col_en = 4'b1111;
    plan(g);

    agent_run = 1'b1;
    inputs_enabled = 1'b1;
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  // every group of the new epoch reads dictionaries written after the reset
  task automatic plan_after_reset(int groups, int rows);
    int widths [COLUMNS];
    int g;
    start_epoch();
    preload_all(8, 50);
    for (int i = 0; i < groups; i++) begin
      for (int c = 0; c < COLUMNS; c++)
        widths[c] = percent(50) ? 32 : $urandom_range(32, 1);
      g = new_group(rows);
      random_group(g, widths, 1'b1);
      random_codes(g);
      if (i == 0)
        schedule_all(1, 4, 50);
      plan(g);
    end
  endtask

  task automatic test_core_reset();
    int          widths [COLUMNS];
    int          g;
    int          words;

    hold_for_commit = 1'b0;
    widths = '{32, 32, 32, 32};
    preload_all(8, 50);
    for (int i = 0; i < 2; i++) begin
      g = new_group(i == 0 ? 16384 : 4096);
      random_group(g, widths, 1'b1);
      group_cfg[g].combine_or = 1'b0;
      group_cfg[g].col_en     = 4'b0000;
      random_codes(g);
      if (i == 0)
        schedule_all(0, 4, 50);
      plan(g);
    end

    // out1 stalled until its FIFO and the pipeline fill
    ready_mode[1] = READY_NEVER;
    agent_run = 1'b1;
    inputs_enabled = 1'b1;
    wait_committed(1);
    stop_agent();
    while (port_valid[1] !== 1'b1)
      @(posedge clk);
    repeat (200)
      @(posedge clk);

    // a commit refused now sets a clk flag that the reset must clear
    command(CMD_COMMIT);
    settle();
    reg_check(ADDR_ERROR, ERROR_REFUSED, "ERROR after a commit to a loaded bank");

    // RO_WRITE is an hclk flag, so the core reset keeps it
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ERROR, ERROR_REFUSED | ERROR_RO_WRITE, "ERROR after a write to ID");

    // a register write in the cycle that rst_n asserts still lands
    ahb_acquire();
    op_write(ADDR_RID_BASE, 32'hC0DE_0001);
    fork
      ahb_execute(1'b0);
      begin
        repeat (2)
          @(posedge hclk);
        @(posedge clk);
        #(RESET_DELAY);
        rst_n = 1'b0;
      end
    join
    expect_okay("write as rst_n asserts");
    ahb_release();

    // inputs stay valid through the reset and every output is ready
    plan_after_reset(3, 3000);
    repeat (5)
      @(posedge clk);
    ready_mode[1] = READY_ALWAYS;
    settle();
    reg_check(ADDR_RID_BASE, 32'hC0DE_0001, "write as rst_n asserts");
    reg_check(ADDR_STATUS, STATUS_CORE, "STATUS in core reset");
    reg_check(ADDR_ERROR, ERROR_RO_WRITE, "ERROR in core reset");

    // a commit held across the reset is aborted
    stage_group(epoch_first);
    reg_write(ADDR_CMD, CMD_COMMIT);
    reg_check(ADDR_STATUS, STATUS_CORE | STATUS_BUSY, "STATUS with a command held in core reset");
    repeat (30)
      @(posedge clk);
    release_core_reset();
    wait_not_busy();
    settle();
    reg_check(ADDR_ERROR, ERROR_ABORTED | ERROR_RO_WRITE, "ERROR after a commit held in core reset");
    reg_check(ADDR_STATUS, '0, "STATUS after core reset");
    check_staged(epoch_first, "staging registers across core reset");
    command(CMD_CLEAR);
    settle();
    reg_check(ADDR_ERROR, '0, "ERROR after CLEAR_ERRORS");

    // traffic of the new epoch, then a second reset in mid-traffic
    agent_run = 1'b1;
    wait_committed(epoch_first + 1);
    words = expected[output_index_t'(BMP)].size();
    while (expected[output_index_t'(BMP)].size() > words / 2)
      @(posedge clk);
    stop_agent();
    assert_core_reset();
    plan_after_reset(2, 2500);
    repeat (20)
      @(posedge clk);

    // register access in the first hclk cycle after rst_n rises
    @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_acquire();
    op_write(ADDR_COMBINE, 32'h0000_00A1);
    op_read(ADDR_COMBINE);
    ahb_execute(1'b1);
    expect_okay("access in the first cycle after rst_n");
    if (ahb_rdata.size() > 1 && ahb_rdata[1] !== 32'h0000_00A1)
      fail($sformatf("GROUP_COMBINE read %h in the first cycle after rst_n", ahb_rdata[1]));
    ahb_release();

    agent_run = 1'b1;
    finish_traffic('0);

    // both resets once more with the synchronizers bypassed, then one more group
    stop_agent();
    scan_mode = 1'b1;
    assert_core_reset();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    ahb_acquire();
    pulse_fabric_reset(4);
    ahb_release();
    repeat (4)
      @(posedge clk);
    release_core_reset();
    repeat (4)
      @(posedge clk);
    scan_mode = 1'b0;
    settle();
    reg_check(ADDR_STATUS, '0, "STATUS after resets in scan mode");
    reg_check(ADDR_ERROR, '0, "ERROR after resets in scan mode");
    plan_after_reset(1, 500);
    agent_run = 1'b1;
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Fabric reset alone
  // ==========================================================================

  task automatic pulse_fabric_reset(int cycles);
    drive_idle();
    for (int i = 0; i < cycles; i++)
      @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic test_fabric_reset();
    int          widths [COLUMNS];
    int          g;
    logic [31:0] status;
    logic [31:0] error;

    hold_for_commit = 1'b0;
    widths = '{32, 32, 32, 32};
    preload_all(8, 50);
    for (int i = 0; i < 4; i++) begin
      g = new_group(i < 2 ? 16384 : 3000);
      random_group(g, widths, 1'b1);
      random_codes(g);
      if (i < 3)
        schedule_all(2, 4, 50);
      // in_last of column 3 is wrong on the last beat of group 0
      if (i == 0)
        last_fault[g][3] = 1;
      plan(g);
    end

    agent_run = 1'b1;
    inputs_enabled = 1'b1;
    wait_committed(1);
    stop_agent();

    // WRITE_WHILE_BUSY and RO_WRITE are hclk flags and must not survive
    ahb_acquire();
    op_write(ADDR_CMD, CMD_CLEAR);
    op_write(ADDR_ROWS, 32'h0000_0123);
    ahb_execute(1'b0);
    expect_okay("write while busy");
    ahb_release();
    wait_not_busy();
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    settle();
    reg_check(ADDR_ERROR, ERROR_BUSY | ERROR_RO_WRITE, "ERROR after a write while busy and a write to STATUS");

    // a commit cut by hresetn in the middle of group 1
    while (stream[0].size() > 1500 + 400)
      @(posedge clk);
    reg_check(ADDR_ERROR, ERROR_BUSY | ERROR_RO_WRITE | 32'h80, "ERROR after the last-beat mismatch");
    stage_group(2);
    ahb_acquire();
    op_write(ADDR_CMD, CMD_COMMIT);
    ahb_execute(1'b0);
    expect_okay("commit cut by hresetn");
    // hresetn falls before the request can have crossed to clk
    #(0.2);
    hresetn = 1'b0;
    pulse_fabric_reset(16);
    ahb_ops.delete();

    // write and read in the first hclk cycle after hresetn rises
    op_write(ADDR_RID_BASE, 32'h5EED_0002);
    op_read(ADDR_RID_BASE);
    op_read(ADDR_ERROR);
    ahb_execute(1'b1);
    expect_okay("access in the first cycle after hresetn");
    if (ahb_rdata.size() > 1 && ahb_rdata[1] !== 32'h5EED_0002)
      fail($sformatf("GROUP_RID_BASE read %h in the first cycle after hresetn", ahb_rdata[1]));
    if (ahb_rdata.size() > 2 && (ahb_rdata[2] & (ERROR_BUSY | ERROR_RO_WRITE)) !== '0)
      fail($sformatf("ERROR read %h right after hresetn", ahb_rdata[2]));
    ahb_release();

    // the core either carried out the commit or dropped it with a flag, never both
    settle();
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERROR, error);
    if (status == 32'h0E && error == 32'h80) begin
      $display("commit cut by hresetn was carried out");
      group_committed[2] = 1'b1;
      commit_next = 3;
    end else if (status == 32'h04 && error == (ERROR_ABORTED | 32'h80)) begin
      $display("commit cut by hresetn was aborted");
    end else begin
      fail($sformatf("STATUS %h and ERROR %h after a commit cut by hresetn", status, error));
    end

    // registers at reset values, clk state kept
    reg_check(ADDR_ID, ID_VALUE, "ID after hresetn");
    reg_check(ADDR_CMD, '0, "CMD after hresetn");
    reg_check(ADDR_ROWS, '0, "GROUP_ROWS after hresetn");
    reg_check(ADDR_COMBINE, '0, "GROUP_COMBINE after hresetn");
    for (int c = 0; c < COLUMNS; c++)
      for (int offset = 0; offset <= 'h10; offset += 4)
        reg_check(column_address(c, offset), '0, "column register after hresetn");
    if (stream[0].size() == 0 || expected[0].size() == 0)
      fail("group 1 ended before the fabric reset checks; the test lost its point");

    // CMD in the first hclk cycle after a second hresetn
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    ahb_acquire();
    pulse_fabric_reset(4);
    op_write(ADDR_CMD, CMD_CLEAR);
    ahb_execute(1'b1);
    expect_okay("CMD in the first cycle after hresetn");
    ahb_release();
    wait_not_busy();
    settle();
    reg_check(ADDR_ERROR, '0, "ERROR after CLEAR_ERRORS behind hresetn");
    commit_next = group_committed[2] ? 3 : 2;

    // groups 2 and 3 are held at the cursor until their banks are loaded
    agent_run = 1'b1;
    finish_traffic('0);
    cut_acknowledge_case();
  endtask

  // A one-cycle hresetn cuts a CLEAR_ERRORS handshake 'delay' hclk cycles
  // after its write, and CMD follows in the first cycle after it. Some of
  // the delays leave the core's acknowledge high past the reset, and the
  // second command must wait for it to fall before raising its request.
  task automatic cut_acknowledge_case();
    for (int delay = 0; delay <= 6; delay++) begin
      ahb_acquire();
      op_write(ADDR_CMD, CMD_CLEAR);
      ahb_execute(1'b0);
      expect_okay("CLEAR_ERRORS ahead of hresetn");
      repeat (delay)
        @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b0;
      pulse_fabric_reset(1);
      ahb_ops.delete();
      op_write(ADDR_CMD, CMD_CLEAR);
      op_read(ADDR_STATUS);
      ahb_execute(1'b1);
      expect_okay("CMD in the first cycle after a cut handshake");
      if (ahb_rdata.size() > 1 && ahb_rdata[1][0] !== 1'b1)
        fail($sformatf("STATUS.BUSY low after CMD behind a handshake cut %0d cycles in", delay));
      ahb_release();
      wait_not_busy();
      settle();
      reg_check(ADDR_ERROR, '0, "ERROR after CMD behind a cut handshake");
      reg_check(ADDR_STATUS, {28'd0, 1'(commit_next - epoch_first), 3'd0}, "STATUS after CMD behind a cut handshake");
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic check_reset_values(string what);
    reg_check(ADDR_ID, ID_VALUE, what);
    reg_check(ADDR_CMD, '0, what);
    reg_check(ADDR_STATUS, '0, what);
    reg_check(ADDR_ERROR, '0, what);
    reg_check(ADDR_ROWS, '0, what);
    reg_check(ADDR_RID_BASE, '0, what);
    reg_check(ADDR_COMBINE, '0, what);
    reg_check(ADDR_RESULT, '0, what);
    for (int c = 0; c < COLUMNS; c++)
      for (int offset = 0; offset <= 'h10; offset += 4)
        reg_check(column_address(c, offset), '0, what);
  endtask

  function automatic logic [31:0] rw_mask(logic [11:0] addr);
    case (addr)
      ADDR_ROWS:     return 32'h0000_FFFF;
      ADDR_RID_BASE: return 32'hFFFF_FFFF;
      ADDR_COMBINE:  return 32'h0000_00F1;
      default:       return (addr[4:0] == 5'h00) ? 32'h0000_1F1F : 32'hFFFF_FFFF;
    endcase
  endfunction

  // A write to a read-only register completes OKAY and sets RO_WRITE for
  // the read right behind it, with 'flags' already set. The register keeps
  // reading 'keep', and a CLEAR_ERRORS write takes the flag for the next read.
  task automatic read_only_write(logic [11:0] addr, logic [31:0] data, logic [31:0] keep, logic [31:0] flags,
                                 bit clear);
    ahb_acquire();
    op_read(ADDR_ERROR);
    op_write(addr, data);
    op_read(ADDR_ERROR);
    op_read(addr);
    if (clear) begin
      op_write(ADDR_CMD, CMD_CLEAR);
      op_read(ADDR_ERROR);
    end
    ahb_execute(1'b0);
    expect_okay($sformatf("write %h to read-only register %h", data, addr));
    if (ahb_rdata.size() == ahb_ops.size()) begin
      if (ahb_rdata[0] !== flags)
        fail($sformatf("ERROR reads %h before a write to %h, expected %h", ahb_rdata[0], addr, flags));
      if (ahb_rdata[2] !== (flags | ERROR_RO_WRITE))
        fail($sformatf("ERROR reads %h right after a write to %h, expected %h", ahb_rdata[2], addr,
                       flags | ERROR_RO_WRITE));
      if (ahb_rdata[3] !== keep)
        fail($sformatf("register %h reads %h after a write of %h, expected %h", addr, ahb_rdata[3], data, keep));
      if (clear && (ahb_rdata[5] & (ERROR_BUSY | ERROR_RO_WRITE)) !== '0)
        fail($sformatf("ERROR reads %h right after CLEAR_ERRORS", ahb_rdata[5]));
    end
    ahb_release();
    if (clear)
      wait_not_busy();
  endtask

  task automatic test_registers();
    logic [11:0] rw [23];
    logic [11:0] unmapped [12];
    logic [31:0] value [23];
    int          n;
    int          g;
    int          widths [COLUMNS];

    check_reset_values("reset value");

    // the staging register keeps INVERT without a test, only the bank drops it
    reg_write(column_address(1, 'h00), 32'h0000_1000);
    reg_check(column_address(1, 'h00), 32'h0000_1000, "COL1_CTRL with INVERT alone");

    n = 0;
    rw[n++] = ADDR_ROWS;
    rw[n++] = ADDR_RID_BASE;
    rw[n++] = ADDR_COMBINE;
    for (int c = 0; c < COLUMNS; c++)
      for (int offset = 0; offset <= 'h10; offset += 4)
        rw[n++] = column_address(c, offset);

    // read and write with unused bits
    for (int pass = 0; pass < 3; pass++) begin
      ahb_acquire();
      for (int i = 0; i < 23; i++) begin
        value[i] = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
        op_write(rw[i], value[i]);
      end
      for (int i = 0; i < 23; i++)
        op_read(rw[i]);
      ahb_execute(1'b0);
      expect_okay("RW registers");
      for (int i = 0; i < 23; i++)
        if (ahb_rdata[23 + i] !== (value[i] & rw_mask(rw[i])))
          fail($sformatf("register %h reads %h after writing %h", rw[i], ahb_rdata[23 + i], value[i]));
      ahb_release();
    end

    // read-only, write-only and unmapped addresses
    unmapped = '{12'h024, 12'h020, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h134, 12'h17C, 12'h180,
                 12'h200, 12'h800, 12'hFFC};
    read_only_write(ADDR_ID, 32'h0, ID_VALUE, '0, 1'b1);
    read_only_write(ADDR_STATUS, 32'hFFFF_FFFF, '0, '0, 1'b1);
    read_only_write(ADDR_ERROR, 32'hFFFF_FFFF, ERROR_RO_WRITE, '0, 1'b1);
    read_only_write(ADDR_RESULT, 32'hFFFF_FFFF, '0, '0, 1'b1);
    for (int i = 0; i < 12; i++) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i], '0, "unmapped address");
    end
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_check(ADDR_RESULT, '0, "GROUP_RESULT after a write");
    settle();
    reg_check(ADDR_STATUS, '0, "STATUS after a write");
    reg_check(ADDR_ERROR, '0, "ERROR after a write");
    for (int i = 0; i < 23; i++)
      reg_check(rw[i], value[i] & rw_mask(rw[i]), "RW register after unmapped writes");

    // non-word transfers get a two-cycle ERROR and change nothing
    ahb_acquire();
    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_ROWS, 32'h0000_1111);
    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd1, ADDR_ROWS, 32'h0000_2222);
    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_ROWS + 12'd1, 32'h0000_3333);
    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_ROWS + 12'd2, 32'h0000_4444);
    op_raw(1'b1, HTRANS_SEQ,    1'b1, 3'd2, ADDR_ROWS + 12'd3, 32'h0000_5555);
    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd3, ADDR_ROWS, 32'h0000_6666);
    op_raw(1'b1, HTRANS_NONSEQ, 1'b0, 3'd0, ADDR_ID, 32'h0);
    op_raw(1'b1, HTRANS_SEQ,    1'b1, 3'd1, ADDR_CMD, CMD_COMMIT);
    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_ERROR, 32'hFFFF_FFFF);
    op_raw(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_RESULT + 12'd2, 32'hFFFF_FFFF);
    op_read(ADDR_ROWS);
    op_read(ADDR_ERROR);
    ahb_execute(1'b0);
    for (int i = 0; i < 10; i++)
      if (ahb_error[i] !== 1'b1)
        fail($sformatf("non-word transfer %0d got OKAY", i));
    if (ahb_error[10] !== 1'b0 || ahb_rdata[10] !== (value[0] & rw_mask(ADDR_ROWS)))
      fail($sformatf("GROUP_ROWS reads %h after non-word writes", ahb_rdata[10]));
    if (ahb_error[11] !== 1'b0 || ahb_rdata[11] !== '0)
      fail($sformatf("ERROR reads %h after non-word writes to read-only registers", ahb_rdata[11]));
    ahb_release();

    // IDLE, BUSY and unselected transfers change nothing
    ahb_acquire();
    op_raw(1'b1, HTRANS_IDLE, 1'b1, 3'd2, ADDR_ROWS, 32'h0000_7777);
    op_raw(1'b1, HTRANS_BUSY, 1'b1, 3'd2, ADDR_ROWS, 32'h0000_8888);
    op_raw(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_ROWS, 32'h0000_9999);
    op_raw(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_CMD, CMD_COMMIT);
    op_raw(1'b1, HTRANS_IDLE, 1'b1, 3'd2, ADDR_ID, 32'h0);
    op_raw(1'b1, HTRANS_BUSY, 1'b1, 3'd2, ADDR_STATUS, 32'h0);
    op_raw(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_ERROR, 32'h0);
    op_read(ADDR_ROWS);
    op_read(ADDR_ERROR);
    ahb_execute(1'b0);
    expect_okay("IDLE and BUSY transfers");
    if (ahb_rdata[7] !== (value[0] & rw_mask(ADDR_ROWS)))
      fail($sformatf("GROUP_ROWS reads %h after IDLE, BUSY and unselected writes", ahb_rdata[7]));
    if (ahb_rdata[8] !== '0)
      fail($sformatf("ERROR reads %h after IDLE, BUSY and unselected writes to read-only registers", ahb_rdata[8]));
    ahb_release();

    // back to back: a read sees the write just before it
    ahb_acquire();
    op_write(ADDR_RID_BASE, 32'h1357_9BDF);
    op_read(ADDR_RID_BASE);
    op_read(ADDR_ROWS);
    op_write(ADDR_ROWS, 32'h0000_0042);
    op_read(ADDR_ROWS);
    ahb_execute(1'b0);
    expect_okay("back-to-back transfers");
    if (ahb_rdata[1] !== 32'h1357_9BDF)
      fail($sformatf("read after write returned %h", ahb_rdata[1]));
    if (ahb_rdata[2] !== (value[0] & rw_mask(ADDR_ROWS)))
      fail($sformatf("read before write returned %h", ahb_rdata[2]));
    if (ahb_rdata[4] !== 32'h0000_0042)
      fail($sformatf("read after write returned %h", ahb_rdata[4]));
    ahb_release();
    settle();
    reg_check(ADDR_STATUS, '0, "STATUS after transfers that must not commit");

    // writes while BUSY are dropped and flagged, and CLEAR_ERRORS takes the hclk flag at once
    ahb_acquire();
    op_write(ADDR_CMD, CMD_CLEAR);
    op_write(ADDR_ROWS, 32'h0000_0077);
    op_read(ADDR_STATUS);
    op_write(ADDR_CMD, CMD_COMMIT);
    op_read(ADDR_ERROR);
    ahb_execute(1'b0);
    expect_okay("writes while busy");
    if (!ahb_rdata[2][0])
      fail("STATUS.BUSY low right after a CMD write");
    if (!ahb_rdata[4][0])
      fail("WRITE_WHILE_BUSY not set");
    ahb_release();
    wait_not_busy();
    settle();
    reg_check(ADDR_ROWS, 32'h0000_0042, "GROUP_ROWS after a write while busy");
    reg_check(ADDR_STATUS, '0, "STATUS after a commit while busy");
    ahb_acquire();
    op_write(ADDR_CMD, CMD_CLEAR);
    op_read(ADDR_ERROR);
    ahb_execute(1'b0);
    expect_okay("CLEAR_ERRORS");
    if (ahb_rdata[1][0] !== 1'b0)
      fail("WRITE_WHILE_BUSY still set in the cycle after CLEAR_ERRORS");
    ahb_release();
    wait_not_busy();

    // CMD without bits starts nothing. Read-only writes while BUSY set
    // RO_WRITE, not WRITE_WHILE_BUSY, and unmapped ones set neither.
    ahb_acquire();
    op_write(ADDR_CMD, 32'hFFFF_FFFC);
    op_read(ADDR_STATUS);
    op_write(ADDR_CMD, CMD_CLEAR);
    op_write(ADDR_ID, 32'h0);
    op_write(ADDR_STATUS, 32'h0);
    op_write(ADDR_RESULT, 32'h0);
    op_write(12'h0FC, 32'h0);
    op_read(ADDR_STATUS);
    op_read(ADDR_ERROR);
    ahb_execute(1'b0);
    expect_okay("writes to read-only registers while busy");
    if (ahb_rdata[1][0] !== 1'b0)
      fail("CMD without COMMIT or CLEAR_ERRORS raised BUSY");
    if (ahb_rdata[7][0] !== 1'b1)
      fail("STATUS.BUSY low two cycles after a CMD write");
    if (ahb_rdata[8] !== ERROR_RO_WRITE)
      fail($sformatf("ERROR reads %h after read-only and unmapped writes while busy", ahb_rdata[8]));
    ahb_release();
    wait_not_busy();

    // RO_WRITE is set and cleared at the end of data phases of writes to
    // different addresses, so the two never meet. They come one cycle apart
    // at the closest, where a read-only write right ahead of CLEAR_ERRORS is
    // cleared and one right behind it stays set.
    ahb_acquire();
    op_write(ADDR_CMD, CMD_CLEAR);
    op_write(ADDR_ROWS, 32'h0000_0055);
    op_write(ADDR_RESULT, 32'h0);
    ahb_execute(1'b0);
    expect_okay("flags ahead of CLEAR_ERRORS");
    ahb_release();
    wait_not_busy();
    reg_check(ADDR_ERROR, ERROR_BUSY | ERROR_RO_WRITE, "ERROR ahead of CLEAR_ERRORS");
    ahb_acquire();
    op_write(ADDR_ID, 32'h0);
    op_write(ADDR_CMD, CMD_CLEAR);
    op_read(ADDR_ERROR);
    op_write(ADDR_ROWS, 32'h0000_0066);
    op_read(ADDR_ERROR);
    ahb_execute(1'b0);
    expect_okay("read-only write right ahead of CLEAR_ERRORS");
    if (ahb_rdata.size() > 4 && ahb_rdata[2] !== '0)
      fail($sformatf("ERROR reads %h right after CLEAR_ERRORS behind a read-only write", ahb_rdata[2]));
    if (ahb_rdata.size() > 4 && ahb_rdata[4] !== ERROR_BUSY)
      fail($sformatf("ERROR reads %h right after a staging write while busy", ahb_rdata[4]));
    ahb_release();
    wait_not_busy();

    // CLEAR_ERRORS while BUSY = 1 is refused like any CMD write, so it sets
    // WRITE_WHILE_BUSY and leaves RO_WRITE set by the read-only write ahead
    ahb_acquire();
    op_write(ADDR_CMD, CMD_CLEAR);
    op_write(ADDR_RESULT, 32'h0);
    op_write(ADDR_CMD, CMD_CLEAR);
    op_read(ADDR_STATUS);
    op_read(ADDR_ERROR);
    ahb_execute(1'b0);
    expect_okay("CLEAR_ERRORS while busy");
    if (ahb_rdata.size() > 4 && ahb_rdata[3][0] !== 1'b1)
      fail("STATUS.BUSY low after CLEAR_ERRORS behind a running CLEAR_ERRORS");
    if (ahb_rdata.size() > 4 && ahb_rdata[4] !== (ERROR_BUSY | ERROR_RO_WRITE))
      fail($sformatf("ERROR reads %h right after CLEAR_ERRORS while busy", ahb_rdata[4]));
    ahb_release();
    wait_not_busy();
    settle();
    reg_check(ADDR_ERROR, ERROR_BUSY | ERROR_RO_WRITE, "ERROR after CLEAR_ERRORS while busy");
    ahb_acquire();
    op_write(ADDR_CMD, CMD_CLEAR);
    op_write(ADDR_STATUS, 32'h0);
    op_read(ADDR_ERROR);
    ahb_execute(1'b0);
    expect_okay("read-only write right behind CLEAR_ERRORS");
    if (ahb_rdata.size() > 2 && ahb_rdata[2] !== ERROR_RO_WRITE)
      fail($sformatf("ERROR reads %h right after a read-only write behind CLEAR_ERRORS", ahb_rdata[2]));
    ahb_release();
    wait_not_busy();
    settle();
    reg_check(ADDR_ERROR, ERROR_RO_WRITE, "ERROR after a read-only write behind CLEAR_ERRORS");
    reg_check(ADDR_ROWS, 32'h0000_0042, "GROUP_ROWS after writes while busy");

    // two banks loaded, a third commit is refused and changes nothing
    widths = '{32, 6, 19, 2};
    preload_all(8, 50);
    for (int i = 0; i < 3; i++) begin
      g = new_group(i == 0 ? 900 : 1200);
      random_group(g, widths, 1'b1);
    end
    for (int i = 0; i < 2; i++) begin
      stage_group(i);
      command(CMD_COMMIT);
      settle();
      reg_check(ADDR_STATUS, i == 0 ? 32'h0A : 32'h06, "STATUS after a commit");
    end
    stage_group(2);
    command(CMD_COMMIT);
    settle();
    reg_check(ADDR_STATUS, 32'h06, "STATUS after a refused commit");
    reg_check(ADDR_ERROR, ERROR_REFUSED | ERROR_RO_WRITE, "ERROR after a refused commit");
    command(CMD_CLEAR | CMD_COMMIT);
    settle();
    reg_check(ADDR_ERROR, ERROR_REFUSED, "ERROR after CLEAR_ERRORS with a refused commit");
    command(CMD_CLEAR);
    settle();
    reg_check(ADDR_ERROR, '0, "ERROR after CLEAR_ERRORS");

    // traffic on the two committed banks, with in_last wrong on columns 0 and 2
    last_fault[0][0] = 2;
    last_fault[1][2] = 1;
    schedule_all(0, 4, 50);
    random_codes(0);
    plan(0);
    random_codes(1);
    plan(1);
    group_committed[0] = 1'b1;
    group_committed[1] = 1'b1;
    commit_next = 2;
    inputs_enabled = 1'b1;
    finish_traffic(32'h50);
    read_only_write(ADDR_RESULT, 32'h0000_0000, last_result(), 32'h50, 1'b0);
    read_only_write(ADDR_ERROR, CMD_CLEAR, 32'h58, 32'h58, 1'b0);
    check_last_result("GROUP_RESULT after a write");
    command(CMD_CLEAR);
    settle();
    reg_check(ADDR_ERROR, '0, "ERROR after CLEAR_ERRORS");
  endtask

  // ==========================================================================
  // Model-generated vectors
  // ==========================================================================

  task automatic test_vectors();
    int           fd;
    logic [7:0]   tag;
    logic [7:0]   aux;
    logic [255:0] payload;
    bit           done;
    int           inputs;
    longint       start;

    fd = $fopen("tests/cases/vectors.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/vectors.hex cannot be opened");
      return;
    end
    $fclose(fd);
    for (int i = 0; i < VEC_DEPTH; i++)
      vec[i] = 'x;
    $readmemh("tests/cases/vectors.hex", vec);

    done   = 1'b0;
    inputs = 0;
    for (int i = 0; i < VEC_DEPTH && !done; i++) begin
      tag     = vec[i][271:264];
      aux     = vec[i][263:256];
      payload = vec[i][255:0];
      if ($isunknown(tag)) begin
        fail($sformatf("vector file ends at line %0d without an end record", i + 1));
        return;
      end
      casez (tag)
        8'h01: begin
          if (inputs > 0)
            fail("register record after an input record");
          reg_write(payload[43:32], payload[31:0]);
        end
        8'h02: begin
          if (inputs > 0)
            fail("commit record after an input record");
          command(CMD_COMMIT);
        end
        8'h1?: begin
          if (tag[3:0] >= COLUMNS)
            fail($sformatf("bad input record tag %h", tag));
          else
            stream[tag[1:0]].push_back('{data: payload, dict: aux[1], last: aux[0], first: 1'b0,
                                         group: '0, block_first: '0, block_count: '0});
          inputs++;
        end
        8'h2?: begin
          if (tag[3:0] >= COLUMNS)
            fail($sformatf("bad output record tag %h", tag));
          else
            expected[output_index_t'(tag[1:0])].push_back('{data: payload, count: aux[3:0], last: aux[4], group: '0,
                                           block: '1});
        end
        8'h30:
          expected[output_index_t'(RID)].push_back('{data: payload, count: aux[3:0], last: aux[4], group: '0, block: '1});
        8'h40:
          expected[output_index_t'(BMP)].push_back('{data: payload, count: 4'd0, last: aux[4], group: '0, block: '1});
        8'hFF:
          done = 1'b1;
        default:
          fail($sformatf("unknown record tag %h at line %0d", tag, i + 1));
      endcase
    end
    if (!done)
      fail("vector file has no end record");
    $display("vectors: %0d input beats, %0d out0 beats expected", inputs, expected[0].size());

    hold_for_commit = 1'b0;
    inputs_enabled  = 1'b1;
    for (int c = 0; c < COLUMNS; c++)
      while (stream[column_index_t'(c)].size() > 0)
        @(negedge clk);

    // every expected beat within 2,000 cycles of the last input
    start = cycle;
    while (outstanding() && cycle - start < 2000)
      @(negedge clk);
    for (int o = 0; o < OUTPUTS; o++)
      if (expected[output_index_t'(o)].size() > 0)
        fail($sformatf("%s: %0d expected beats missing 2000 cycles after the last input", port_name(o),
                       expected[output_index_t'(o)].size()));
    repeat (64)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Bank held by an earlier group
  // ==========================================================================

  function automatic bit first_offered(int g);
    beat_t item;
    for (int c = 0; c < COLUMNS; c++) begin
      if (first_taken[g][c])
        continue;
      if (stream[column_index_t'(c)].size() == 0)
        return 1'b0;
      item = stream[column_index_t'(c)][0];
      if (item.dict || !item.first || int'(item.group) != g)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Groups base to base + 3 use banks 0, 1, 0 and 1 and are sent back to
  // back. Group base + 2 is committed only once bank 0 reads free, so until
  // then its first code beat waits behind a bank that group base still holds.
  task automatic bank_hold_case(int rows [4], bit held, bit offered);
    int          widths [COLUMNS];
    int          base;
    int          g;
    longint      start;
    logic [31:0] status;

    widths = '{32, 32, 32, 32};
    base   = group_count;
    inputs_enabled = 1'b0;

    // every row selected, one full beat per block
    g = new_group(rows[0]);
    group_cfg[g].rid_base = $urandom;
    fill_codes(g, -1, CODES_UNIFORM);
    plan(g);

    g = new_group(rows[1]);
    random_group(g, widths, 1'b0);
    random_codes(g);
    plan(g);

    // lower half of column 0, with one row known on each side
    g = new_group(rows[2]);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b0;
    group_cfg[g].col_en             = 4'b0001;
    group_cfg[g].column[0]          = '0;
    group_cfg[g].column[0].width_m1 = 5'd31;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].hi       = 32'h7FFF_FFFF;
    group_cfg[g].rid_base           = group_cfg[base].rid_base ^ 32'h8000_0000;
    fill_codes(g, -1, CODES_UNIFORM);
    code_buf[0][0] = 32'hFFFF_FFFF;
    code_buf[0][1] = 32'h0000_0001;
    plan(g);

    // OR of two equality tests and an inverted range
    g = new_group(rows[3]);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b1;
    group_cfg[g].col_en             = 4'b0110;
    group_cfg[g].column[1].range_en = 1'b0;
    group_cfg[g].column[1].eq0_en   = 1'b1;
    group_cfg[g].column[1].eq1_en   = 1'b1;
    group_cfg[g].column[1].invert   = 1'b0;
    group_cfg[g].column[2].range_en = 1'b1;
    group_cfg[g].column[2].eq0_en   = 1'b0;
    group_cfg[g].column[2].eq1_en   = 1'b0;
    group_cfg[g].column[2].invert   = 1'b1;
    random_codes(g);
    plan(g);

    // both banks loaded, then the code beats with the outputs stalled
    for (int o = 0; o < BMP; o++)
      ready_mode[o] = READY_NEVER;
    commit_group(base);
    commit_group(base + 1);
    settle();
    reg_check(ADDR_STATUS, STATUS_LOADED0 | STATUS_LOADED1, "STATUS with both banks loaded");
    inputs_enabled = 1'b1;

    start = cycle;
    while (!first_offered(base + 2) && cycle - start < 400)
      @(negedge clk);
    repeat (200)
      @(negedge clk);
    reg_read(ADDR_STATUS, status);
    $display("group %0d: first code beat offered %0d, STATUS %h with the outputs stalled", base + 2,
             first_offered(base + 2), status);
    if (held && status[1] !== 1'b1)
      fail($sformatf("bank 0 released while group %0d could not leave", base));
    if (offered && !first_offered(base + 2))
      fail($sformatf("first code beat of group %0d not offered while group %0d held bank 0", base + 2, base));

    // outputs resume, and group base + 2 waits for its own commit
    for (int o = 0; o < BMP; o++)
      ready_mode[o] = READY_ALWAYS;
    status = STATUS_LOADED0;
    for (int i = 0; i < 200 && status[1]; i++)
      reg_read(ADDR_STATUS, status);
    if (status[1])
      fail("bank 0 not released after the outputs resumed");
    repeat (200)
      @(negedge clk);
    for (int o = 0; o < OUTPUTS; o++)
      if (expected[output_index_t'(o)].size() == 0 || int'(expected[output_index_t'(o)][0].group) != base + 2)
        fail($sformatf("%s has not finished the groups before group %0d", port_name(o), base + 2));

    commit_group(base + 2);
    settle();
    reg_read(ADDR_STATUS, status);
    if (status[3] !== 1'b1)
      fail($sformatf("STATUS %h after the commit of group %0d to bank 0", status, base + 2));
    $display("group %0d: first code beat taken at cycle %0d (group %0d at %0d), commit written at cycle %0d",
             base + 2, first_cycle[base + 2], base, first_cycle[base], cmd_cycle[base + 2]);

    // the agent commits the last group once bank 1 reads free
    agent_run = 1'b1;
    finish_traffic('0);
    stop_agent();
  endtask

  // ==========================================================================
  // First code beat before its commit
  // ==========================================================================

  // Every row is selected, so each row block fills a beat of every output, and
  // the stalled outputs let a column read at most 20 blocks (12 in the code
  // queue, 8 beats in the output FIFO). At widths 1 and 2 the two beats taken
  // before the commit hold 32 blocks or more, so in_ready must stay low.
  task automatic first_beat_case();
    int     g;
    int     taken   [COLUMNS];
    int     early   [COLUMNS];
    bit     flagged [COLUMNS];
    bit     watching;
    longint start;

    inputs_enabled = 1'b0;
    g = new_group(4096);
    for (int c = 0; c < COLUMNS; c++)
      group_cfg[g].column[c].width_m1 = 5'(c % 2);
    group_cfg[g].rid_base = $urandom;
    fill_codes(g, -1, CODES_UNIFORM);
    plan(g);
    for (int o = 0; o < OUTPUTS; o++)
      ready_mode[o] = READY_NEVER;

    // an idle column takes the first code beat and the one after it, each at
    // the first edge that offers it
    @(negedge clk);
    for (int c = 0; c < COLUMNS; c++) begin
      taken[c]   = 0;
      early[c]   = 0;
      flagged[c] = 1'b0;
      if (in_ready[c] !== 1'b1)
        fail($sformatf("in%0d_ready is %b on an idle column", c, in_ready[c]));
    end
    inputs_enabled = 1'b1;
    start = cycle;
    while (cycle - start < 20) begin
      @(negedge clk);
      for (int c = 0; c < COLUMNS; c++) begin
        if (in_valid[c] !== 1'b1 || flagged[c])
          continue;
        if (taken[c] < 2 && in_ready[c] !== 1'b1) begin
          fail($sformatf("in%0d did not take code beat %0d of group %0d at the first edge that offered it", c,
                         taken[c], g));
          flagged[c] = 1'b1;
        end else if (taken[c] < 2) begin
          taken[c]++;
        end else if (in_ready[c] !== 1'b0) begin
          fail($sformatf("in%0d_ready high with two beats of group %0d waiting for its commit", c, g));
          flagged[c] = 1'b1;
        end
      end
    end

    // in_ready stays low through the commit and the stall after it
    watching = 1'b1;
    fork
      begin
        commit_group(g);
        repeat (300)
          @(posedge clk);
        watching = 1'b0;
      end
      while (watching) begin
        @(negedge clk);
        for (int c = 0; c < COLUMNS; c++) begin
          if (!watching || flagged[c] || in_ready[c] === 1'b0)
            continue;
          if (!cmd_written[g]) begin
            fail($sformatf("in%0d_ready high with two beats of group %0d waiting for its commit", c, g));
            flagged[c] = 1'b1;
          end else begin
            early[c]++;
          end
        end
      end
    join

    for (int c = 0; c < COLUMNS; c++)
      if (early[c] > 0)
        fail($sformatf("in%0d took %0d more beats of group %0d while two beats of width %0d were unread", c, early[c],
                       g, c % 2 + 1));
    $display("group %0d: first code beats taken at cycle %0d, commit written at cycle %0d", g, first_cycle[g],
             cmd_cycle[g]);

    for (int o = 0; o < OUTPUTS; o++)
      ready_mode[o] = READY_ALWAYS;
    finish_traffic('0);
  endtask

  task automatic test_bank_hold();
    int rows [4];

    order_check     = 1'b1;
    hold_for_commit = 1'b0;

    // one block a group
    rows = '{8, 8, 8, 8};
    bank_hold_case(rows, 1'b0, 1'b1);

    // group 0 fills the output buffers, group 1 does not fit in the code queue
    rows = '{64, 256, 40, 48};
    bank_hold_case(rows, 1'b1, 1'b0);

    // group 1 fits in the code queue behind the last block of group 0
    rows = '{64, 8, 40, 48};
    bank_hold_case(rows, 1'b1, 1'b1);

    first_beat_case();
  endtask

  // ==========================================================================
  // Core reset between clock edges
  // ==========================================================================

  // full width with every row selected, so that every stream moves each cycle
  task automatic plan_flood(int rows);
    int g;
    g = new_group(rows);
    group_cfg[g].rid_base = $urandom;
    fill_codes(g, -1, CODES_UNIFORM);
    plan(g);
  endtask

  // returns just after a rising edge, with every stream set to transfer at the next one
  task automatic wait_all_moving();
    longint start;
    bit     moving;
    start = cycle;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY + EDGE_GUARD);
      moving = 1'b1;
      for (int c = 0; c < COLUMNS; c++)
        if ((in_valid[c] & in_ready[c]) !== 1'b1)
          moving = 1'b0;
      for (int o = 0; o < OUTPUTS; o++)
        if ((port_valid[o] & port_ready[o]) !== 1'b1)
          moving = 1'b0;
      if (moving)
        return;
      if (cycle - start > 3000) begin
        fail("no cycle with every stream moving");
        return;
      end
    end
  endtask

  task automatic drop_between_edges(real fraction);
    logic at_edge [FLAGS];

    wait_all_moving();
    for (int i = 0; i < FLAGS; i++)
      at_edge[i] = port_flag(i);
    #(fraction * period_ns - DRIVE_DELAY - EDGE_GUARD);
    rst_n = 1'b0;
    $display("rst_n falls at t=%0t, %0.2f of a period after a rising edge", $realtime, fraction);
    #(EDGE_GUARD);
    for (int i = 0; i < FLAGS; i++)
      if (port_flag(i) !== at_edge[i])
        fail($sformatf("%s changed from %b to %b as rst_n fell", flag_name(i), at_edge[i], port_flag(i)));

    // first edge, internal reset not yet asserted
    @(posedge clk);
    #(EDGE_GUARD);
    for (int i = 0; i < COLUMNS + BMP; i++)
      if (port_flag(i) !== 1'b1)
        fail($sformatf("%s fell at the first clk edge after rst_n fell", flag_name(i)));

    // second edge, internal reset asserted
    @(posedge clk);
    #(EDGE_GUARD);
    for (int i = 0; i < FLAGS; i++)
      if (port_flag(i) !== 1'b0)
        fail($sformatf("%s is %b after the second clk edge after rst_n fell", flag_name(i), port_flag(i)));
  endtask

  task automatic release_between_edges(real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic expect_quiet(int cycles, string what);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      for (int o = 0; o < OUTPUTS; o++)
        if (port_valid[o] !== 1'b0) begin
          fail($sformatf("%s_valid is %b %s", port_name(o), port_valid[o], what));
          return;
        end
    end
  endtask

  // cut the last group just after it starts, while the bitmap of the one before is exported
  task automatic wait_last_started();
    int g;
    g = group_count - 1;
    while (expected[output_index_t'(RID)].size() > 0 && int'(expected[output_index_t'(RID)][0].group) < g)
      @(negedge clk);
  endtask

  task automatic test_reset_edge();
    order_check     = 1'b1;
    hold_for_commit = 1'b0;

    // two long groups at full rate
    plan_flood(4096);
    plan_flood(4000);
    agent_run      = 1'b1;
    inputs_enabled = 1'b1;
    wait_committed(group_count - 1);
    stop_agent();
    wait_last_started();

    // rst_n falls in the high phase of clk, inputs stay offered through the reset
    drop_between_edges(0.37);
    start_epoch();
    preload_all(8, 50);
    plan_flood(800);
    plan_flood(4096);
    plan_flood(4000);
    repeat (4)
      @(posedge clk);
    settle();
    reg_check(ADDR_STATUS, STATUS_CORE, "STATUS in core reset");
    reg_check(ADDR_ERROR, '0, "ERROR in core reset");
    release_between_edges(0.37);
    expect_quiet(100, "before the first commit after the core reset");

    // two groups of the new epoch run, the third is cut in the low phase of clk
    agent_run = 1'b1;
    wait_committed(group_count - 1);
    stop_agent();
    wait_last_started();
    drop_between_edges(0.71);
    plan_after_reset(2, 1500);
    repeat (4)
      @(posedge clk);
    settle();
    reg_check(ADDR_STATUS, STATUS_CORE, "STATUS in core reset");
    reg_check(ADDR_ERROR, '0, "ERROR in core reset");
    release_between_edges(0.71);
    expect_quiet(100, "before the first commit after the core reset");

    agent_run = 1'b1;
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Commit window
  // ==========================================================================

  task automatic test_commit_window();
    int          widths [COLUMNS];
    int          g;
    int          bank;
    int          taken;
    int          discarded;
    real         offset;
    logic [31:0] loaded;
    logic [31:0] next;
    logic [31:0] status;
    logic [31:0] error;

    order_check     = 1'b1;
    hold_for_commit = 1'b1;
    widths = '{32, 12, 20, 7};

    // COL0_LO written in the transfer right behind a commit
    g = new_group(600);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b0;
    group_cfg[g].col_en             = 4'b0001;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].eq0_en   = 1'b0;
    group_cfg[g].column[0].eq1_en   = 1'b0;
    group_cfg[g].column[0].invert   = 1'b0;
    group_cfg[g].column[0].lo       = 32'h4000_0000;
    group_cfg[g].column[0].hi       = 32'hBFFF_FFFF;
    random_codes(g);
    stage_group(g);
    ahb_acquire();
    op_write(ADDR_CMD, CMD_COMMIT);
    op_write(column_address(0, 'h04), 32'h0000_0000);
    cmd_written[g] = 1'b1;
    cmd_cycle[g]   = cycle;
    ahb_execute(1'b0);
    expect_okay("staging write right behind a commit");
    ahb_release();
    wait_not_busy();
    settle();
    reg_check(column_address(0, 'h04), 32'h4000_0000, "COL0_LO after a write right behind a commit");
    reg_check(ADDR_ERROR, ERROR_BUSY, "ERROR after a staging write right behind a commit");
    reg_check(ADDR_STATUS, STATUS_LOADED0 | STATUS_NEXT, "STATUS after a commit with a write behind it");
    group_committed[g] = 1'b1;
    commit_next = g + 1;
    plan(g);
    command(CMD_CLEAR);
    settle();
    reg_check(ADDR_ERROR, '0, "ERROR after CLEAR_ERRORS");

    // a second CMD write right behind a commit
    g = new_group(700);
    random_group(g, widths, 1'b0);
    random_codes(g);
    stage_group(g);
    ahb_acquire();
    op_write(ADDR_CMD, CMD_COMMIT);
    op_write(ADDR_CMD, CMD_COMMIT);
    cmd_written[g] = 1'b1;
    cmd_cycle[g]   = cycle;
    ahb_execute(1'b0);
    expect_okay("CMD write right behind a commit");
    ahb_release();
    wait_not_busy();
    settle();
    reg_check(ADDR_ERROR, ERROR_BUSY, "ERROR after a CMD write right behind a commit");
    reg_check(ADDR_STATUS, STATUS_LOADED0 | STATUS_LOADED1, "STATUS after two CMD writes back to back");
    group_committed[g] = 1'b1;
    commit_next = g + 1;
    plan(g);
    command(CMD_CLEAR);
    settle();
    reg_check(ADDR_ERROR, '0, "ERROR after CLEAR_ERRORS");
    inputs_enabled = 1'b1;
    wait_drained(10_000);

    // hresetn from 0.05 ns to about 17 clk cycles after the end of the CMD write
    taken     = 0;
    discarded = 0;
    for (int k = 0; k <= 60; k++) begin
      offset = DRIVE_DELAY + k * 0.29 * period_ns;
      for (int c = 0; c < COLUMNS; c++)
        widths[c] = percent(40) ? 32 : $urandom_range(32, 1);
      g = new_group($urandom_range(160, 9));
      random_group(g, widths, 1'b0);
      bank   = (g - epoch_first) % 2;
      loaded = bank ? STATUS_LOADED1 : STATUS_LOADED0;
      next   = bank ? '0 : STATUS_NEXT;
      stage_group(g);
      settle();
      reg_check(ADDR_STATUS, bank ? STATUS_NEXT : '0, "STATUS before a commit cut by hresetn");

      ahb_acquire();
      op_write(ADDR_CMD, CMD_COMMIT);
      cmd_written[g] = 1'b1;
      cmd_cycle[g]   = cycle;
      ahb_execute(1'b0);
      expect_okay("commit cut by hresetn");
      #(offset - DRIVE_DELAY);
      hresetn = 1'b0;
      pulse_fabric_reset(4);
      ahb_release();

      // carried out or discarded, never both or neither
      settle();
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_ERROR, error);
      if (status == (loaded | next) && error == '0) begin
        taken++;
        $display("hresetn %0.3f ns behind the commit to bank %0d: carried out", offset, bank);
      end else if (status == (bank ? STATUS_NEXT : '0) && error == ERROR_ABORTED) begin
        discarded++;
        $display("hresetn %0.3f ns behind the commit to bank %0d: discarded", offset, bank);
      end else begin
        fail($sformatf("STATUS %h and ERROR %h after hresetn %0.3f ns behind a commit to bank %0d", status,
                       error, offset, bank));
      end
      reg_check(ADDR_ROWS, '0, "GROUP_ROWS after hresetn");
      reg_check(column_address(0, 'h04), '0, "COL0_LO after hresetn");

      // other settings for the repeated commit, so that a bank filled by the discarded one would show
      if (status[3] == 1'(bank)) begin
        command(CMD_CLEAR);
        group_cfg[g].rid_base   = ~group_cfg[g].rid_base;
        group_cfg[g].combine_or = !group_cfg[g].combine_or;
        group_cfg[g].col_en     = ~group_cfg[g].col_en;
        stage_group(g);
        cmd_cycle[g] = cycle;
        command(CMD_COMMIT);
        settle();
        reg_check(ADDR_ERROR, '0, "ERROR after the repeated commit");
        reg_check(ADDR_STATUS, loaded | next, "STATUS after the repeated commit");
      end
      group_committed[g] = 1'b1;
      commit_next = g + 1;
      random_codes(g);
      plan(g);
      wait_drained(4000);
    end
    $display("hresetn behind a commit: %0d carried out, %0d discarded", taken, discarded);
    if (taken == 0 || discarded == 0)
      fail("the hresetn sweep did not reach both outcomes");
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Group result register
  // ==========================================================================

  // One group that selects no row, every row, or about 'share' percent of
  // the uniform codes of column 0.
  task automatic plan_share(int rows, int share, int width);
    int widths [COLUMNS];
    int g;
    for (int c = 0; c < COLUMNS; c++)
      widths[c] = width;
    if (share > 0 && share < 100)
      widths[0] = 32;
    g = new_group(rows);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or         = 1'b0;
    group_cfg[g].col_en             = (share == 100) ? 4'b0000 : 4'b0001;
    group_cfg[g].column[0].range_en = 1'b1;
    group_cfg[g].column[0].eq0_en   = 1'b0;
    group_cfg[g].column[0].eq1_en   = 1'b0;
    group_cfg[g].column[0].invert   = 1'b0;
    group_cfg[g].column[0].lo       = (share == 0) ? 32'd5 : 32'd0;
    group_cfg[g].column[0].hi       = (share == 0) ? 32'd4 : 32'(longint'(share) * 64'hFFFF_FFFF / 100);
    random_codes(g);
    if (share > 0 && share < 100)
      fill_codes(g, 0, CODES_UNIFORM);
    plan(g);
  endtask

  task automatic wait_ended(int count, int limit, string what);
    longint start;
    start = cycle;
    while (groups_ended() < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: group %0d of the epoch did not end in %0d cycles", what, count - 1, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Each group is committed once the group two before it has ended, and its
  // result is read from its last row-ID beat on.
  task automatic run_results(int first, int last, string what);
    int next;
    commit_group(first);
    if (first < last)
      commit_group(first + 1);
    next = first + 2;
    inputs_enabled = 1'b1;
    for (int g = first; g <= last; g++) begin
      wait_ended(g - epoch_first + 1, 20_000, what);
      poll_results(what);
      while (next <= last && next - epoch_first <= groups_ended() + 1) begin
        commit_group(next);
        next++;
      end
    end
  endtask

  // Groups first to last (two or three) run with out0 stalled, whose FIFO
  // fills and stops the issue. The row blocks of the last two groups queue
  // behind the stop and are issued back to back once out0 is released.
  task automatic stalled_boundary(int first, int last, string what);
    ready_mode[0] = READY_NEVER;
    commit_group(first);
    commit_group(first + 1);
    inputs_enabled = 1'b1;
    if (last > first + 1) begin
      wait_ended(first - epoch_first + 1, 2000, what);
      poll_results(what);
      commit_group(last);
    end
    repeat (300)
      @(negedge clk);
    ready_mode[0] = READY_ALWAYS;
    for (int g = last - 1; g <= last; g++) begin
      wait_ended(g - epoch_first + 1, 20_000, what);
      poll_results(what);
    end
  endtask

  // hresetn for PULSE_HCLK cycles, then GROUP_RESULT read from the first
  // cycle after it. The pulse outlasts any update in flight, so the first
  // read returns 0, and the last group ended before it must be shown again
  // within RESEND_HCLK cycles. With 'free_inputs' the held inputs are let go
  // 'offset' clk cycles after hresetn rises.
  task automatic fabric_pulse(string what, bit free_inputs, int offset);
    realtime rise;
    int      last;
    ahb_acquire();
    @(posedge hclk);
    #(DRIVE_DELAY);
    last    = groups_ended() - 1;
    hresetn = 1'b0;
    fork
      begin
        pulse_fabric_reset(PULSE_HCLK);
        rise = $realtime;
        for (int j = 0; j < 16; j++)
          op_read(ADDR_RESULT);
        ahb_execute(1'b1);
        expect_okay(what);
        if (ahb_rdata.size() > 0 && ahb_rdata[0] !== '0)
          fail($sformatf("%s: GROUP_RESULT read %h in the first cycle after hresetn", what, ahb_rdata[0]));
      end
      if (free_inputs) begin
        #(PULSE_HCLK * HCLK_PERIOD + offset * period_ns);
        inputs_enabled = 1'b1;
      end
    join
    if (confirmed_result() >= last)
      result_confirmed = last - 1;
    confirm_results(rise + RESEND_HCLK * HCLK_PERIOD, what);
    ahb_release();
    poll_results(what);
  endtask

  // Two groups of one row, committed with their inputs held, complete before,
  // during or after the update that follows hresetn. Returns whether the
  // first was never shown, and whether the group before them was shown again
  // first, so that the first waited and was replaced.
  task automatic skip_case(int offset, output bit skipped, output bit replaced);
    int first;
    int last;
    int mark;
    bit seen [3];

    inputs_enabled = 1'b0;
    last  = groups_ended() - 1;
    first = group_count;
    if (first - epoch_first != last + 1)
      fail($sformatf("group %0d planned with %0d groups ended", first, last + 1));
    plan_share(1, 100, 32);
    plan_share(1, 0, 7);
    commit_group(first);
    commit_group(first + 1);

    mark = shown_log.size();
    fabric_pulse($sformatf("inputs %0d clk cycles after hresetn", offset), 1'b1, offset);
    wait_ended(last + 3, 2000, "two one-row groups");
    poll_results("two one-row groups");

    seen = '{1'b0, 1'b0, 1'b0};
    for (int i = mark; i < shown_log.size(); i++)
      if (shown_log[i] >= last && shown_log[i] <= last + 2)
        seen[shown_log[i] - last] = 1'b1;
    skipped  = !seen[1] && seen[2];
    replaced = skipped && seen[0];
    $display("inputs %0d clk cycles after hresetn: groups %0d %0d %0d shown %0d %0d %0d", offset, last, last + 1,
             last + 2, seen[0], seen[1], seen[2]);
  endtask

  task automatic test_group_result();
    int first;
    int short_rows [4];
    int skips;
    int replacements;
    bit skipped;
    bit replaced;

    hold_for_commit = 1'b0;
    short_rows = '{5, 12, 1, 9};
    first = group_count;

    // Every row, then none. After seven full beats out0 has too few credits
    // for another, so the issue stops at the eighth and last block of the
    // first group.
    plan_share(64, 100, 32);
    plan_share(2000, 0, 32);
    stalled_boundary(first, first + 1, "100% then 0%");

    // No row, then every row of a full group. Seven full beats ahead of them
    // stop the issue at the first of the ten blocks of the group with no
    // row, so that the next group's first blocks queue right behind it.
    first = group_count;
    plan_share(56, 100, 32);
    plan_share(80, 0, 32);
    plan_share(MAX_ROWS, 100, 32);
    stalled_boundary(first, first + 2, "0% then 100%");

    // Every row of a group of eight blocks, then every row of a group of
    // fewer than seventeen, whose first block issues in the cycle after the
    // stalled last block of the group before. The lane mask of that first
    // block must already stand on the new group's row count: five rows and
    // one row leave empty lanes that would pass with no column enabled, and
    // twelve and nine rows fill every lane of the first of their two blocks.
    // A group of three rows between the pairs puts the short groups in
    // both banks.
    for (int i = 0; i < 4; i++) begin
      if (i == 2) begin
        first = group_count;
        plan_share(3, 100, 32);
        run_results(first, first, "a group of three rows");
      end
      wait_drained(4000);
      first = group_count;
      plan_share(64, 100, 32);
      plan_share(short_rows[i], 100, 32);
      stalled_boundary(first, first + 1, $sformatf("100%% then %0d rows", short_rows[i]));
    end

    // about one row in a hundred, half of a full group, and groups of one row
    first = group_count;
    plan_share(8000, 1, 17);
    plan_share(MAX_ROWS, 50, 32);
    plan_share(1, 100, 32);
    plan_share(1, 0, 32);
    plan_share(1, 100, 3);
    run_results(first, group_count - 1, "groups of every selectivity");

    // hresetn around two groups of one row
    skips        = 0;
    replacements = 0;
    for (int offset = -14; offset <= 0; offset += 2) begin
      skip_case(offset, skipped, replaced);
      skips        += int'(skipped);
      replacements += int'(replaced);
    end
    $display("GROUP_RESULT: %0d skips, %0d replaced while waiting, %0d updates read in consecutive cycles", skips,
             replacements, result_updates);
    if (skips == 0)
      fail("no group was skipped in GROUP_RESULT");
    if (replacements == 0)
      fail("no completed group waiting to be shown was replaced");
    if (result_updates == 0)
      fail("no GROUP_RESULT update fell between two reads in consecutive cycles");
    finish_traffic('0);
  endtask

  // waits until every column has taken the first code beat of group g
  task automatic wait_taken(int g, int limit, string what);
    longint start;
    bit     taken;
    start = cycle;
    forever begin
      taken = 1'b1;
      for (int c = 0; c < COLUMNS; c++)
        taken &= first_taken[g][c];
      if (taken)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: first code beats of group %0d not taken in %0d cycles", what, g, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  // A group that a core reset cut off before its last row-ID beat may still
  // be shown before the reset, and is checked against the bench's plan.
  function automatic void settle_cut(int epoch, int index, int g);
    longint key;
    key = result_key(epoch, index);
    if (rid_selected.exists(key))
      return;
    for (int i = late_key.size() - 1; i >= 0; i--) begin
      if (late_key[i] != key)
        continue;
      if (late_value[i] !== result_word(index, plan_selected[g]))
        fail($sformatf("GROUP_RESULT read %h at t=%0t, group %0d cut by the core reset selects %0d rows",
                       late_value[i], late_when[i], index, plan_selected[g]));
      late_key.delete(i);
      late_value.delete(i);
      late_when.delete(i);
    end
  endfunction

  // Group 0 of the epoch, then one group of one row, or two with the second
  // waiting to be shown. rst_n falls 'delay' clk cycles after the last of
  // them has its code beats taken, which is before, at or after it completes,
  // and stays low for 'low' cycles. STATUS and GROUP_RESULT are read in turns
  // all through the reset. Returns the reads that fell in it.
  task automatic reset_case(bit pending, int delay, int low, bit status_first, output int in_reset);
    int epoch;
    int first;
    int last;

    // numbering starts at 0 after the core reset
    first = group_count;
    plan_share(5, 100, 8);
    run_results(first, first, "first group after rst_n");
    check_last_result("GROUP_RESULT of the first group after rst_n");

    inputs_enabled = 1'b0;
    plan_share(1, 100, 32);
    if (pending)
      plan_share(1, 0, 32);
    commit_group(first + 1);
    if (pending)
      commit_group(first + 2);
    epoch = result_epoch;

    fork
      begin
        ahb_acquire();
        for (int j = 0; j < RESET_READS; j++)
          op_read((j % 2 == int'(!status_first)) ? ADDR_STATUS : ADDR_RESULT);
        ahb_execute(1'b0);
        expect_okay("reads around rst_n");
        in_reset = 0;
        last     = ahb_rdata.size() - 1;
        for (int j = 0; j <= last; j++) begin
          if (ahb_ops[j].addr == ADDR_STATUS) begin
            if (ahb_rdata[j][4] !== ahb_core[j])
              fail($sformatf("STATUS.CORE_RESET read %b at t=%0t, two hclk cycles behind the core reset it is %b",
                             ahb_rdata[j][4], ahb_when[j], ahb_core[j]));
          end else begin
            in_reset += int'(ahb_core[j]);
            if (!ahb_core[j] && ahb_epoch[j] != epoch && ahb_rdata[j] !== '0)
              fail($sformatf("GROUP_RESULT read %h at t=%0t, after the core reset and before any group", ahb_rdata[j],
                             ahb_when[j]));
          end
        end
        if (last < 0 || ahb_core[last] || ahb_epoch[last] == epoch)
          fail("reads around rst_n ended before the core reset was released");
        ahb_release();
      end
      begin
        repeat (4)
          @(posedge hclk);
        inputs_enabled = 1'b1;
        wait_taken(group_count - 1, 400, "groups before rst_n");
        repeat (delay)
          @(posedge clk);
        assert_core_reset();
        repeat (low - 1)
          @(posedge clk);
        start_epoch();
        release_core_reset();
      end
    join
    settle_cut(epoch, 1, first + 1);
    if (pending)
      settle_cut(epoch, 2, first + 2);
    settle();
    reg_check(ADDR_STATUS, '0, "STATUS after rst_n");
    reg_check(ADDR_RESULT, '0, "GROUP_RESULT after rst_n, before any group");
  endtask

  task automatic test_result_reset();
    int first;
    int cases;
    int in_reset;
    int reads;
    int delays [6];

    hold_for_commit = 1'b0;

    // rst_n alone, for the shortest time allowed and longer, with an update in
    // flight and with a completed group waiting
    cases = 0;
    reads = 0;
    delays = '{5, 7, 8, 9, 10, 13};
    for (int pending = 0; pending < 2; pending++)
      for (int low = 3; low <= 10; low += 7)
        for (int i = 0; i < 6; i++) begin
          reset_case(1'(pending), delays[i], low, 1'(cases % 2), in_reset);
          reads += in_reset;
          cases++;
        end
    if (reads == 0)
      fail("no GROUP_RESULT read while STATUS.CORE_RESET read 1");

    // hresetn alone in the middle of a group, and right after the last row-ID
    // beat of a one-row group that completes behind it
    first = group_count;
    plan_share(300, 50, 8);
    run_results(first, first, "group before hresetn");
    inputs_enabled = 1'b0;
    plan_share(4000, 50, 32);
    plan_share(1, 100, 32);
    commit_group(first + 1);
    commit_group(first + 2);
    inputs_enabled = 1'b1;
    while (expected[output_index_t'(RID)].size() > 120)
      @(negedge clk);
    fabric_pulse("hresetn in the middle of a group", 1'b0, 0);
    if (groups_ended() != first - epoch_first + 1)
      fail("the group of 4,000 rows ended before hresetn");
    wait_ended(first - epoch_first + 3, 4000, "groups after hresetn");
    fabric_pulse("hresetn right after a group", 1'b0, 0);
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Commands cut by a reset
  // ==========================================================================

  function automatic logic [31:0] idle_status();
    return {28'd0, 1'(commit_next - epoch_first), 3'd0};
  endfunction

  // 24 rows, every row selected, with in_last low on the last beat of column c
  task automatic mismatch_group(int c);
    int g;
    g = new_group(24);
    group_cfg[g].rid_base = $urandom;
    last_fault[g][c] = 1;
    fill_codes(g, -1, CODES_UNIFORM);
    plan(g);
    commit_group(g);
    wait_drained(4000);
    settle();
  endtask

  // CMD is written at the next hclk edge, and hresetn is low for one hclk
  // cycle from 'delay' cycles after the end of the write's data phase. With
  // a delay, a STATUS read right behind the write must see BUSY.
  task automatic fabric_cut(logic [31:0] cmd, int delay, string what);
    ahb_acquire();
    op_write(ADDR_CMD, cmd);
    if (delay > 0)
      op_read(ADDR_STATUS);
    ahb_execute(1'b0);
    expect_okay(what);
    if (delay > 0 && ahb_rdata.size() > 1 && ahb_rdata[1][0] !== 1'b1)
      fail($sformatf("%s: STATUS.BUSY reads 0 right after the CMD write", what));
    for (int i = 1; i < delay; i++) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    hresetn = 1'b0;
    pulse_fabric_reset(1);
    ahb_release();
    repeat (28)
      @(posedge hclk);
  endtask

  // The core may carry out the clear or drop it, but the command held no
  // commit, so COMMIT_ABORTED must stay 0.
  task automatic clear_cut(int delay, logic [31:0] flags, inout int aborted);
    string       what;
    logic [31:0] error;
    logic [31:0] status;

    what = $sformatf("CLEAR_ERRORS with ERROR %h cut by hresetn %0d hclk cycles after its data phase", flags,
                     delay);
    reg_check(ADDR_ERROR, flags, $sformatf("%s, before the write", what));
    fabric_cut(CMD_CLEAR, delay, what);
    reg_read(ADDR_ERROR, error);
    reg_read(ADDR_STATUS, status);
    $display("%s: ERROR %h", what, error);
    if (error[2] !== 1'b0) begin
      aborted++;
      fail($sformatf("%s: ERROR reads %h, COMMIT_ABORTED set with no commit", what, error));
    end else if (error !== flags && error !== '0) begin
      fail($sformatf("%s: ERROR reads %h, expected %h or 0", what, error, flags));
    end
    if (status !== idle_status())
      fail($sformatf("%s: STATUS reads %h, expected %h", what, status, idle_status()));
    if (error !== '0) begin
      command(CMD_CLEAR);
      settle();
    end
  endtask

  // A commit cut by hresetn is carried out or discarded with COMMIT_ABORTED,
  // never both or neither. The group runs after it either way.
  task automatic commit_cut(int delay, inout int discarded);
    int          widths [COLUMNS];
    int          g;
    int          bank;
    logic [31:0] loaded;
    logic [31:0] error;
    logic [31:0] status;
    string       what;

    for (int c = 0; c < COLUMNS; c++)
      widths[c] = $urandom_range(32, 1);
    g = new_group($urandom_range(60, 9));
    random_group(g, widths, 1'b0);
    bank   = (g - epoch_first) % 2;
    loaded = bank ? STATUS_LOADED1 : (STATUS_LOADED0 | STATUS_NEXT);
    what   = $sformatf("COMMIT to bank %0d cut by hresetn %0d hclk cycles after its data phase", bank, delay);
    stage_group(g);
    settle();

    cmd_written[g] = 1'b1;
    cmd_cycle[g]   = cycle;
    fabric_cut(CMD_COMMIT, delay, what);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERROR, error);
    if (status === loaded && error === '0) begin
      $display("%s: carried out", what);
    end else begin
      if (status === idle_status() && error === ERROR_ABORTED) begin
        discarded++;
        $display("%s: discarded", what);
      end else begin
        fail($sformatf("%s: STATUS %h and ERROR %h", what, status, error));
      end

      // the same group again, uncut
      command(CMD_CLEAR);
      if (status[1 + bank] !== 1'b1) begin
        stage_group(g);
        command(CMD_COMMIT);
      end
      settle();
      reg_check(ADDR_ERROR, '0, $sformatf("%s, ERROR after the repeated commit", what));
      reg_check(ADDR_STATUS, loaded, $sformatf("%s, STATUS after the repeated commit", what));
    end
    group_committed[g] = 1'b1;
    commit_next = g + 1;
    random_codes(g);
    plan(g);
    wait_drained(4000);
  endtask

  // CMD met by rst_n 'delay' hclk cycles after the end of its data phase, or
  // written while rst_n is low for a negative delay. A clear leaves ERROR at
  // 0, and a commit written in the reset is aborted.
  task automatic core_cut(logic [31:0] cmd, int delay);
    string       what;
    logic [31:0] want;
    logic [31:0] error;

    what = (cmd == CMD_COMMIT) ? "COMMIT" : "CLEAR_ERRORS";
    if (delay < 0) begin
      what = $sformatf("%s written while rst_n is low", what);
      assert_core_reset();
      repeat (4)
        @(posedge clk);
      reg_write(ADDR_CMD, cmd);
      reg_check(ADDR_STATUS, STATUS_CORE | STATUS_BUSY, what);
    end else begin
      what = $sformatf("%s met by rst_n %0d hclk cycles after its data phase", what, delay);
      ahb_acquire();
      op_write(ADDR_CMD, cmd);
      ahb_execute(1'b0);
      expect_okay(what);
      repeat (delay)
        @(posedge hclk);
      assert_core_reset();
      ahb_release();
    end
    start_epoch();
    repeat (10)
      @(posedge clk);
    release_core_reset();
    wait_not_busy();
    settle();

    want = (cmd == CMD_COMMIT) ? ERROR_ABORTED : '0;
    reg_read(ADDR_ERROR, error);
    $display("%s: ERROR %h", what, error);
    if (error !== want)
      fail($sformatf("%s: ERROR reads %h, expected %h", what, error, want));
    reg_check(ADDR_STATUS, '0, $sformatf("%s, STATUS after the core reset", what));
    if (error !== '0) begin
      command(CMD_CLEAR);
      settle();
    end
  endtask

  task automatic test_cmd_cut();
    int clears;
    int aborted;
    int commits;
    int discarded;
    int column;

    hold_for_commit = 1'b1;
    inputs_enabled  = 1'b1;
    clears    = 0;
    aborted   = 0;
    commits   = 0;
    discarded = 0;

    // CLEAR_ERRORS alone, with ERROR at 0 and with a LAST_MISMATCH flag
    for (int pass = 0; pass < 3; pass++)
      for (int delay = 0; delay <= 2; delay++) begin
        clear_cut(delay, '0, aborted);
        column = (3 * pass + delay) % COLUMNS;
        mismatch_group(column);
        clear_cut(delay, 32'h10 << column, aborted);
        clears += 2;
      end

    // COMMIT cut the same way
    for (int pass = 0; pass < 3; pass++)
      for (int delay = 0; delay <= 2; delay++) begin
        commit_cut(delay, discarded);
        commits++;
      end

    // the core reset instead
    core_cut(CMD_CLEAR, -1);
    core_cut(CMD_COMMIT, -1);
    for (int delay = 0; delay <= 2; delay++)
      core_cut(CMD_CLEAR, delay);

    $display("hresetn cuts: %0d of CLEAR_ERRORS, %0d set COMMIT_ABORTED; %0d of COMMIT, %0d discarded", clears,
             aborted, commits, discarded);
    if (discarded == 0)
      fail("no commit cut by hresetn was discarded, so COMMIT_ABORTED was never seen to rise");
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Staging writes during a core reset
  // ==========================================================================

  // rst_n is held low for 100 clk cycles, and COL0_LO and COL2_HI are given
  // the values of the group committed after it. The banks themselves are
  // watched by the bank monitor of the project's checks, since the bench
  // sees only the ports.
  task automatic test_bank_reset();
    int          widths [COLUMNS];
    int          g;
    logic [31:0] low;
    logic [31:0] high;

    hold_for_commit = 1'b1;
    inputs_enabled  = 1'b1;
    widths = '{32, 14, 32, 6};
    low    = 32'h3000_0000 | 32'($urandom_range(16'hFFFF));
    high   = 32'hB000_0000 | 32'($urandom_range(16'hFFFF));

    // column 0 above LO and column 2 up to HI
    g = new_group(300);
    random_group(g, widths, 1'b0);
    group_cfg[g].combine_or = 1'b0;
    group_cfg[g].col_en     = 4'b0101;
    for (int c = 0; c < COLUMNS; c += 2) begin
      group_cfg[g].column[c].range_en = 1'b1;
      group_cfg[g].column[c].eq0_en   = 1'b0;
      group_cfg[g].column[c].eq1_en   = 1'b0;
      group_cfg[g].column[c].invert   = 1'b0;
    end
    group_cfg[g].column[0].lo = low;
    group_cfg[g].column[0].hi = 32'hFFFF_FFFF;
    group_cfg[g].column[2].lo = 32'd0;
    group_cfg[g].column[2].hi = high;

    // the other staging registers ahead of the reset, the two bounds inverted
    stage_group(g);
    reg_write(column_address(0, 'h04), ~low);
    reg_write(column_address(2, 'h08), ~high);
    settle();

    // the two bounds written while the core is in reset
    assert_core_reset();
    fork
      repeat (99)
        @(posedge clk);
      begin
        repeat (4)
          @(posedge clk);
        reg_write(column_address(0, 'h04), low);
        repeat (8)
          @(posedge clk);
        reg_write(column_address(2, 'h08), high);
        reg_check(ADDR_STATUS, STATUS_CORE, "STATUS with staging writes in core reset");
        reg_check(column_address(0, 'h04), low, "COL0_LO written in core reset");
        reg_check(column_address(2, 'h08), high, "COL2_HI written in core reset");
      end
    join
    start_epoch();
    release_core_reset();
    repeat (8)
      @(posedge clk);
    settle();
    reg_check(ADDR_STATUS, '0, "STATUS after staging writes in core reset");
    reg_check(ADDR_ERROR, '0, "ERROR after staging writes in core reset");
    check_staged(g, "staging registers after writes in core reset");

    // one commit of the registers as they stand, then a group behind it
    random_codes(g);
    fill_codes(g, 0, CODES_UNIFORM);
    fill_codes(g, 2, CODES_UNIFORM);
    plan(g);
    cmd_written[g] = 1'b1;
    cmd_cycle[g]   = cycle;
    command(CMD_COMMIT);
    settle();
    reg_check(ADDR_STATUS, STATUS_LOADED0 | STATUS_NEXT, "STATUS after the commit behind the core reset");
    group_committed[g] = 1'b1;
    commit_next = g + 1;
    if (plan_selected[g] == 0 || plan_selected[g] == 300)
      fail($sformatf("bench plan selects %0d of 300 rows after the core reset", plan_selected[g]));

    g = new_group(200);
    random_group(g, widths, 1'b0);
    random_codes(g);
    plan(g);
    commit_group(g);
    finish_traffic('0);
  endtask

  // ==========================================================================
  // Second test of a run
  // ==========================================================================

  // Both resets are applied as at power-up and a new epoch is started, so the
  // second test meets the design and the bench as it would in a run of its own.
  task automatic restart_bench();
    stop_agent();
    if (outstanding())
      fail($sformatf("beats still outstanding at the end of %s", test_name));
    inputs_enabled = 1'b0;
    repeat (4)
      @(posedge clk);

    // both resets
    assert_core_reset();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    ahb_acquire();
    pulse_fabric_reset(4);
    ahb_release();

    // Groups that the first test set up but never planned are skipped, so
    // that the next group planned is the next one allocated.
    group_count = group_alloc;
    start_epoch();
    hold_for_commit = 1'b0;
    order_check     = 1'b0;
    for (int c = 0; c < COLUMNS; c++)
      gap_pct[c] = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      ready_mode[o]  = READY_ALWAYS;
      ready_pct[o]   = 100;
      ready_burst[o] = 0;
    end

    repeat (6)
      @(posedge clk);
    release_core_reset();
    repeat (8)
      @(posedge clk);
    settle();
    reg_check(ADDR_STATUS, '0, "STATUS after the resets between tests");
    reg_check(ADDR_ERROR, '0, "ERROR after the resets between tests");
    reg_check(ADDR_RESULT, '0, "GROUP_RESULT after the resets between tests");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // watchdog at about three times each test's length
  function automatic longint cycle_budget(string name);
    case (name)
      "":              return 0;
      "workload":      return 50_000;
      "select":        return 35_000;
      "short":         return 7_000;
      "stall":         return 60_000;
      "fabric_reset":  return 16_000;
      "registers":     return 7_000;
      "bank_hold":     return 10_000;
      "reset_edge":    return 7_000;
      "commit_window": return 47_000;
      "group_result":  return 45_000;
      "result_reset":  return 25_000;
      "cmd_cut":       return 20_000;
      "bank_reset":    return 10_000;
      default:         return 10_000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "select":        test_select();
      "widths":        test_widths();
      "short":         test_short();
      "stall":         test_stall();
      "dict":          test_dict();
      "core_reset":    test_core_reset();
      "fabric_reset":  test_fabric_reset();
      "registers":     test_registers();
      "bank_hold":     test_bank_hold();
      "reset_edge":    test_reset_edge();
      "commit_window": test_commit_window();
      "vectors":       test_vectors();
      "group_result":  test_group_result();
      "result_reset":  test_result_reset();
      "cmd_cut":       test_cmd_cut();
      "bank_reset":    test_bank_reset();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Tests that name fixed groups (registers, fabric_reset, core_reset,
  // workload) must come first, because group numbers run on through a run.
  initial begin : main
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", next_test))
      next_test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (next_test == "")
      $display("run %s seed %0d", test_name, seed);
    else
      $display("run %s then %s seed %0d", test_name, next_test, seed);

    fork
      commit_agent();
    join_none

    cycle_limit = cycle_budget(test_name) + cycle_budget(next_test);
    initial_reset();
    run_test(test_name);
    if (next_test != "") begin
      restart_bench();
      $display("%s ended, %s starts at cycle %0d", test_name, next_test, cycle);
      run_test(next_test);
    end
    end_run();
  end

  // every bench variable gets a value, also where a simulator starts them at random
  task automatic init_bench();
    errors            = 0;
    ending            = 1'b0;
    checking          = 1'b0;
    cycle             = 0;
    cycle_limit       = 200_000;
    last_progress     = 0;
    stall_limit       = 6000;
    planner_seeded    = 1'b0;
    group_alloc       = 0;
    group_count       = 0;
    epoch_first       = 0;
    block_total       = 0;
    commit_next       = 0;
    agent_run         = 1'b0;
    agent_busy        = 1'b0;
    order_check       = 1'b0;
    reset_stage       = 1'b0;
    reset_sync_n      = 1'b0;
    ahb_lock          = 1'b0;
    inputs_enabled    = 1'b0;
    hold_for_commit   = 1'b0;
    max_latency       = 0;
    report_latency    = 1'b0;
    report_throughput = 1'b0;
    window_first      = -1;
    window_last       = -1;
    window_start      = -1;
    window_end        = -1;
    window_rows       = 0;
    block_start.delete();
    result_epoch      = 0;
    count_epoch       = 0;
    rid_rows          = 0;
    bmp_rows          = 0;
    rid_closed        = 0;
    bmp_closed        = 0;
    bus_reset_stage   = 1'b1;
    bus_core_reset    = 1'b1;
    bus_epoch_stage   = 0;
    bus_epoch         = 0;
    hreset_count      = 0;
    shown_epoch       = 0;
    shown_index       = -1;
    shown_hreset      = 0;
    confirmed_epoch   = 0;
    result_confirmed  = -1;
    result_updates    = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      plan_selected[g]   = -1;
      group_committed[g] = 1'b0;
      group_parity[g]    = 0;
      cmd_written[g]     = 1'b0;
      cmd_cycle[g]       = -1;
      first_cycle[g]     = -1;
      for (int c = 0; c < COLUMNS; c++) begin
        last_fault[g][c]  = 0;
        first_taken[g][c] = 1'b0;
      end
    end
    for (int i = 0; i < FLAGS; i++) begin
      flag_changes[i]    = 0;
      flag_changed_at[i] = 0.0;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      in_data[c]     = '0;
      in_valid[c]    = 1'b0;
      in_dict[c]     = 1'b0;
      in_last[c]     = 1'b0;
      in_taken[c]    = 1'b0;
      gap_pct[c]     = 0;
      driver_seeded[c] = 1'b0;
      dict_bits[c][0] = '0;
      dict_bits[c][1] = '0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      port_ready[o]    = 1'b1;
      ready_mode[o]    = READY_ALWAYS;
      ready_pct[o]     = 100;
      ready_burst[o]   = 0;
      beats_checked[o] = 0;
      monitor_seeded[o] = 1'b0;
      out_held[o]      = '0;
    end
    start_epoch();
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    ahb_hwdata = '0;
    drive_idle();
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
  endtask

endmodule
