// Output FIFO

module out_fifo
  import echizen_pip_pkg::*;
(
  // core side
  input  logic                     clk_core,
  input  logic                     core_rst_n,
  input  logic                     out_wr_en,
  input  logic [63:0]              out_wr_data,
  input  logic                     core_clear,
  output logic [OUT_PTR_BITS-1:0]  core_rd_ptr,

  // pix side
  input  logic                     clk_pix,
  input  logic                     pix_rst_n,
  input  logic                     pop,
  input  logic                     pix_clear,
  output logic                     head_valid,
  output logic [63:0]              head_data,

  // test
  input  logic                     scan_en
);

  typedef logic [OUT_PTR_BITS-1:0] ptr_t;

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t value);
    ptr_t result;
    result[OUT_PTR_BITS-1] = value[OUT_PTR_BITS-1];
    for (int i = OUT_PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  ptr_t wr_ptr;
  ptr_t wr_ptr_next;
  ptr_t wr_gray;
  ptr_t rd_gray_core;

  ptr_t rd_ptr;
  ptr_t rd_ptr_next;
  ptr_t rd_gray;
  ptr_t wr_gray_pix;
  ptr_t wr_ptr_pix;
  logic words_waiting;
  logic load;

  // Advance the write pointer
  always_comb begin
    if (core_clear) begin
      wr_ptr_next = '0;
    end else if (out_wr_en) begin
      wr_ptr_next = wr_ptr + 1'b1;
    end else begin
      wr_ptr_next = wr_ptr;
    end
  end

  // The Gray pointer moves in the same edge as the macro write, and the two flops of the pix
  // synchronizer make sure the word has settled before the reader sees it.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  // Return the read pointer to the core
  sync_2ff #(
    .WIDTH(OUT_PTR_BITS)
  ) u_rd_sync (
    .clk     (clk_core),
    .async_in(rd_gray),
    .sync_out(rd_gray_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_rd_ptr <= '0;
    end else begin
      core_rd_ptr <= from_gray(rd_gray_core);
    end
  end

  // Bring the write pointer to the pix side
  sync_2ff #(
    .WIDTH(OUT_PTR_BITS)
  ) u_wr_sync (
    .clk     (clk_pix),
    .async_in(wr_gray),
    .sync_out(wr_gray_pix)
  );

  assign wr_ptr_pix = from_gray(wr_gray_pix);

  // Refill the head when it is empty or popped
  assign words_waiting = wr_ptr_pix != rd_ptr;
  assign load = words_waiting && (!head_valid || pop) && !pix_clear;

  always_comb begin
    if (pix_clear) begin
      rd_ptr_next = '0;
    end else if (load) begin
      rd_ptr_next = rd_ptr + 1'b1;
    end else begin
      rd_ptr_next = rd_ptr;
    end
  end

  // A word leaves the macro as it is read, because the read register then holds it, so the
  // returned pointer counts the head word as read.
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
      if (pix_clear) begin
        head_valid <= 1'b0;
      end else if (load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Macro
  ram_2clk_64x64 u_ram (
    .wclk (clk_core),
    .wen  (out_wr_en),
    .waddr(wr_ptr[OUT_ADDR_BITS-1:0]),
    .wdata(out_wr_data),
    .rclk (clk_pix),
    .ren  (load),
    .raddr(rd_ptr[OUT_ADDR_BITS-1:0]),
    .rdata(head_data),
    .scan_en(scan_en)
  );

endmodule
