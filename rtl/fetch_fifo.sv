// Fetch FIFO

module fetch_fifo
  import echizen_pip_pkg::*;
(
  // fab write side
  input  logic                      clk_fab,
  input  logic                      fab_rst_n,
  input  logic                      wr_en,
  input  logic [255:0]              wr_data,
  input  logic                      fab_clear,
  input  logic                      frame_mark,
  output logic [7:0]                fifo_free,

  // core read side
  input  logic                      clk_core,
  input  logic                      core_rst_n,
  input  logic                      core_clear,
  input  logic [BANKS-1:0]          rd_en,
  input  logic [FIFO_ADDR_BITS-1:0] rd_addr,
  input  logic [FIFO_PTR_BITS-1:0]  rd_ptr,
  output logic [FIFO_PTR_BITS-1:0]  wr_ptr_core,
  output logic                      frame_seen,
  output logic [FIFO_PTR_BITS-1:0]  frame_ptr,
  output logic [63:0]               rd_data,

  // test
  input  logic                      scan_en
);

  logic [FIFO_PTR_BITS-1:0] wr_ptr;
  logic [FIFO_PTR_BITS-1:0] wr_gray;
  logic [FIFO_PTR_BITS-1:0] wr_gray_core;
  logic [FIFO_PTR_BITS-1:0] rd_sent;
  logic [FIFO_PTR_BITS-1:0] rd_step;
  logic [FIFO_PTR_BITS-1:0] rd_gray;
  logic [FIFO_PTR_BITS-1:0] rd_gray_fab;
  logic [FIFO_PTR_BITS-1:0] rd_ptr_fab;
  logic [FIFO_PTR_BITS-1:0] used;
  logic [BANKS-1:0]         bank_sel;
  logic [63:0]              bank_data [BANKS];
  logic [63:0]              selected;

  function automatic logic [FIFO_PTR_BITS-1:0] to_gray(input logic [FIFO_PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FIFO_PTR_BITS-1:0] from_gray(input logic [FIFO_PTR_BITS-1:0] gray);
    logic [FIFO_PTR_BITS-1:0] value;
    value[FIFO_PTR_BITS-1] = gray[FIFO_PTR_BITS-1];
    for (int i = FIFO_PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Advance write pointer
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n || fab_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // Banks
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    ram_2clk_128x64 u_ram (
      .wclk (clk_fab),
      .wen  (wr_en),
      .waddr(wr_ptr[FIFO_ADDR_BITS-1:0]),
      .wdata(wr_data[64*k +: 64]),
      .rclk (clk_core),
      .ren  (rd_en[k]),
      .raddr(rd_addr),
      .rdata(bank_data[k]),
      .scan_en(scan_en)
    );
  end

  // Pass read pointer to fab
  // The read pointer jumps over a frame's unread beats at the next frame's first line, so the
  // Gray pointer follows it one entry a cycle and the fab side never sees two bits change.
  assign rd_step = rd_sent + FIFO_PTR_BITS'(rd_sent != rd_ptr);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || core_clear) begin
      rd_sent <= '0;
      rd_gray <= '0;
    end else begin
      rd_sent <= rd_step;
      rd_gray <= to_gray(rd_step);
    end
  end

  sync_2ff #(
    .WIDTH(FIFO_PTR_BITS)
  ) u_sync_rd (
    .clk     (clk_fab),
    .async_in(rd_gray),
    .sync_out(rd_gray_fab)
  );

  assign rd_ptr_fab = from_gray(rd_gray_fab);

  // Count free entries
  // The write in progress is counted and two entries stay in reserve, because the
  // owed-beat count can drop up to two fab edges before the write pointer moves.
  assign used = wr_ptr - rd_ptr_fab + {7'd0, wr_en} + 8'd2;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      fifo_free <= '0;
    end else if (used > 8'(FIFO_DEPTH)) begin
      fifo_free <= '0;
    end else begin
      fifo_free <= 8'(FIFO_DEPTH) - used;
    end
  end

  // Pass write pointer to core
  sync_2ff #(
    .WIDTH(FIFO_PTR_BITS)
  ) u_sync_wr (
    .clk     (clk_core),
    .async_in(wr_gray),
    .sync_out(wr_gray_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      wr_ptr_core <= '0;
    end else begin
      wr_ptr_core <= from_gray(wr_gray_core);
    end
  end

  // Pass the frame's first entry to core
  logic                     mark_toggle;
  logic [FIFO_PTR_BITS-1:0] mark_ptr;
  logic                     mark_sync;
  logic                     mark_seen;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      mark_toggle <= 1'b0;
      mark_ptr <= '0;
    end else if (frame_mark) begin
      mark_toggle <= !mark_toggle;
      mark_ptr <= wr_ptr;
    end
  end

  sync_2ff u_sync_mark (
    .clk     (clk_core),
    .async_in(mark_toggle),
    .sync_out(mark_sync)
  );

  always_ff @(posedge clk_core) begin
    mark_seen <= mark_sync;
  end

  assign frame_seen = (mark_sync != mark_seen);

  always_ff @(posedge clk_core) begin
    if (frame_seen) begin
      frame_ptr <= mark_ptr;
    end
  end

  // Remember the bank read at E1
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bank_sel <= '0;
    end else begin
      bank_sel <= rd_en;
    end
  end

  // Select the bank word
  always_comb begin
    selected = '0;
    for (int k = 0; k < BANKS; k++) begin
      selected = selected | (bank_data[k] & {64{bank_sel[k]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (|bank_sel) begin
      rd_data <= selected;
    end
  end

endmodule
