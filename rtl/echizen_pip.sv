// ECHIZEN-PIP compositor top

module echizen_pip
  import echizen_pip_pkg::*;
#(
  parameter int TABLE_DEPTH = 7
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_pix,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_pix_n,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [1:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // configuration stream
  input  logic         s_axis_cfg_tvalid,
  output logic         s_axis_cfg_tready,
  input  logic [63:0]  s_axis_cfg_tdata,
  input  logic         s_axis_cfg_tlast,

  // status stream
  output logic         m_axis_stat_tvalid,
  input  logic         m_axis_stat_tready,
  output logic [63:0]  m_axis_stat_tdata,
  output logic         m_axis_stat_tlast,

  // decoder 0 (main plane)
  input  logic         dec0_push_req,
  output logic         dec0_push_ack,
  input  logic [39:0]  dec0_push_base,
  input  logic [63:0]  dec0_push_ts,
  output logic         dec0_rel_req,
  input  logic         dec0_rel_ack,
  output logic [39:0]  dec0_rel_base,

  // decoder 1 (inset plane)
  input  logic         dec1_push_req,
  output logic         dec1_push_ack,
  input  logic [39:0]  dec1_push_base,
  input  logic [63:0]  dec1_push_ts,
  output logic         dec1_rel_req,
  input  logic         dec1_rel_ack,
  output logic [39:0]  dec1_rel_base,

  // pixel output
  output logic [59:0]  pix_data,
  output logic         pix_de,
  output logic         pix_hsync,
  output logic         pix_vsync,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic fab_rst_n;
  logic pix_rst_n;

  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_fab_reset (
    .clk      (clk_fab),
    .rst_in_n (rst_fab_n),
    .rst_out_n(fab_rst_n)
  );

  reset_sync u_pix_reset (
    .clk      (clk_pix),
    .rst_in_n (rst_pix_n),
    .rst_out_n(pix_rst_n)
  );

  // settings and frame restart
  fab_cfg_t  fab_cfg;
  core_cfg_t core_cfg;
  pix_cfg_t  pix_cfg;
  logic      vsync_event;
  logic      frame_start;
  logic      frame_apply;
  logic      select_done;
  logic      pix_vblank;
  logic      fetch_enable;
  logic      drop_beats;
  logic      owed_zero;
  logic      fab_fifo_clear;
  logic      core_hold;
  logic      core_running;
  logic      core_held;
  logic      core_fifo_clear;
  logic      pix_hold;
  logic      pix_held;
  logic      pix_restart_req;
  logic      frame_restarted;
  logic      cfg_discard;
  logic      vsync_toggle;
  logic      line_req_toggle;
  logic      line_req_first;

  // buffer selection
  logic [39:0] shown_base_list [2];
  logic [15:0] repeat_list [2];
  logic [15:0] drop_list [2];
  logic [1:0][39:0] shown_base;
  logic [1:0][15:0] repeat_count;
  logic [1:0][15:0] drop_count;
  logic [1:0] shown_valid;
  logic [1:0] push_valid;
  logic [39:0] push_base [2];
  logic [63:0] push_ts [2];
  logic [1:0] push_taken;
  logic [1:0] rel_valid;
  logic [39:0] rel_base [2];
  logic [1:0] rel_done;
  logic [1:0] replace_ok;

  cfg_regs u_cfg (
    .clk_fab          (clk_fab),
    .fab_rst_n        (fab_rst_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_pix          (clk_pix),
    .pix_rst_n        (pix_rst_n),
    .scan_en          (scan_en),
    .s_axis_cfg_tvalid(s_axis_cfg_tvalid),
    .s_axis_cfg_tready(s_axis_cfg_tready),
    .s_axis_cfg_tdata (s_axis_cfg_tdata),
    .s_axis_cfg_tlast (s_axis_cfg_tlast),
    .vsync_toggle     (vsync_toggle),
    .vsync_event      (vsync_event),
    .frame_start      (frame_start),
    .frame_apply      (frame_apply),
    .select_done      (select_done),
    .shown_valid      (shown_valid),
    .pix_vblank       (pix_vblank),
    .fab_cfg          (fab_cfg),
    .core_cfg         (core_cfg),
    .pix_cfg          (pix_cfg),
    .owed_zero        (owed_zero),
    .core_held        (core_held),
    .pix_held         (pix_held),
    .pix_restart_req  (pix_restart_req),
    .fetch_enable     (fetch_enable),
    .drop_beats       (drop_beats),
    .fab_fifo_clear   (fab_fifo_clear),
    .core_hold        (core_hold),
    .pix_hold         (pix_hold),
    .frame_restarted  (frame_restarted),
    .core_running     (core_running),
    .cfg_discard      (cfg_discard)
  );

  // decoder ports and frame tables
  dec_port u_dec0 (
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .dec_push_req (dec0_push_req),
    .dec_push_ack (dec0_push_ack),
    .dec_push_base(dec0_push_base),
    .dec_push_ts  (dec0_push_ts),
    .dec_rel_req  (dec0_rel_req),
    .dec_rel_ack  (dec0_rel_ack),
    .dec_rel_base (dec0_rel_base),
    .push_valid   (push_valid[0]),
    .push_base    (push_base[0]),
    .push_ts      (push_ts[0]),
    .push_taken   (push_taken[0]),
    .rel_valid    (rel_valid[0]),
    .rel_base     (rel_base[0]),
    .rel_done     (rel_done[0])
  );

  dec_port u_dec1 (
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .dec_push_req (dec1_push_req),
    .dec_push_ack (dec1_push_ack),
    .dec_push_base(dec1_push_base),
    .dec_push_ts  (dec1_push_ts),
    .dec_rel_req  (dec1_rel_req),
    .dec_rel_ack  (dec1_rel_ack),
    .dec_rel_base (dec1_rel_base),
    .push_valid   (push_valid[1]),
    .push_base    (push_base[1]),
    .push_ts      (push_ts[1]),
    .push_taken   (push_taken[1]),
    .rel_valid    (rel_valid[1]),
    .rel_base     (rel_base[1]),
    .rel_done     (rel_done[1])
  );

  buf_select #(
    .TABLE_DEPTH(TABLE_DEPTH)
  ) u_buf_select (
    .clk_fab     (clk_fab),
    .fab_rst_n   (fab_rst_n),
    .vsync_event (vsync_event),
    .frame_start (frame_start),
    .flush       (fab_cfg.flush),
    .dtime0      (fab_cfg.dtime0),
    .dtime1      (fab_cfg.dtime1),
    .frame_dur0  (fab_cfg.frame_dur0),
    .frame_dur1  (fab_cfg.frame_dur1),
    .select_done (select_done),
    .shown_base  (shown_base_list),
    .shown_valid (shown_valid),
    .repeat_count(repeat_list),
    .drop_count  (drop_list),
    .push_valid  (push_valid),
    .push_base   (push_base),
    .push_ts     (push_ts),
    .push_taken  (push_taken),
    .rel_valid   (rel_valid),
    .rel_base    (rel_base),
    .rel_done    (rel_done),
    .replace_ok  (replace_ok)
  );

  // pack the selection for the engines and the status
  assign shown_base[0] = shown_base_list[0];
  assign shown_base[1] = shown_base_list[1];
  assign repeat_count[0] = repeat_list[0];
  assign repeat_count[1] = repeat_list[1];
  assign drop_count[0] = drop_list[0];
  assign drop_count[1] = drop_list[1];

  // fetch engines and the AXI read master
  logic [NUM_PLANES-1:0]       burst_req;
  logic [NUM_PLANES-1:0][39:0] burst_addr;
  logic [NUM_PLANES-1:0][2:0]  burst_len;
  logic [NUM_PLANES-1:0]       burst_grant;
  logic [NUM_PLANES-1:0][7:0]  owed;
  logic [NUM_PLANES-1:0][7:0]  fifo_free;
  logic [NUM_PLANES-1:0]       fifo_wr_en;
  logic [255:0]                fifo_wr_data;
  logic [NUM_PLANES-1:0]       error_beat;
  logic [NUM_PLANES-1:0][39:0] plane_base;
  logic [NUM_PLANES-1:0]       plane_on;
  logic                        frame_go;
  logic [NUM_PLANES-1:0]       engine_busy;
  logic [NUM_PLANES-1:0]       frame_mark;

  assign frame_go = select_done & fetch_enable;
  assign plane_base[PLANE_MAIN] = shown_base[0];
  assign plane_base[PLANE_INSET] = shown_base[1];
  assign plane_base[PLANE_GFX] = fab_cfg.gfx_base;
  assign plane_on[PLANE_MAIN] = fab_cfg.plane_en[PLANE_MAIN] & shown_valid[0];
  assign plane_on[PLANE_INSET] = fab_cfg.plane_en[PLANE_INSET] & shown_valid[1];
  assign plane_on[PLANE_GFX] = fab_cfg.plane_en[PLANE_GFX];

  for (genvar plane = 0; plane < NUM_PLANES; plane++) begin : g_engine
    fetch_engine #(
      .PLANE(plane)
    ) u_engine (
      .clk_fab     (clk_fab),
      .fab_rst_n   (fab_rst_n),
      .frame_go    (frame_go),
      .base        (plane_base[plane]),
      .geom        (fab_cfg.geom[plane]),
      .plane_on    (plane_on[plane]),
      .fetch_enable(fetch_enable),
      .fifo_free   (fifo_free[plane]),
      .owed        (owed[plane]),
      .busy        (engine_busy[plane]),
      .frame_mark  (frame_mark[plane]),
      .burst_req   (burst_req[plane]),
      .burst_addr  (burst_addr[plane]),
      .burst_len   (burst_len[plane]),
      .burst_grant (burst_grant[plane]),
      .scan_en     (scan_en)
    );
  end

  axi_read u_axi (
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .burst_req    (burst_req),
    .burst_addr   (burst_addr),
    .burst_len    (burst_len),
    .burst_grant  (burst_grant),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arid   (m_axi_arid),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .drop_beats   (drop_beats),
    .owed_zero    (owed_zero),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .owed         (owed),
    .error_beat   (error_beat)
  );

  // Release a replaced video frame only once the fetch of its successor has begun, shown by
  // the first AR handshake of the plane, or once the engine has stayed idle after the
  // selection because the plane is not fetched in this frame.
  logic [1:0] select_delay;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      select_delay <= '0;
    end else begin
      select_delay <= {select_delay[0], select_done};
    end
  end

  for (genvar dec = 0; dec < 2; dec++) begin : g_replace
    always_ff @(posedge clk_fab) begin
      if (!fab_rst_n || frame_start) begin
        replace_ok[dec] <= 1'b0;
      end else if (m_axi_arvalid && m_axi_arready && m_axi_arid == 2'(dec)) begin
        replace_ok[dec] <= 1'b1;
      end else if (select_delay[1] && !engine_busy[dec]) begin
        replace_ok[dec] <= 1'b1;
      end
    end
  end

  // fetch FIFOs, one per plane
  logic [NUM_PLANES-1:0][FIFO_PTR_BITS-1:0]  fifo_wr_ptr;
  logic [NUM_PLANES-1:0][FIFO_PTR_BITS-1:0]  fifo_rd_ptr;
  logic [NUM_PLANES-1:0][FIFO_ADDR_BITS-1:0] fifo_rd_addr;
  logic [NUM_PLANES-1:0][BANKS-1:0]          fifo_rd_en;
  logic [NUM_PLANES-1:0][63:0]               fifo_rd_data;
  logic [NUM_PLANES-1:0]                     frame_seen;
  logic [NUM_PLANES-1:0][FIFO_PTR_BITS-1:0]  frame_ptr;

  fetch_fifo u_fifo_main (
    .clk_fab    (clk_fab),
    .fab_rst_n  (fab_rst_n),
    .wr_en      (fifo_wr_en[PLANE_MAIN]),
    .wr_data    (fifo_wr_data),
    .fab_clear  (fab_fifo_clear),
    .frame_mark (frame_mark[PLANE_MAIN]),
    .fifo_free  (fifo_free[PLANE_MAIN]),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .core_clear (core_fifo_clear),
    .rd_en      (fifo_rd_en[PLANE_MAIN]),
    .rd_addr    (fifo_rd_addr[PLANE_MAIN]),
    .rd_ptr     (fifo_rd_ptr[PLANE_MAIN]),
    .wr_ptr_core(fifo_wr_ptr[PLANE_MAIN]),
    .frame_seen (frame_seen[PLANE_MAIN]),
    .frame_ptr  (frame_ptr[PLANE_MAIN]),
    .rd_data    (fifo_rd_data[PLANE_MAIN]),
    .scan_en    (scan_en)
  );

  fetch_fifo u_fifo_inset (
    .clk_fab    (clk_fab),
    .fab_rst_n  (fab_rst_n),
    .wr_en      (fifo_wr_en[PLANE_INSET]),
    .wr_data    (fifo_wr_data),
    .fab_clear  (fab_fifo_clear),
    .frame_mark (frame_mark[PLANE_INSET]),
    .fifo_free  (fifo_free[PLANE_INSET]),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .core_clear (core_fifo_clear),
    .rd_en      (fifo_rd_en[PLANE_INSET]),
    .rd_addr    (fifo_rd_addr[PLANE_INSET]),
    .rd_ptr     (fifo_rd_ptr[PLANE_INSET]),
    .wr_ptr_core(fifo_wr_ptr[PLANE_INSET]),
    .frame_seen (frame_seen[PLANE_INSET]),
    .frame_ptr  (frame_ptr[PLANE_INSET]),
    .rd_data    (fifo_rd_data[PLANE_INSET]),
    .scan_en    (scan_en)
  );

  fetch_fifo u_fifo_gfx (
    .clk_fab    (clk_fab),
    .fab_rst_n  (fab_rst_n),
    .wr_en      (fifo_wr_en[PLANE_GFX]),
    .wr_data    (fifo_wr_data),
    .fab_clear  (fab_fifo_clear),
    .frame_mark (frame_mark[PLANE_GFX]),
    .fifo_free  (fifo_free[PLANE_GFX]),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .core_clear (core_fifo_clear),
    .rd_en      (fifo_rd_en[PLANE_GFX]),
    .rd_addr    (fifo_rd_addr[PLANE_GFX]),
    .rd_ptr     (fifo_rd_ptr[PLANE_GFX]),
    .wr_ptr_core(fifo_wr_ptr[PLANE_GFX]),
    .frame_seen (frame_seen[PLANE_GFX]),
    .frame_ptr  (frame_ptr[PLANE_GFX]),
    .rd_data    (fifo_rd_data[PLANE_GFX]),
    .scan_en    (scan_en)
  );

  // pair issue and the read-advance loop
  logic [NUM_PLANES-1:0]      unpack_load;
  logic [NUM_PLANES-1:0][1:0] unpack_phase;
  logic [NUM_PLANES-1:0]      unpack_last;
  pix_tag_t                   issue_tag;
  logic [OUT_PTR_BITS-1:0]    core_rd_ptr;
  logic                       pair_issue;
  logic [31:0]                core_frame_pixels;
  logic [31:0]                core_frame_active;
  logic                       core_stat_toggle;

  pix_issue u_issue (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .pix_rst_n        (pix_rst_n),
    .core_cfg         (core_cfg),
    .line_req_toggle  (line_req_toggle),
    .line_req_first   (line_req_first),
    .vsync_toggle     (vsync_toggle),
    .core_hold        (core_hold),
    .core_fifo_clear  (core_fifo_clear),
    .core_held        (core_held),
    .fifo_wr_ptr      (fifo_wr_ptr),
    .frame_seen       (frame_seen),
    .frame_ptr        (frame_ptr),
    .fifo_rd_ptr      (fifo_rd_ptr),
    .fifo_rd_addr     (fifo_rd_addr),
    .fifo_rd_en       (fifo_rd_en),
    .unpack_load      (unpack_load),
    .unpack_phase     (unpack_phase),
    .unpack_last      (unpack_last),
    .tag              (issue_tag),
    .core_rd_ptr      (core_rd_ptr),
    .pair_issue       (pair_issue),
    .core_frame_pixels(core_frame_pixels),
    .core_frame_active(core_frame_active),
    .core_stat_toggle (core_stat_toggle)
  );

  // unpack, one per plane
  video_px_t main_video;
  video_px_t inset_video;
  gfx_px_t   gfx_argb;
  gfx_px_t   main_unused_gfx;
  gfx_px_t   inset_unused_gfx;
  video_px_t gfx_unused_video;

  unpack #(
    .VIDEO(1'b1)
  ) u_unpack_main (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .load      (unpack_load[PLANE_MAIN]),
    .phase     (unpack_phase[PLANE_MAIN]),
    .last      (unpack_last[PLANE_MAIN]),
    .rd_data   (fifo_rd_data[PLANE_MAIN]),
    .video_px  (main_video),
    .gfx_px    (main_unused_gfx)
  );

  unpack #(
    .VIDEO(1'b1)
  ) u_unpack_inset (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .load      (unpack_load[PLANE_INSET]),
    .phase     (unpack_phase[PLANE_INSET]),
    .last      (unpack_last[PLANE_INSET]),
    .rd_data   (fifo_rd_data[PLANE_INSET]),
    .video_px  (inset_video),
    .gfx_px    (inset_unused_gfx)
  );

  unpack #(
    .VIDEO(1'b0)
  ) u_unpack_gfx (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .load      (unpack_load[PLANE_GFX]),
    .phase     (unpack_phase[PLANE_GFX]),
    .last      (unpack_last[PLANE_GFX]),
    .rd_data   (fifo_rd_data[PLANE_GFX]),
    .video_px  (gfx_unused_video),
    .gfx_px    (gfx_argb)
  );

  // chroma, color conversion and window coverage, E4 to E7
  ycc_px_t  main_ycc;
  ycc_px_t  inset_ycc;
  gfx_ycc_t gfx_ycc;
  pix_tag_t blend_tag;
  logic [8:0] outer_coverage;
  logic [8:0] inner_coverage;

  chroma_up u_chroma_main (
    .clk_core (clk_core),
    .pixel_in (main_video),
    .pixel_out(main_ycc)
  );

  chroma_up u_chroma_inset (
    .clk_core (clk_core),
    .pixel_in (inset_video),
    .pixel_out(inset_ycc)
  );

  rgb2ycc u_rgb2ycc (
    .clk_core (clk_core),
    .pixel_in (gfx_argb),
    .csc_y    (core_cfg.csc_y),
    .csc_cb   (core_cfg.csc_cb),
    .csc_cr   (core_cfg.csc_cr),
    .pixel_out(gfx_ycc)
  );

  window u_window (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .core_cfg  (core_cfg),
    .tag_in    (issue_tag),
    .tag_out   (blend_tag),
    .co        (outer_coverage),
    .ci        (inner_coverage)
  );

  // blend into the pair write register, E8 to E12
  logic        out_wr_en;
  logic [63:0] out_wr_data;

  blend u_blend (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .core_cfg   (core_cfg),
    .tag        (blend_tag),
    .main_pixel (main_ycc),
    .inset_pixel(inset_ycc),
    .gfx_pixel  (gfx_ycc),
    .co         (outer_coverage),
    .ci         (inner_coverage),
    .out_wr_en  (out_wr_en),
    .out_wr_data(out_wr_data)
  );

  // Follow each pair from its first read address to the output macro write:
  // the write register is loaded 12 edges after the read address, and the
  // macro takes it at the 13th. The reset pin also disables the check, since
  // the synchronized reset is unknown for its first two edges.
  pair_latency : assert property (@(posedge clk_core) disable iff (!rst_core_n || !core_rst_n)
    out_wr_en == $past(pair_issue, 12));

  // output FIFO
  logic        out_pop;
  logic        out_pix_clear;
  logic        head_valid;
  logic [63:0] head_data;

  out_fifo u_out_fifo (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .out_wr_en  (out_wr_en),
    .out_wr_data(out_wr_data),
    .core_clear (core_fifo_clear),
    .core_rd_ptr(core_rd_ptr),
    .clk_pix    (clk_pix),
    .pix_rst_n  (pix_rst_n),
    .pop        (out_pop),
    .pix_clear  (out_pix_clear),
    .head_valid (head_valid),
    .head_data  (head_data),
    .scan_en    (scan_en)
  );

  // display timing and pixel output
  logic timing_active;
  logic timing_hsync;
  logic timing_vsync;
  logic timing_line_first;
  logic timing_frame_first;
  logic timing_vsync_event;
  logic pix_frame_underflow;

  timing_gen u_timing (
    .clk_pix        (clk_pix),
    .pix_rst_n      (pix_rst_n),
    .pix_cfg        (pix_cfg),
    .pix_hold       (pix_hold),
    .active         (timing_active),
    .hsync          (timing_hsync),
    .vsync          (timing_vsync),
    .line_first     (timing_line_first),
    .frame_first    (timing_frame_first),
    .vsync_event    (timing_vsync_event),
    .vblank         (pix_vblank),
    .vsync_toggle   (vsync_toggle),
    .line_req_toggle(line_req_toggle),
    .line_req_first (line_req_first)
  );

  pix_out u_pix_out (
    .clk_pix            (clk_pix),
    .pix_rst_n          (pix_rst_n),
    .pix_cfg            (pix_cfg),
    .pix_hold           (pix_hold),
    .active             (timing_active),
    .hsync              (timing_hsync),
    .vsync              (timing_vsync),
    .line_first         (timing_line_first),
    .frame_first        (timing_frame_first),
    .vsync_event        (timing_vsync_event),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .pop                (out_pop),
    .pix_clear          (out_pix_clear),
    .pix_held           (pix_held),
    .pix_restart_req    (pix_restart_req),
    .pix_frame_underflow(pix_frame_underflow),
    .pix_data           (pix_data),
    .pix_de             (pix_de),
    .pix_hsync          (pix_hsync),
    .pix_vsync          (pix_vsync)
  );

  // status packets
  status u_status (
    .clk_fab            (clk_fab),
    .fab_rst_n          (fab_rst_n),
    .frame_start        (frame_start),
    .frame_apply        (frame_apply),
    .select_done        (select_done),
    .frame_restarted    (frame_restarted),
    .shown_base         (shown_base),
    .shown_valid        (shown_valid),
    .repeat_count       (repeat_count),
    .drop_count         (drop_count),
    .gfx_base           (fab_cfg.gfx_base),
    .core_frame_pixels  (core_frame_pixels),
    .core_frame_active  (core_frame_active),
    .core_stat_toggle   (core_stat_toggle),
    .core_running       (core_running),
    .pix_frame_underflow(pix_frame_underflow),
    .error_beat         (error_beat),
    .cfg_discard        (cfg_discard),
    .m_axis_stat_tvalid (m_axis_stat_tvalid),
    .m_axis_stat_tready (m_axis_stat_tready),
    .m_axis_stat_tdata  (m_axis_stat_tdata),
    .m_axis_stat_tlast  (m_axis_stat_tlast),
    .scan_en            (scan_en)
  );

  // Scan chains are stitched in the layout, so the outputs stay low here.
  assign scan_out = '0;

endmodule
