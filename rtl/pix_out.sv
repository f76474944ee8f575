// Pixel output

module pix_out
  import echizen_pip_pkg::*;
(
  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  pix_cfg_t    pix_cfg,
  input  logic        pix_hold,

  // timing of the current pair clock
  input  logic        active,
  input  logic        hsync,
  input  logic        vsync,
  input  logic        line_first,
  input  logic        frame_first,
  input  logic        vsync_event,

  // output FIFO head
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        pop,
  output logic        pix_clear,

  // restart and status
  output logic        pix_held,
  output logic        pix_restart_req,
  output logic        pix_frame_underflow,

  // display port
  output logic [59:0] pix_data,
  output logic        pix_de,
  output logic        pix_hsync,
  output logic        pix_vsync
);

  logic head_line_start;
  logic head_frame_start;
  logic mark_expected;
  logic show_head;
  logic line_miss;
  logic frame_miss;
  logic discard_pop;

  logic line_fill;
  logic frame_fill;
  logic discarding;
  logic underflow;

  assign head_line_start = head_data[MARK_LINE_START];
  assign head_frame_start = head_data[MARK_FRAME_START];
  assign mark_expected = head_valid && head_line_start && head_frame_start == frame_first;

  // Classify the pair clock
  always_comb begin
    show_head = 1'b0;
    line_miss = 1'b0;
    frame_miss = 1'b0;
    if (active && !pix_hold && !frame_fill) begin
      if (line_first) begin
        show_head = mark_expected;
        frame_miss = !mark_expected;
      end else if (!line_fill) begin
        show_head = head_valid && !head_line_start;
        line_miss = !show_head;
      end
    end
  end

  // Drop the rest of a broken line up to the next line start
  assign discard_pop = discarding && !pix_hold && head_valid && !head_line_start;

  assign pop = show_head || discard_pop;

  // Track the fill states
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      line_fill <= 1'b0;
      frame_fill <= 1'b0;
      discarding <= 1'b0;
    end else if (pix_hold) begin
      line_fill <= 1'b0;
      frame_fill <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (line_miss) begin
        line_fill <= 1'b1;
      end else if (active && line_first) begin
        line_fill <= 1'b0;
      end

      if (frame_miss) begin
        frame_fill <= 1'b1;
      end else if (vsync_event) begin
        frame_fill <= 1'b0;
      end

      if (line_miss) begin
        discarding <= 1'b1;
      end else if (frame_miss || (head_valid && head_line_start)) begin
        discarding <= 1'b0;
      end
    end
  end

  // Collect the frame's underflow and hand it over at the vsync event
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      underflow <= 1'b0;
    end else if (vsync_event) begin
      underflow <= 1'b0;
    end else if (line_miss || frame_miss) begin
      underflow <= 1'b1;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (vsync_event) begin
      pix_frame_underflow <= underflow;
    end
  end

  // Ask for a frame restart until the hold arrives
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      pix_restart_req <= 1'b0;
    end else if (pix_hold) begin
      pix_restart_req <= 1'b0;
    end else if (frame_miss) begin
      pix_restart_req <= 1'b1;
    end
  end

  // Clear the FIFO read side during the hold
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      pix_clear <= 1'b0;
      pix_held <= 1'b0;
    end else begin
      pix_clear <= pix_hold;
      pix_held <= pix_hold && pix_clear;
    end
  end

  // Register the display port
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      pix_data <= '0;
      pix_de <= 1'b0;
      pix_hsync <= 1'b0;
      pix_vsync <= 1'b0;
    end else begin
      pix_de <= active;
      pix_hsync <= hsync;
      pix_vsync <= vsync;
      if (!active) begin
        pix_data <= '0;
      end else if (show_head) begin
        pix_data <= head_data[59:0];
      end else begin
        pix_data <= {pix_cfg.fill_color, pix_cfg.fill_color};
      end
    end
  end

endmodule
