// Display timing generator

module timing_gen
  import echizen_pip_pkg::*;
(
  input  logic      clk_pix,
  input  logic      pix_rst_n,
  input  pix_cfg_t  pix_cfg,
  input  logic      pix_hold,

  // timing of the current pair clock
  output logic      active,
  output logic      hsync,
  output logic      vsync,
  output logic      line_first,
  output logic      frame_first,
  output logic      vsync_event,
  output logic      vblank,

  // events to the other domains
  output logic      vsync_toggle,
  output logic      line_req_toggle,
  output logic      line_req_first
);

  logic [11:0] h_count;
  logic [11:0] v_count;
  logic        line_last;
  logic        frame_last;
  logic [11:0] next_line;
  logic [11:0] request_h;
  logic [11:0] vsync_end;
  logic        vsync_wraps;
  logic        after_vsync_start;
  logic        before_vsync_end;
  logic        request;

  // Step the pair clock and line counters
  // A reload after a display reset can bring totals below the counts, so the counters wrap
  // at or beyond their last value.
  assign line_last = h_count >= pix_cfg.h_total - 12'd1;
  assign frame_last = v_count >= pix_cfg.v_total - 12'd1;

  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      h_count <= '0;
      v_count <= pix_cfg.v_active;
    end else if (line_last) begin
      h_count <= '0;
      v_count <= frame_last ? 12'd0 : v_count + 12'd1;
    end else begin
      h_count <= h_count + 12'd1;
    end
  end

  // Find the vertical sync window, which may run into line 0
  assign vsync_end = pix_cfg.v_sync_start + pix_cfg.v_sync_width;
  assign vsync_wraps = vsync_end >= pix_cfg.v_total;
  assign after_vsync_start = v_count > pix_cfg.v_sync_start
                          || (v_count == pix_cfg.v_sync_start && h_count >= pix_cfg.h_sync_start);
  assign before_vsync_end = v_count < vsync_end
                         || (v_count == vsync_end && h_count < pix_cfg.h_sync_start);

  // Mark vertical blanking for the settings copy
  assign vblank = v_count >= pix_cfg.v_active;

  // Decode the pair clock
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      active <= 1'b0;
      hsync <= 1'b0;
      vsync <= 1'b0;
      line_first <= 1'b0;
      frame_first <= 1'b0;
      vsync_event <= 1'b0;
    end else begin
      active <= h_count < pix_cfg.h_active && v_count < pix_cfg.v_active;
      hsync <= h_count >= pix_cfg.h_sync_start && h_count < pix_cfg.h_sync_start + pix_cfg.h_sync_width;
      if (vsync_wraps) begin
        vsync <= after_vsync_start || (v_count == 12'd0 && h_count < pix_cfg.h_sync_start);
      end else begin
        vsync <= after_vsync_start && before_vsync_end;
      end
      line_first <= h_count == 12'd0 && v_count < pix_cfg.v_active;
      frame_first <= h_count == 12'd0 && v_count == 12'd0;
      vsync_event <= h_count == 12'd0 && v_count == pix_cfg.v_sync_start;
    end
  end

  // Flip the vsync toggle with the registered event
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      vsync_toggle <= 1'b0;
    end else if (vsync_event) begin
      vsync_toggle <= !vsync_toggle;
    end
  end

  // Request each active line a lead ahead of its first pair clock
  assign next_line = frame_last ? 12'd0 : v_count + 12'd1;
  assign request_h = pix_cfg.h_total - pix_cfg.line_lead;

  always_comb begin
    if (pix_cfg.line_lead == 12'd0) begin
      request = h_count == 12'd0 && v_count < pix_cfg.v_active;
    end else begin
      request = h_count == request_h && next_line < pix_cfg.v_active;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      line_req_toggle <= 1'b0;
    end else if (request && !pix_hold) begin
      line_req_toggle <= !line_req_toggle;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (request && !pix_hold) begin
      if (pix_cfg.line_lead == 12'd0) begin
        line_req_first <= v_count == 12'd0;
      end else begin
        line_req_first <= next_line == 12'd0;
      end
    end
  end

endmodule
