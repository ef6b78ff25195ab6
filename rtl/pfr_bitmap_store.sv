// ----------------------------------------------------------------------------
// pfr_bitmap_store.sv : double-buffered selection bitmap and its export
// ----------------------------------------------------------------------------

module pfr_bitmap_store #(
  parameter int LANES      = 8,
  parameter int BLOCK_BITS = $clog2((65536 + LANES - 1) / LANES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  sel_valid,
  input  logic [LANES-1:0]      sel_mask,
  input  logic                  sel_last,
  input  logic                  sel_parity,
  input  logic [BLOCK_BITS-1:0] sel_block,

  output logic [1:0]            busy,

  output logic [255:0]          bmp_data,
  output logic                  bmp_last,
  output logic                  bmp_valid,
  input  logic                  bmp_ready
);

  localparam int SLOTS     = 256 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOT_BITS-1:0] slot;
  logic [7:0]           word;

  assign slot = sel_block[SLOT_BITS-1:0];
  assign word = 8'(sel_block >> SLOT_BITS);

  // ==========================================================================
  // Word collector
  // ==========================================================================

  // The first block of a word clears the other slots, so rows past the end
  // of the group read as unselected.
  logic [255:0] collect;

  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic             slot_clk;
    logic             hit;
    logic [LANES-1:0] value;

    assign hit = (slot == SLOT_BITS'(index));

    pfr_clock_gate u_gate (
      .clk       (clk),
      .enable    ((sel_valid && (hit || (slot == '0))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= sel_mask & {LANES{hit && rst_n}};
    end

    assign collect[LANES*index +: LANES] = value;
  end

  if (SLOTS * LANES < 256) begin : g_pad
    assign collect[255:SLOTS*LANES] = '0;
  end

  // ==========================================================================
  // Macro write request
  // ==========================================================================

  logic       write_valid;
  logic       write_final;
  logic       write_parity;
  logic [7:0] write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_final  <= 1'b0;
      write_parity <= 1'b0;
      write_addr   <= '0;
    end else begin
      write_valid  <= sel_valid && ((slot == SLOT_BITS'(SLOTS - 1)) || sel_last);
      write_final  <= sel_valid && sel_last;
      write_parity <= sel_parity;
      write_addr   <= word;
    end
  end

  // ==========================================================================
  // Macro state
  // ==========================================================================

  // busy[p] rises when the last block of a group issues and falls when its
  // export has read the final word. written[p] rises with the final word.
  logic [1:0]      written;
  logic [1:0][7:0] final_word;
  logic            export_parity;
  logic [7:0]      export_addr;
  logic            read_pending;
  logic            read_final;
  logic            read_start;
  logic            export_done;

  assign read_start  = written[export_parity] && !read_pending && !bmp_valid;
  assign export_done = read_pending && read_final;

  for (genvar bank = 0; bank < 2; bank++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[bank]       <= 1'b0;
        written[bank]    <= 1'b0;
        final_word[bank] <= '0;
      end else begin
        if (sel_valid && sel_last && (sel_parity == 1'(bank))) begin
          busy[bank] <= 1'b1;
        end else if (export_done && (export_parity == 1'(bank))) begin
          busy[bank] <= 1'b0;
        end

        if (write_valid && write_final && (write_parity == 1'(bank))) begin
          written[bank]    <= 1'b1;
          final_word[bank] <= write_addr;
        end else if (export_done && (export_parity == 1'(bank))) begin
          written[bank] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // The export only reads a macro whose group is complete, and the next group
  // of that parity cannot issue before busy falls, so a macro is never read
  // and written in the same cycle.
  logic [1:0][255:0] read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ram
    logic       write_enable;
    logic       read_enable;
    logic       chip_enable;
    logic       ram_clk;
    logic [7:0] addr;

    assign write_enable = write_valid && (write_parity == 1'(bank));
    assign read_enable  = read_start && (export_parity == 1'(bank));
    assign chip_enable  = write_enable || read_enable;
    assign addr         = write_enable ? write_addr : export_addr;

    pfr_clock_gate u_gate (
      .clk       (clk),
      .enable    (chip_enable || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (ram_clk)
    );

    pfr_bitmap_ram u_ram (
      .clk     (ram_clk),
      .ce_in   (chip_enable),
      .we_in   (write_enable),
      .addr_in (addr),
      .wd_in   (collect),
      .rd_out  (read_data[bank])
    );
  end

  // ==========================================================================
  // Export reader
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      export_parity <= 1'b0;
      export_addr   <= '0;
      read_pending  <= 1'b0;
      read_final    <= 1'b0;
    end else begin
      if (read_start) begin
        export_addr  <= export_addr + 1'b1;
        read_pending <= 1'b1;
        read_final   <= (export_addr == final_word[export_parity]);
      end else if (read_pending) begin
        read_pending <= 1'b0;
      end

      if (export_done) begin
        export_parity <= !export_parity;
        export_addr   <= '0;
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // One word deep, so a word leaves every third cycle at most. Only groups of
  // a few row blocks are slowed by it.
  logic out_clk;

  pfr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (read_pending || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    bmp_data <= read_data[export_parity];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bmp_valid <= 1'b0;
      bmp_last  <= 1'b0;
    end else if (read_pending) begin
      bmp_valid <= 1'b1;
      bmp_last  <= read_final;
    end else if (bmp_valid && bmp_ready) begin
      bmp_valid <= 1'b0;
    end
  end

endmodule
