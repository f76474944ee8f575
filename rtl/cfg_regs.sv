// Configuration registers

module cfg_regs
  import echizen_pip_pkg::*;
(
  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  logic        scan_en,

  // configuration stream
  input  logic        s_axis_cfg_tvalid,
  output logic        s_axis_cfg_tready,
  input  logic [63:0] s_axis_cfg_tdata,
  input  logic        s_axis_cfg_tlast,

  // frame events
  input  logic        vsync_toggle,
  output logic        vsync_event,
  output logic        frame_start,
  output logic        frame_apply,
  input  logic        select_done,
  input  logic [1:0]  shown_valid,
  input  logic        pix_vblank,

  // settings of each domain
  output fab_cfg_t    fab_cfg,
  output core_cfg_t   core_cfg,
  output pix_cfg_t    pix_cfg,

  // frame restart
  input  logic        owed_zero,
  input  logic        core_held,
  input  logic        pix_held,
  input  logic        pix_restart_req,
  output logic        fetch_enable,
  output logic        drop_beats,
  output logic        fab_fifo_clear,
  output logic        core_hold,
  output logic        pix_hold,
  output logic        frame_restarted,
  output logic        core_running,

  // a configuration packet discarded whole, at the tlast that ends it
  output logic        cfg_discard
);

  // register set, named fields only
  typedef struct packed {
    logic [2:0] plane_en;
    logic [29:0] bg_color;
    logic [29:0] fill_color;
    logic [1:0] command;
    logic [63:0] dtime0;
    logic [63:0] dtime1;
    logic [31:0] frame_dur0;
    logic [31:0] frame_dur1;
    plane_geom_t main_geom;
    plane_geom_t inset_geom;
    plane_geom_t gfx_geom;
    logic [39:0] gfx_base;
    logic [7:0] inset_alpha;
    logic [7:0] border_width;
    logic [7:0] corner_radius;
    logic [15:0] aa_scale;
    logic [29:0] border_color;
    csc_row_t csc_y;
    csc_row_t csc_cb;
    csc_row_t csc_cr;
    logic [11:0] h_total;
    logic [11:0] h_active;
    logic [11:0] h_sync_start;
    logic [11:0] h_sync_width;
    logic [11:0] v_total;
    logic [11:0] v_active;
    logic [11:0] v_sync_start;
    logic [11:0] v_sync_width;
    logic [11:0] line_lead;
  } settings_t;

  localparam logic [29:0] BLACK = {10'd512, 10'd512, 10'd64};
  localparam logic [29:0] WHITE = {10'd512, 10'd512, 10'd940};

  localparam settings_t RESET_SETTINGS = '{
    plane_en: 3'd0,
    bg_color: BLACK,
    fill_color: BLACK,
    command: 2'd0,
    dtime0: 64'd0,
    dtime1: 64'd0,
    frame_dur0: 32'd1,
    frame_dur1: 32'd1,
    main_geom: '{crop_x: 13'd0, crop_y: 13'd0, win_x: 13'd0, win_y: 13'd0, win_w: 13'd3840, win_h: 13'd2160, stride: 16'd10240},
    inset_geom: '{crop_x: 13'd0, crop_y: 13'd0, win_x: 13'd0, win_y: 13'd0, win_w: 13'd960, win_h: 13'd540, stride: 16'd2560},
    gfx_geom: '{crop_x: 13'd0, crop_y: 13'd0, win_x: 13'd0, win_y: 13'd0, win_w: 13'd3840, win_h: 13'd2160, stride: 16'd15360},
    gfx_base: 40'd0,
    inset_alpha: 8'd255,
    border_width: 8'd0,
    corner_radius: 8'd0,
    aa_scale: 16'd0,
    border_color: WHITE,
    csc_y: '{coef_r: 12'sd187, coef_g: 12'sd629, coef_b: 12'sd63, offset: 11'sd64},
    csc_cb: '{coef_r: -12'sd103, coef_g: -12'sd347, coef_b: 12'sd450, offset: 11'sd0},
    csc_cr: '{coef_r: 12'sd450, coef_g: -12'sd409, coef_b: -12'sd41, offset: 11'sd0},
    h_total: 12'd2200,
    h_active: 12'd1920,
    h_sync_start: 12'd1964,
    h_sync_width: 12'd44,
    v_total: 12'd2250,
    v_active: 12'd2160,
    v_sync_start: 12'd2168,
    v_sync_width: 12'd10,
    line_lead: 12'd64
  };

  // write one register into a set
  function automatic settings_t write_reg(input settings_t set, input logic [4:0] index, input logic [63:0] data);
    settings_t result;
    result = set;
    case (index)
      5'h00: result.plane_en = data[2:0];
      5'h01: result.bg_color = data[29:0];
      5'h02: result.fill_color = data[29:0];
      5'h03: result.command = data[1:0];
      5'h04: result.dtime0 = data;
      5'h05: result.dtime1 = data;
      5'h06: result.frame_dur0 = data[31:0];
      5'h07: result.frame_dur1 = data[31:0];
      5'h08: begin
        result.main_geom.crop_x = data[12:0];
        result.main_geom.crop_y = data[28:16];
      end
      5'h09: begin
        result.main_geom.win_x = data[12:0];
        result.main_geom.win_y = data[28:16];
        result.main_geom.win_w = data[44:32];
        result.main_geom.win_h = data[60:48];
      end
      5'h0a: result.main_geom.stride = data[15:0];
      5'h0c: begin
        result.inset_geom.crop_x = data[12:0];
        result.inset_geom.crop_y = data[28:16];
      end
      5'h0d: begin
        result.inset_geom.win_x = data[12:0];
        result.inset_geom.win_y = data[28:16];
        result.inset_geom.win_w = data[44:32];
        result.inset_geom.win_h = data[60:48];
      end
      5'h0e: result.inset_geom.stride = data[15:0];
      5'h10: begin
        result.gfx_geom.crop_x = data[12:0];
        result.gfx_geom.crop_y = data[28:16];
      end
      5'h11: begin
        result.gfx_geom.win_x = data[12:0];
        result.gfx_geom.win_y = data[28:16];
        result.gfx_geom.win_w = data[44:32];
        result.gfx_geom.win_h = data[60:48];
      end
      5'h12: result.gfx_geom.stride = data[15:0];
      5'h13: result.gfx_base = data[39:0];
      5'h14: begin
        result.inset_alpha = data[7:0];
        result.border_width = data[15:8];
        result.corner_radius = data[23:16];
        result.aa_scale = data[47:32];
      end
      5'h15: result.border_color = data[29:0];
      5'h16: result.csc_y = {data[11:0], data[27:16], data[43:32], data[58:48]};
      5'h17: result.csc_cb = {data[11:0], data[27:16], data[43:32], data[58:48]};
      5'h18: result.csc_cr = {data[11:0], data[27:16], data[43:32], data[58:48]};
      5'h19: begin
        result.h_total = data[11:0];
        result.h_active = data[27:16];
        result.h_sync_start = data[43:32];
        result.h_sync_width = data[59:48];
      end
      5'h1a: begin
        result.v_total = data[11:0];
        result.v_active = data[27:16];
        result.v_sync_start = data[43:32];
        result.v_sync_width = data[59:48];
      end
      5'h1b: result.line_lead = data[11:0];
      default: begin
      end
    endcase
    return result;
  endfunction

  // copy the fields of one register from a set
  function automatic settings_t take_reg(input settings_t set, input settings_t source, input int index);
    settings_t result;
    result = set;
    case (index)
      0: result.plane_en = source.plane_en;
      1: result.bg_color = source.bg_color;
      2: result.fill_color = source.fill_color;
      3: result.command = source.command;
      4: result.dtime0 = source.dtime0;
      5: result.dtime1 = source.dtime1;
      6: result.frame_dur0 = source.frame_dur0;
      7: result.frame_dur1 = source.frame_dur1;
      8: begin
        result.main_geom.crop_x = source.main_geom.crop_x;
        result.main_geom.crop_y = source.main_geom.crop_y;
      end
      9: begin
        result.main_geom.win_x = source.main_geom.win_x;
        result.main_geom.win_y = source.main_geom.win_y;
        result.main_geom.win_w = source.main_geom.win_w;
        result.main_geom.win_h = source.main_geom.win_h;
      end
      10: result.main_geom.stride = source.main_geom.stride;
      12: begin
        result.inset_geom.crop_x = source.inset_geom.crop_x;
        result.inset_geom.crop_y = source.inset_geom.crop_y;
      end
      13: begin
        result.inset_geom.win_x = source.inset_geom.win_x;
        result.inset_geom.win_y = source.inset_geom.win_y;
        result.inset_geom.win_w = source.inset_geom.win_w;
        result.inset_geom.win_h = source.inset_geom.win_h;
      end
      14: result.inset_geom.stride = source.inset_geom.stride;
      16: begin
        result.gfx_geom.crop_x = source.gfx_geom.crop_x;
        result.gfx_geom.crop_y = source.gfx_geom.crop_y;
      end
      17: begin
        result.gfx_geom.win_x = source.gfx_geom.win_x;
        result.gfx_geom.win_y = source.gfx_geom.win_y;
        result.gfx_geom.win_w = source.gfx_geom.win_w;
        result.gfx_geom.win_h = source.gfx_geom.win_h;
      end
      18: result.gfx_geom.stride = source.gfx_geom.stride;
      19: result.gfx_base = source.gfx_base;
      20: begin
        result.inset_alpha = source.inset_alpha;
        result.border_width = source.border_width;
        result.corner_radius = source.corner_radius;
        result.aa_scale = source.aa_scale;
      end
      21: result.border_color = source.border_color;
      22: result.csc_y = source.csc_y;
      23: result.csc_cb = source.csc_cb;
      24: result.csc_cr = source.csc_cr;
      25: begin
        result.h_total = source.h_total;
        result.h_active = source.h_active;
        result.h_sync_start = source.h_sync_start;
        result.h_sync_width = source.h_sync_width;
      end
      26: begin
        result.v_total = source.v_total;
        result.v_active = source.v_active;
        result.v_sync_start = source.v_sync_start;
        result.v_sync_width = source.v_sync_width;
      end
      27: result.line_lead = source.line_lead;
      default: begin
      end
    endcase
    return result;
  endfunction

  // ------------------------------------------------------------------
  // stream input

  logic       beat_valid;
  logic       beat_last;
  logic [63:0] beat_data;

  // raise tready a cycle after reset
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      s_axis_cfg_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      s_axis_cfg_tready <= 1'b1;
      beat_valid <= s_axis_cfg_tvalid && s_axis_cfg_tready;
    end
  end

  always_ff @(posedge clk_fab) begin
    beat_last <= s_axis_cfg_tlast;
    beat_data <= s_axis_cfg_tdata;
  end

  // ------------------------------------------------------------------
  // packet parser

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    DISCARD
  } parse_t;

  parse_t parse_state;
  logic [7:0] beats_left;
  logic [8:0] write_index;
  logic [NUM_REGS-1:0] written;
  logic commit;
  settings_t staging;
  logic index_valid;

  assign index_valid = (write_index < 9'(NUM_REGS));

  // A tlast beat ends a packet. It commits the packet only as the last of the header's count
  // of data beats; any other tlast ends a discarded packet: a header that carries tlast, one
  // whose count is 0 (discarded up to the next tlast), a tlast before the last data beat, or
  // the tlast that ends the beats after a last data beat without one.
  logic commit_term;

  assign commit_term = beat_valid && parse_state == DATA && beat_last && beats_left == 8'd1;
  assign cfg_discard = beat_valid && beat_last && !commit_term;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      parse_state <= HEADER;
      beats_left <= '0;
      write_index <= '0;
      written <= '0;
      commit <= 1'b0;
    end else begin
      commit <= 1'b0;
      if (beat_valid) begin
        unique case (parse_state)
          HEADER: begin
            written <= '0;
            write_index <= {1'b0, beat_data[7:0]};
            beats_left <= beat_data[15:8];
            if (beat_last) begin
              parse_state <= HEADER;
            end else if (beat_data[15:8] == 8'd0) begin
              parse_state <= DISCARD;
            end else begin
              parse_state <= DATA;
            end
          end
          DATA: begin
            write_index <= write_index + 9'd1;
            beats_left <= beats_left - 8'd1;
            if (index_valid) begin
              written[write_index[4:0]] <= 1'b1;
            end
            if (beat_last) begin
              commit <= commit_term;
              parse_state <= HEADER;
            end else if (beats_left == 8'd1) begin
              parse_state <= DISCARD;
            end
          end
          DISCARD: begin
            if (beat_last) begin
              parse_state <= HEADER;
            end
          end
          default: begin
            parse_state <= HEADER;
          end
        endcase
      end
    end
  end

  // stage the data beats of a packet
  always_ff @(posedge clk_fab) begin
    if (beat_valid && parse_state == DATA && index_valid) begin
      staging <= write_reg(staging, write_index[4:0], beat_data);
    end
  end

  // ------------------------------------------------------------------
  // vsync event and apply
  // The display side's vsync toggle returns to 0 in its reset, which is not a vsync event. The
  // reset flag reaches this domain a clk_pix cycle before the toggle does, so events are dropped
  // while it is low.
  logic       pix_run_sync;

  logic       vsync_sync;
  logic       vsync_seen;
  logic       apply;
  logic       dirty;
  logic [1:0] flush;
  settings_t  shadow;
  settings_t  shadow_base;
  settings_t  shadow_merged;
  settings_t  active;

  sync_2ff u_vsync_sync (
    .clk     (clk_fab),
    .async_in(vsync_toggle),
    .sync_out(vsync_sync)
  );

  // Apply two cycles after the toggle is seen, matching the two-cycle path from an accepted
  // tlast to the shadow set, so that a tlast in the event cycle waits for the next vsync.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      vsync_seen <= vsync_sync;
      vsync_event <= 1'b0;
      apply <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      vsync_seen <= vsync_sync;
      vsync_event <= (vsync_sync ^ vsync_seen) & pix_run_sync;
      apply <= vsync_event;
      frame_start <= apply;
    end
  end

  assign frame_apply = apply;

  // clear COMMAND once applied, then merge a committed packet
  always_comb begin
    shadow_base = shadow;
    if (apply) begin
      shadow_base.command = 2'd0;
    end
    shadow_merged = shadow_base;
    for (int i = 0; i < NUM_REGS; i++) begin
      if (written[i]) begin
        shadow_merged = take_reg(shadow_merged, staging, i);
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      shadow <= RESET_SETTINGS;
      active <= RESET_SETTINGS;
      dirty <= 1'b0;
      flush <= 2'd0;
    end else begin
      shadow <= commit ? shadow_merged : shadow_base;
      flush <= 2'd0;
      if (apply) begin
        dirty <= commit;
        if (dirty) begin
          active <= shadow;
          active.command <= 2'd0;
          flush <= shadow.command;
        end
      end else if (commit) begin
        dirty <= 1'b1;
      end
    end
  end

  // present the fab settings
  always_comb begin
    fab_cfg.plane_en = active.plane_en;
    fab_cfg.geom[PLANE_MAIN] = active.main_geom;
    fab_cfg.geom[PLANE_INSET] = active.inset_geom;
    fab_cfg.geom[PLANE_GFX] = active.gfx_geom;
    fab_cfg.gfx_base = active.gfx_base;
    fab_cfg.frame_dur0 = active.frame_dur0;
    fab_cfg.frame_dur1 = active.frame_dur1;
    fab_cfg.dtime0 = active.dtime0;
    fab_cfg.dtime1 = active.dtime1;
    fab_cfg.flush = flush;
  end

  // ------------------------------------------------------------------
  // core and pix copies

  function automatic core_cfg_t core_copy(input settings_t set, input logic [1:0] valid);
    core_cfg_t result;
    result.plane_en = set.plane_en & {1'b1, valid};
    result.geom[PLANE_MAIN] = set.main_geom;
    result.geom[PLANE_INSET] = set.inset_geom;
    result.geom[PLANE_GFX] = set.gfx_geom;
    result.h_active = set.h_active;
    result.bg_color = set.bg_color;
    result.inset_alpha = set.inset_alpha;
    result.border_width = set.border_width;
    result.corner_radius = set.corner_radius;
    result.aa_scale = set.aa_scale;
    result.border_color = set.border_color;
    result.csc_y = set.csc_y;
    result.csc_cb = set.csc_cb;
    result.csc_cr = set.csc_cr;
    return result;
  endfunction

  function automatic pix_cfg_t pix_copy(input settings_t set);
    pix_cfg_t result;
    result.h_total = set.h_total;
    result.h_active = set.h_active;
    result.h_sync_start = set.h_sync_start;
    result.h_sync_width = set.h_sync_width;
    result.v_total = set.v_total;
    result.v_active = set.v_active;
    result.v_sync_start = set.v_sync_start;
    result.v_sync_width = set.v_sync_width;
    result.line_lead = set.line_lead;
    result.fill_color = set.fill_color;
    return result;
  endfunction

  logic       core_copy_toggle;
  logic       core_wanted;
  logic       core_reload;
  logic       core_busy;
  logic       core_copy_now;
  logic       pix_copy_toggle;
  logic       pix_wanted;
  logic       pix_reload;
  logic       pix_busy;
  logic       pix_copy_now;
  logic [1:0] valid_seen;
  logic       core_ack_sync;
  logic       pix_ack_sync;
  core_cfg_t  core_bundle;
  pix_cfg_t   pix_bundle;

  // Each domain has its own toggle, so that neither copy waits on the other domain.
  assign core_busy = (core_copy_toggle != core_ack_sync);
  assign pix_busy = (pix_copy_toggle != pix_ack_sync);
  assign core_copy_now = !core_busy && (core_wanted || select_done || core_reload);
  assign pix_copy_now = !pix_busy && (pix_wanted || select_done || pix_reload);

  // build the copies at select_done or for a restart
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      core_copy_toggle <= 1'b0;
      core_wanted <= 1'b0;
      pix_copy_toggle <= 1'b0;
      pix_wanted <= 1'b0;
      valid_seen <= 2'b00;
    end else begin
      if (select_done) begin
        valid_seen <= shown_valid;
      end
      if (core_copy_now) begin
        core_copy_toggle <= ~core_copy_toggle;
        core_wanted <= 1'b0;
      end else if (select_done) begin
        core_wanted <= 1'b1;
      end
      if (pix_copy_now) begin
        pix_copy_toggle <= ~pix_copy_toggle;
        pix_wanted <= 1'b0;
      end else if (select_done) begin
        pix_wanted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (core_copy_now) begin
      core_bundle <= core_copy(active, select_done ? shown_valid : valid_seen);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (pix_copy_now) begin
      pix_bundle <= pix_copy(active);
    end
  end

  // load the core copy
  logic core_toggle_sync;
  logic core_loaded;

  sync_2ff u_core_toggle_sync (
    .clk     (clk_core),
    .async_in(core_copy_toggle),
    .sync_out(core_toggle_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_loaded <= 1'b0;
    end else begin
      core_loaded <= core_toggle_sync;
    end
  end

  // gate the copy's clock between loads
  logic core_copy_load;
  logic core_copy_clk;

  assign core_copy_load = (core_toggle_sync != core_loaded) || !core_rst_n;

  clock_gate u_core_copy_gate (
    .clk        (clk_core),
    .enable     (core_copy_load),
    .test_enable(scan_en),
    .gated_clk  (core_copy_clk)
  );

  always_ff @(posedge core_copy_clk) begin
    if (!core_rst_n) begin
      core_cfg <= core_copy(RESET_SETTINGS, 2'b00);
    end else begin
      core_cfg <= core_bundle;
    end
  end

  // load the pix copy in vertical blanking
  // A copy that arrives during active lines, as a restart's reload can, waits for the blanking
  // of that frame, so that a frame's lines keep one timing.
  logic pix_toggle_sync;
  logic pix_loaded;

  sync_2ff u_pix_toggle_sync (
    .clk     (clk_pix),
    .async_in(pix_copy_toggle),
    .sync_out(pix_toggle_sync)
  );

  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      pix_loaded <= 1'b0;
    end else if (pix_vblank) begin
      pix_loaded <= pix_toggle_sync;
    end
  end

  // gate the copy's clock between loads
  logic pix_copy_load;
  logic pix_copy_clk;

  assign pix_copy_load = ((pix_toggle_sync != pix_loaded) && pix_vblank) || !pix_rst_n;

  clock_gate u_pix_copy_gate (
    .clk        (clk_pix),
    .enable     (pix_copy_load),
    .test_enable(scan_en),
    .gated_clk  (pix_copy_clk)
  );

  always_ff @(posedge pix_copy_clk) begin
    if (!pix_rst_n) begin
      pix_cfg <= pix_copy(RESET_SETTINGS);
    end else begin
      pix_cfg <= pix_bundle;
    end
  end

  // ------------------------------------------------------------------
  // frame restart

  logic       core_run_sync;
  logic       core_held_sync;
  logic       pix_held_sync;
  logic       pix_request_sync;
  logic       hold;
  logic       hold_cause;
  logic [4:0] settle;
  logic       settled;

  sync_2ff #(.WIDTH(3)) u_core_sync (
    .clk     (clk_fab),
    .async_in({core_rst_n, core_held, core_loaded}),
    .sync_out({core_run_sync, core_held_sync, core_ack_sync})
  );

  sync_2ff #(.WIDTH(4)) u_pix_sync (
    .clk     (clk_fab),
    .async_in({pix_rst_n, pix_held, pix_loaded, pix_restart_req}),
    .sync_out({pix_run_sync, pix_held_sync, pix_ack_sync, pix_request_sync})
  );

  sync_2ff u_core_hold_sync (
    .clk     (clk_core),
    .async_in(hold),
    .sync_out(core_hold)
  );

  sync_2ff u_pix_hold_sync (
    .clk     (clk_pix),
    .async_in(hold),
    .sync_out(pix_hold)
  );

  assign hold_cause = !core_run_sync || !pix_run_sync || pix_request_sync;
  assign core_running = core_run_sync;

  // Ignore the held flags for 31 cycles after the last cause. That covers the round trip of
  // hold to the pix domain and back, so a held flag left from an earlier restart is not taken.
  assign settled = (settle == 5'd31);

  typedef enum logic [1:0] {
    RUN,
    FLUSH,
    RELOAD,
    ARMED
  } restart_t;

  restart_t restart_state;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      restart_state <= FLUSH;
      hold <= 1'b1;
      settle <= '0;
      core_reload <= 1'b0;
      pix_reload <= 1'b0;
      frame_restarted <= 1'b0;
      fab_fifo_clear <= 1'b1;
    end else begin
      frame_restarted <= 1'b0;
      fab_fifo_clear <= hold && owed_zero;
      if (hold_cause) begin
        restart_state <= FLUSH;
        hold <= 1'b1;
        settle <= '0;
        core_reload <= 1'b0;
        pix_reload <= 1'b0;
      end else begin
        if (!settled) begin
          settle <= settle + 5'd1;
        end
        unique case (restart_state)
          RUN: begin
          end
          FLUSH: begin
            if (settled && core_held_sync && pix_held_sync && owed_zero && fab_fifo_clear) begin
              core_reload <= 1'b1;
              pix_reload <= 1'b1;
              restart_state <= RELOAD;
            end
          end
          RELOAD: begin
            if (core_copy_now) begin
              core_reload <= 1'b0;
            end
            if (pix_copy_now) begin
              pix_reload <= 1'b0;
            end
            if (!core_reload && !pix_reload && !core_busy && !pix_busy) begin
              restart_state <= ARMED;
            end
          end
          ARMED: begin
            if (apply) begin
              hold <= 1'b0;
              fab_fifo_clear <= 1'b0;
              frame_restarted <= 1'b1;
              restart_state <= RUN;
            end
          end
          default: begin
            restart_state <= FLUSH;
          end
        endcase
      end
    end
  end

  assign fetch_enable = ~hold;
  assign drop_beats = hold;

endmodule
