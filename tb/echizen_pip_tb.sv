// ECHIZEN-PIP top-level testbench

module echizen_pip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pip_model_pkg::*;
  import pip_bench_pkg::*;

  // clocks and resets
  real core_period = 1.0;
  bit core_period_given = 0;
  real fab_period = 1.25;
  real pix_period = 3.367;

  logic clk_core = 0;
  logic clk_fab = 0;
  logic clk_pix = 0;
  logic rst_core_n = 0;
  logic rst_fab_n = 0;
  logic rst_pix_n = 0;

  // ports
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [1:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         s_axis_cfg_tvalid = 0;
  logic         s_axis_cfg_tready;
  logic [63:0]  s_axis_cfg_tdata = '0;
  logic         s_axis_cfg_tlast = 0;
  logic         m_axis_stat_tvalid;
  logic         m_axis_stat_tready = 0;
  logic [63:0]  m_axis_stat_tdata;
  logic         m_axis_stat_tlast;
  logic         dec0_push_req;
  logic         dec0_push_ack;
  logic [39:0]  dec0_push_base;
  logic [63:0]  dec0_push_ts;
  logic         dec0_rel_req;
  logic         dec0_rel_ack;
  logic [39:0]  dec0_rel_base;
  logic         dec1_push_req;
  logic         dec1_push_ack;
  logic [39:0]  dec1_push_base;
  logic [63:0]  dec1_push_ts;
  logic         dec1_rel_req;
  logic         dec1_rel_ack;
  logic [39:0]  dec1_rel_base;
  logic [59:0]  pix_data;
  logic         pix_de;
  logic         pix_hsync;
  logic         pix_vsync;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic fab_quiet = 1;
  int fab_resets = 0;
  bit fabric_recovering = 0;

  echizen_pip dut (
    .clk_core           (clk_core),
    .clk_fab            (clk_fab),
    .clk_pix            (clk_pix),
    .rst_core_n         (rst_core_n),
    .rst_fab_n          (rst_fab_n),
    .rst_pix_n          (rst_pix_n),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .s_axis_cfg_tvalid  (s_axis_cfg_tvalid),
    .s_axis_cfg_tready  (s_axis_cfg_tready),
    .s_axis_cfg_tdata   (s_axis_cfg_tdata),
    .s_axis_cfg_tlast   (s_axis_cfg_tlast),
    .m_axis_stat_tvalid (m_axis_stat_tvalid),
    .m_axis_stat_tready (m_axis_stat_tready),
    .m_axis_stat_tdata  (m_axis_stat_tdata),
    .m_axis_stat_tlast  (m_axis_stat_tlast),
    .dec0_push_req      (dec0_push_req),
    .dec0_push_ack      (dec0_push_ack),
    .dec0_push_base     (dec0_push_base),
    .dec0_push_ts       (dec0_push_ts),
    .dec0_rel_req       (dec0_rel_req),
    .dec0_rel_ack       (dec0_rel_ack),
    .dec0_rel_base      (dec0_rel_base),
    .dec1_push_req      (dec1_push_req),
    .dec1_push_ack      (dec1_push_ack),
    .dec1_push_base     (dec1_push_base),
    .dec1_push_ts       (dec1_push_ts),
    .dec1_rel_req       (dec1_rel_req),
    .dec1_rel_ack       (dec1_rel_ack),
    .dec1_rel_base      (dec1_rel_base),
    .pix_data           (pix_data),
    .pix_de             (pix_de),
    .pix_hsync          (pix_hsync),
    .pix_vsync          (pix_vsync),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  pip_axi_memory memory (
    .clk     (clk_fab),
    .rst_n   (rst_fab_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  pip_decoder_agent #(.INDEX(0)) decoder0 (
    .fab_quiet  (fab_quiet),
    .fab_resets (fab_resets),
    .push_req   (dec0_push_req),
    .push_ack   (dec0_push_ack),
    .push_base  (dec0_push_base),
    .push_ts    (dec0_push_ts),
    .rel_req    (dec0_rel_req),
    .rel_ack    (dec0_rel_ack),
    .rel_base   (dec0_rel_base)
  );

  pip_decoder_agent #(.INDEX(1)) decoder1 (
    .fab_quiet  (fab_quiet),
    .fab_resets (fab_resets),
    .push_req   (dec1_push_req),
    .push_ack   (dec1_push_ack),
    .push_base  (dec1_push_base),
    .push_ts    (dec1_push_ts),
    .rel_req    (dec1_rel_req),
    .rel_ack    (dec1_rel_ack),
    .rel_base   (dec1_rel_base)
  );

  scoreboard board;
  string test_name;
  register_file_t scene;

  // Split a period into half periods of whole ps. The bench keeps time to 1 ps, so the period is cut down to whole
  // ps and an odd ps goes to the high half, which keeps every clock at or below its given period.
  function automatic void half_periods(real period, output real high, output real low);
    longint total;
    total = longint'($floor(period * 1000.0 + 0.001));
    high = real'((total + 1) / 2) / 1000.0;
    low = real'(total / 2) / 1000.0;
  endfunction

  // clock generation with random starting phases
  initial begin
    real high;
    real low;
    #(core_period * real'($urandom_range(999)) / 1000.0);
    forever begin
      half_periods(core_period, high, low);
      #(low) clk_core = 1;
      #(high) clk_core = 0;
    end
  end

  initial begin
    real high;
    real low;
    #(fab_period * real'($urandom_range(999)) / 1000.0);
    forever begin
      half_periods(fab_period, high, low);
      #(low) clk_fab = 1;
      #(high) clk_fab = 0;
    end
  end

  initial begin
    real high;
    real low;
    #(pix_period * real'($urandom_range(999)) / 1000.0);
    forever begin
      half_periods(pix_period, high, low);
      #(low) clk_pix = 1;
      #(high) clk_pix = 0;
    end
  end

  // reset quiet windows
  int fab_cycles_in_reset = 0;
  int fab_cycles_running = 0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fab_cycles_in_reset++;
      fab_cycles_running = 0;
      if (fab_cycles_in_reset > 3 && (s_axis_cfg_tready || m_axis_stat_tvalid || dec0_push_ack || dec1_push_ack
                                      || dec0_rel_req || dec1_rel_req))
        board.fail("fabric port not quiet in reset");
    end else begin
      fab_cycles_in_reset = 0;
      fab_cycles_running++;
      if (fab_cycles_running > 4 && s_axis_cfg_tready !== 1'b1)
        board.fail("s_axis_cfg_tready low outside reset");
      if (fab_cycles_running == 8)
        fab_quiet = 0;
    end
  end

  // no new burst in a core reset
  // A rst_core_n restarts the frame, so the fabric side must start no burst until it ends. The first 16
  // clk_fab cycles are exempt, for the reset's two synchronizers and a burst already on its way to the port.
  int fab_cycles_in_core_reset = 0;
  bit ar_waiting = 0;
  bit core_reset_burst = 0;

  always @(posedge clk_fab) begin
    if (rst_core_n) begin
      fab_cycles_in_core_reset = 0;
      core_reset_burst = 0;
    end else begin
      fab_cycles_in_core_reset++;
    end
    if (rst_fab_n && fab_cycles_in_core_reset > 16 && m_axi_arvalid && !ar_waiting && !core_reset_burst) begin
      core_reset_burst = 1;
      board.fail($sformatf("new AR burst at %h (ARID %0d) %0d clk_fab cycles into rst_core_n", m_axi_araddr,
                           m_axi_arid, fab_cycles_in_core_reset));
    end
    ar_waiting = m_axi_arvalid && !m_axi_arready;
  end

  task automatic reset_fabric(int cycles);
    board.note($sformatf("rst_fab_n low for %0d cycles", cycles));
    @(posedge clk_fab);
    rst_fab_n <= 0;
    fab_quiet = 1;
    fab_resets++;
    fabric_recovering = 1;
    timing_may_move = 1;
    board.fab_in_reset = 1;
    board.reset_fabric_state();
    board.begin_restart(1, 2);
    repeat (cycles) @(posedge clk_fab);
    rst_fab_n <= 1;
    board.fab_reset_end = $realtime;
    release_all_buffers();
    board.fab_in_reset = 0;
  endtask

  // Every buffer pushed before rst_fab_n goes back to its decoder.
  function automatic void release_all_buffers();
    foreach (board.buffers[region])
      if (board.buffers[region].plane != PLANE_GFX && board.buffers[region].owner == OWNER_COMPOSITOR)
        board.give_back(board.buffers[region].base);
  endfunction

  // A reset that lands while the vsync event is still crossing between clocks may also cut the frame that ended.
  function automatic bit near_event();
    return $realtime - last_model_event < (32 - event_offset) * pix_period + 100.0;
  endfunction

  task automatic reset_core(int cycles);
    board.domain_reset("rst_core_n", near_event());
    @(posedge clk_core);
    rst_core_n <= 0;
    repeat (cycles) @(posedge clk_core);
    rst_core_n <= 1;
  endtask

  task automatic reset_pix(int cycles);
    board.domain_reset("rst_pix_n", near_event());
    @(posedge clk_pix);
    rst_pix_n <= 0;
    repeat (cycles) @(posedge clk_pix);
    rst_pix_n <= 1;
  endtask

  // display tracker
  typedef enum int {TRACK_ACQUIRE, TRACK_VERIFY, TRACK_LOCKED} track_e;

  track_e track = TRACK_ACQUIRE;
  timing_t tracked;
  int h = 0;
  int v = 0;
  int event_offset = -8;
  bit vsync_before = 0;
  int pix_cycles_in_reset = 0;
  int pix_cycles_running = 0;
  int display_events = 0;
  int acquire_events = 0;
  int unlocked_events = 0;
  bit timing_may_move = 1;
  realtime ignore_vsync_until = 0;
  longint tracker_edges = 0;
  longint change_edge = -1;
  int change_span;
  realtime last_model_event = 0;
  realtime last_visible_event = 0;
  realtime next_visible_event = 0;
  realtime guard_before = 60.0;
  realtime guard_after = 120.0;
  event vsync_done;

  // pixel monitor state
  bit line_filling = 0;
  bit frame_filling = 0;
  bit frame_from_top = 0;
  int frame_mismatches = 0;
  int pixels_checked = 0;
  int fill_lines = 0;
  int realigned_lines = 0;
  bit line_had_fill = 0;
  bit previous_line_fill = 0;
  int pairs_in_line = 0;
  int port_pairs [$];
  int inset_video_pixels = 0;

  function automatic int frame_pairs();
    return tracked.h_total * tracked.v_total;
  endfunction

  function automatic void predict(output bit de, output bit hs, output bit vs);
    int d;
    de = h < tracked.h_active && v < tracked.v_active;
    hs = h >= tracked.h_sync_start && h < tracked.h_sync_start + tracked.h_sync_width;
    d = (v - tracked.v_sync_start + tracked.v_total) % tracked.v_total;
    vs = (d == 0 && h >= tracked.h_sync_start) || (d > 0 && d < tracked.v_sync_width)
      || (d == tracked.v_sync_width && h < tracked.h_sync_start);
  endfunction

  function automatic void model_event(bit on_time);
    last_model_event = $realtime;
    board.vsync_event(on_time);
    display_events++;
    ->vsync_done;
    if (board.timing_change_pending) begin
      board.timing_change_pending = 0;
      // The vsync pulse of this same event can rise after the model's event, anywhere in the event's line as
      // the new timing lands. The next event's pulse comes a new line total and sync start after the event at
      // the earliest, so skip every rise before that and take the display again at the next event.
      if (track == TRACK_LOCKED) begin
        change_edge = tracker_edges - event_offset;
        change_span = board.expected_timing.h_total + board.expected_timing.h_sync_start;
      end
      if (track != TRACK_ACQUIRE)
        lose_lock("the display timing changes");
    end
  endfunction

  function automatic bit pulse_of_change();
    return change_edge >= 0 && tracker_edges >= change_edge && tracker_edges < change_edge + change_span;
  endfunction

  function automatic void lose_lock(string reason);
    if (track == TRACK_LOCKED)
      board.note($sformatf("display tracker released: %s", reason));
    track = TRACK_ACQUIRE;
    board.tracker_locked = 0;
  endfunction

  function automatic bit event_position();
    int position_h;
    int position_v;
    position_h = (event_offset >= 0) ? event_offset : tracked.h_total + event_offset;
    position_v = (event_offset >= 0) ? tracked.v_sync_start : tracked.v_sync_start - 1;
    return h == position_h && v == position_v;
  endfunction

  always @(posedge clk_pix) begin
    logic de;
    logic hs;
    logic vs;
    logic [59:0] data;
    bit want_de;
    bit want_hs;
    bit want_vs;

    de = pix_de;
    hs = pix_hsync;
    vs = pix_vsync;
    data = pix_data;
    board.pix_period = pix_period;
    tracker_edges++;

    if (!rst_pix_n) begin
      pix_cycles_in_reset++;
      pix_cycles_running = 0;
      if (pix_cycles_in_reset > 3 && (de || hs || vs || data != '0))
        board.fail("pixel port not quiet in reset");
      if (track != TRACK_ACQUIRE)
        lose_lock("rst_pix_n");
    end else begin
      pix_cycles_in_reset = 0;
      pix_cycles_running++;
      if (!de && data != '0 && pix_cycles_running > 4)
        board.fail($sformatf("pix_data %h outside active video", data));

      if (track == TRACK_ACQUIRE) begin
        if (vs && !vsync_before && pix_cycles_running > 1 && $realtime > ignore_vsync_until
            && !pulse_of_change()) begin
          model_event(0);
          acquire_events++;
          unlocked_events++;
          if (unlocked_events > 8) begin
            board.fail($sformatf("the display never settled on %0dx%0d pairs and %0d of %0d lines",
                                 board.expected_timing.h_active, board.expected_timing.h_total,
                                 board.expected_timing.v_active, board.expected_timing.v_total));
            finish();
          end
          tracked = board.expected_timing;
          h = tracked.h_sync_start;
          v = tracked.v_sync_start;
          track = TRACK_VERIFY;
          frame_from_top = 0;
        end
      end else begin
        h++;
        if (h >= tracked.h_total) begin
          h = 0;
          v++;
          if (v >= tracked.v_total)
            v = 0;
        end
      end

      if (track != TRACK_ACQUIRE) begin
        predict(want_de, want_hs, want_vs);
        if (de !== want_de || hs !== want_hs || vs !== want_vs) begin
          if (track == TRACK_LOCKED && !timing_may_move)
            board.fail($sformatf("display timing at pair %0d line %0d: de %0d hsync %0d vsync %0d, expected %0d %0d %0d",
                                 h, v, de, hs, vs, want_de, want_hs, want_vs));
          lose_lock("timing differs");
        end else begin
          if (track == TRACK_VERIFY && h == tracked.h_sync_start && v == tracked.v_sync_start
              && acquire_events > 0 && frame_from_top) begin
            model_event(0);
            track = TRACK_LOCKED;
            board.tracker_locked = 1;
            unlocked_events = 0;
            board.note("display tracker locked");
            last_visible_event = $realtime;
            next_visible_event = $realtime + (frame_pairs() - tracked.h_sync_start) * pix_period;
          end else if (track == TRACK_LOCKED && event_position()) begin
            model_event(1);
          end
          if (track == TRACK_LOCKED && h == 0 && v == tracked.v_sync_start) begin
            last_visible_event = $realtime;
            next_visible_event = $realtime + frame_pairs() * pix_period;
          end
          if (de)
            check_pair(data);
          else if (h == tracked.h_active && v < tracked.v_active)
            end_of_line();
        end
      end
    end
    vsync_before = vs;
  end

  // vsync events at the ports
  // The fabric's event cycle ends at the third clk_fab edge after the clk_pix edge that begins pair clock 0 of
  // line v_sync_start, which comes h_sync_start edges before pix_vsync rises. Each event is placed from that rise,
  // or earlier, once five clk_fab edges have passed, when a steady display brings it exactly a frame after the
  // last one. The edge times are kept for that.
  localparam int PIX_HISTORY = 4096;
  localparam int FAB_HISTORY = 8192;

  // Edges in the same time step race in simulation, so a clk_fab edge that close to the clk_pix edge may or may
  // not take the event.
  realtime crossing_margin = 0.001;
  realtime pix_edge_time [PIX_HISTORY];
  realtime fab_edge_time [FAB_HISTORY];
  longint pix_edges = 0;
  longint fab_edges = 0;
  longint next_toggle_edge = -1;
  realtime expected_toggle = -1.0;
  realtime placed_toggle = -1.0;
  longint anchor_edge = -1;
  bit anchor_wanted = 0;

  always @(posedge clk_pix) begin
    pix_edges++;
    pix_edge_time[pix_edges % PIX_HISTORY] = $realtime;
    if (rst_pix_n !== 1'b1)
      next_toggle_edge = -1;
    if (pix_edges == next_toggle_edge && track == TRACK_LOCKED && !timing_may_move)
      expected_toggle = $realtime;
    if (pix_edges == anchor_edge) begin
      memory.anchor = $realtime;
      anchor_edge = -1;
    end
  end

  realtime last_tlast = -1.0;

  always @(posedge clk_fab) begin
    fab_edges++;
    fab_edge_time[fab_edges % FAB_HISTORY] = $realtime;
    if (s_axis_cfg_tvalid === 1'b1 && s_axis_cfg_tready === 1'b1 && s_axis_cfg_tlast === 1'b1)
      last_tlast = $realtime;
    if (expected_toggle >= 0.0 && fab_edges > 5
        && fab_edge_time[(fab_edges - 5) % FAB_HISTORY] > expected_toggle) begin
      place_port_event(expected_toggle, expected_toggle + board.expected_timing.h_sync_start * pix_period,
                       pix_period);
      expected_toggle = -1.0;
    end
  end

  // Feed every accepted configuration beat to the model's parser. tready is taken at the falling edge, as the
  // driver takes it, because the block moves it at the rising edge at which the beat is accepted.
  bit cfg_ready_before = 0;

  always @(negedge clk_fab)
    cfg_ready_before = (s_axis_cfg_tready === 1'b1);

  always @(posedge clk_fab)
    if (rst_fab_n !== 1'b1)
      board.parser.clear();
    else if (cfg_ready_before && s_axis_cfg_tvalid === 1'b1)
      board.config_beat(s_axis_cfg_tdata, s_axis_cfg_tlast === 1'b1, $realtime);

  always @(posedge pix_vsync)
    if (pix_vsync === 1'b1 && rst_pix_n === 1'b1 && pix_cycles_running > 4)
      vsync_rose();

  function automatic void vsync_rose();
    longint toggle;
    int sync_start;
    realtime pair_clock;
    sync_start = board.expected_timing.h_sync_start;
    toggle = pix_edges - longint'(sync_start);
    if (toggle < 1 || sync_start >= PIX_HISTORY - 1)
      return;
    pair_clock = $realtime - pix_edge_time[(pix_edges - 1) % PIX_HISTORY];
    if (expected_toggle >= 0.0 && expected_toggle != pix_edge_time[toggle % PIX_HISTORY])
      board.fail($sformatf("pix_vsync rose for a vsync event at %t, not at %t a frame after the last",
                           pix_edge_time[toggle % PIX_HISTORY], expected_toggle));
    expected_toggle = -1.0;
    if (pix_edge_time[toggle % PIX_HISTORY] != placed_toggle)
      place_port_event(pix_edge_time[toggle % PIX_HISTORY], $realtime, pair_clock);

    next_toggle_edge = toggle + longint'(board.expected_timing.h_total) * longint'(board.expected_timing.v_total);
    if (anchor_wanted) begin
      anchor_edge = next_toggle_edge;
      anchor_wanted = 0;
    end
  endfunction

  // When a clk_fab edge lies within the crossing margin of the clk_pix edge, the event's cycle ends at the second
  // or the third edge after that close one.
  function automatic void place_port_event(realtime toggle, realtime rise, realtime pair_clock);
    port_event_t item;
    longint first_after;
    longint close;
    item.toggle = toggle;
    item.rise = rise;
    item.pair_clock = pair_clock;
    placed_toggle = toggle;

    // find the first clk_fab edge after the clk_pix edge
    first_after = fab_edges;
    while (first_after > fab_edges - FAB_HISTORY + 8 && first_after > 1
           && fab_edge_time[(first_after - 1) % FAB_HISTORY] > toggle)
      first_after--;
    if (fab_edge_time[first_after % FAB_HISTORY] <= toggle || first_after + 4 > fab_edges) begin
      board.fail($sformatf("the vsync event at %t lies beyond the clk_fab edges kept", toggle));
      return;
    end
    for (int k = 0; k <= 5; k++)
      item.fab_edge[k] = fab_edge_time[(first_after + k - 1) % FAB_HISTORY];

    close = -1;
    if (item.fab_edge[1] - toggle <= crossing_margin)
      close = first_after;
    else if (toggle - item.fab_edge[0] <= crossing_margin)
      close = first_after - 1;
    item.crossing = close >= 0;
    if (item.crossing) begin
      item.first = fab_edge_time[(close + 2) % FAB_HISTORY];
      item.last = fab_edge_time[(close + 3) % FAB_HISTORY];
    end else begin
      item.first = item.fab_edge[3];
      item.last = item.fab_edge[3];
    end
    board.port_event(item);
    if (board.debug)
      $display("%t vsync event at the ports: clk_pix edge %t, cycle ends at %t%0s", $realtime, toggle,
               item.first, item.crossing ? $sformatf(" or %t", item.last) : "");
  endfunction

  // One pair of the active area against the model.
  function automatic void check_pair(logic [59:0] data);
    logic [29:0] want [2];
    logic [29:0] other [2];
    logic [29:0] fill;
    bit match;
    bit fill_pair;
    check_mode_e mode;

    if (h == 0 && v == 0) begin
      frame_filling = 0;
      frame_from_top = 1;
      frame_mismatches = 0;
    end
    if (h == 0) begin
      line_filling = 0;
      line_had_fill = 0;
      pairs_in_line = 0;
    end
    pairs_in_line++;

    mode = board.current_mode();
    if (mode == CHECK_NONE)
      return;
    want[0] = board.current.pixel(2 * h, v);
    want[1] = board.current.pixel(2 * h + 1, v);
    for (int i = 0; i < 2; i++)
      if (board.current.inset_video_shown(2 * h + i, v))
        inset_video_pixels++;
    fill = board.current.fill_pixel;
    match = data[29:0] == want[0] && data[59:30] == want[1];
    fill_pair = data[29:0] == fill && data[59:30] == fill;
    pixels_checked += 2;

    if (board.alternative_valid) begin
      other[0] = board.alternative.pixel(2 * h, v);
      other[1] = board.alternative.pixel(2 * h + 1, v);
      if (!match)
        board.primary_matches = 0;
      if (data[29:0] != other[0] || data[59:30] != other[1])
        board.alternative_matches = 0;
      if (!board.primary_matches && !board.alternative_matches)
        report_mismatch($sformatf("pair %0d line %0d is %h, neither %h nor %h", h, v, data,
                             {want[1], want[0]}, {other[1], other[0]}));
      return;
    end

    if (frame_filling || line_filling) begin
      if (!fill_pair)
        report_mismatch($sformatf("pair %0d line %0d is %h after the fill colour began, expected fill %h",
                             h, v, data, fill));
      return;
    end
    if (match)
      return;
    if (fill_pair && mode != CHECK_STRICT) begin
      line_filling = 1;
      line_had_fill = 1;
      fill_lines++;
      frame_filling = (h == 0 && mode == CHECK_UNDERFLOW);
      board.mark_fill(h == 0);
      board.note($sformatf("fill colour from pair %0d of line %0d%0s", h, v, frame_filling ? ", rest of frame" : ""));
      return;
    end
    if (fill_pair)
      board.mark_fill(h == 0);
    report_mismatch($sformatf("pair %0d line %0d of frame %0d is %h, expected %h%0s", h, v, board.vsync_count + 1,
                           data, {want[1], want[0]}, fill_pair ? " (fill colour in a frame that must be whole)" : ""));
  endfunction

  // Report the first bad pair of a frame and count the rest.
  function automatic void report_mismatch(string message);
    if (frame_mismatches == 0)
      board.fail(message);
    frame_mismatches++;
  endfunction

  function automatic void end_of_line();
    port_pairs.push_back(pairs_in_line);
    if (previous_line_fill && !line_had_fill && v > 0)
      realigned_lines++;
    previous_line_fill = line_had_fill;
    if (v == tracked.v_active - 1) begin
      if (frame_from_top)
        board.mark_lines_checked();
      previous_line_fill = 0;
    end
  endfunction

  // agents wait for a quiet stretch between vsync events
  function automatic bit safe_now(realtime duration);
    return track == TRACK_LOCKED && !fabric_recovering && $realtime > last_visible_event + guard_after
        && $realtime + duration + guard_before < next_visible_event;
  endfunction

  task automatic wait_safe(realtime duration);
    while (!safe_now(duration))
      @(posedge clk_fab);
  endtask

  task automatic wait_locked();
    realtime limit;
    limit = $realtime + 24 * board.expected_timing.h_total * board.expected_timing.v_total * pix_period;
    while (track != TRACK_LOCKED) begin
      @(posedge clk_pix);
      if ($realtime > limit) begin
        board.fail($sformatf("no steady %0dx%0d display within 24 frames (%0d hsync and %0d vsync pulses seen)",
                             board.expected_timing.h_total, board.expected_timing.v_total, hsync_edges,
                             vsync_edges));
        finish();
      end
    end
  endtask

  task automatic wait_frames(int count);
    repeat (count) @(vsync_done);
  endtask

  // configuration stream
  task automatic stream_beats(logic [63:0] beats [$], bit lasts [$]);
    bit ready_seen;
    // Drive and sample between edges. A value driven right after a rising edge from a task
    // is seen by the block at that same edge in this simulator, which would drop a beat that
    // waited for tready.
    @(negedge clk_fab);
    foreach (beats[i]) begin
      s_axis_cfg_tvalid <= 1;
      s_axis_cfg_tdata <= beats[i];
      s_axis_cfg_tlast <= lasts[i];
      do begin
        ready_seen = (s_axis_cfg_tready === 1'b1);
        @(negedge clk_fab);
      end while (!ready_seen);
      if (board.debug && i < 2)
        $display("%t configuration beat %0d taken, %0d fabric cycles after reset", $realtime, i, fab_cycles_running);
    end
    s_axis_cfg_tvalid <= 0;
    s_axis_cfg_tdata <= {$urandom, $urandom};
    s_axis_cfg_tlast <= 1'($urandom);
  endtask

  // Header beat with random bits where the block ignores them.
  function automatic logic [63:0] header(int first, int count);
    return {$urandom, 16'($urandom), 8'(count), 8'(first)};
  endfunction

  task automatic send_packet(int first, logic [63:0] data [$], bit guarded);
    logic [63:0] beats [$];
    bit lasts [$];
    beats.push_back(header(first, data.size()));
    lasts.push_back(0);
    foreach (data[i]) begin
      beats.push_back(data[i]);
      lasts.push_back(i == data.size() - 1);
    end
    if (guarded)
      wait_safe((beats.size() + 8) * fab_period);
    stream_beats(beats, lasts);
    board.packet_accepted(first, data);
  endtask

  task automatic write_registers(int first, logic [63:0] values [$]);
    foreach (values[i])
      scene[first + i] = values[i];
    send_packet(first, values, 1);
  endtask

  task automatic write_now(int index, logic [63:0] value);
    logic [63:0] values [$];
    values.push_back(value);
    send_packet(index, values, 0);
  endtask

  task automatic write_register(int index, logic [63:0] value);
    logic [63:0] values [$];
    values.push_back(value);
    write_registers(index, values);
  endtask

  // Send the whole scene, with a flush that loads both display times.
  task automatic program_scene(bit guarded);
    logic [63:0] values [$];
    for (int i = 0; i < REGISTER_COUNT; i++)
      values.push_back(i == REG_COMMAND ? 64'd3 : scene[i]);
    send_packet(0, values, guarded);
  endtask

  // Beats of a packet that the block must discard whole, aimed at BG_COLOR, which the scenes keep hidden
  function automatic void discarded_beats(discard_e kind, output logic [63:0] beats [$], output bit lasts [$]);
    logic [63:0] color;
    int count;
    color = 64'(make_pixel($urandom_range(1023), $urandom_range(1023), $urandom_range(1023)));
    case (kind)
      DISCARD_COUNT_ZERO: count = 0;
      DISCARD_EARLY_LAST: count = 2;
      default: count = 1;
    endcase
    beats = {header(REG_BG_COLOR, count)};
    lasts = {kind == DISCARD_HEADER_LAST};
    if (kind == DISCARD_HEADER_LAST)
      return;
    beats.push_back(color);
    lasts.push_back(kind == DISCARD_EARLY_LAST);
    if (kind == DISCARD_EARLY_LAST)
      return;
    beats.push_back(color);
    lasts.push_back(1);
  endfunction

  // Send a discarded packet now and give the time of the tlast that ends it.
  task automatic send_discarded(discard_e kind, output realtime ended);
    logic [63:0] beats [$];
    bit lasts [$];
    realtime earlier;
    discarded_beats(kind, beats, lasts);
    earlier = board.last_discard;
    stream_beats(beats, lasts);
    ended = board.last_discard;
    if (ended == earlier)
      board.fail($sformatf("the model did not take the %s as a discarded packet", discard_name(kind)));
  endtask

  // The status packet that counts a discard must carry the flag.
  function automatic void check_discard_reported(string what, realtime ended, int frame = -1);
    discard_report_t report;
    if (!board.discard_report_of(ended, report))
      board.fail($sformatf("no status packet checked so far covers the discard (%s) at %t", what, ended));
    else if (!report.flag)
      board.fail($sformatf("status frame %0d lacks the discarded-packet flag of the discard (%s) at %t",
                           report.frame, what, ended));
    else if (frame >= 0 && report.frame != frame)
      board.fail($sformatf("the discard (%s) at %t is reported in status frame %0d, not %0d", what, ended,
                           report.frame, frame));
    else
      $display("%t %s: the discard (%s) at %t is reported in status frame %0d", $realtime, test_name, what, ended,
               report.frame);
  endfunction

  // The status packet that covers a good packet's tlast must not carry the flag.
  function automatic void check_no_discard(string what, realtime at);
    discard_report_t report;
    if (!board.discard_report_of(at, report))
      board.fail($sformatf("no status packet checked so far covers the %s at %t", what, at));
    else if (report.flag)
      board.fail($sformatf("status frame %0d has the discarded-packet flag after the %s at %t", report.frame, what,
                           at));
    else
      $display("%t %s: status frame %0d after the %s has no discarded-packet flag", $realtime, test_name,
               report.frame, what);
  endfunction

  // status stream
  logic [63:0] status_beats [7];
  int status_count = 0;
  bit status_backpressure = 0;
  bit status_hold = 0;
  logic status_held = 0;
  logic [63:0] status_data_held;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      status_count = 0;
      status_held = 0;
      m_axis_stat_tready <= 1'($urandom);
    end else begin
      if (status_held && (m_axis_stat_tvalid !== 1'b1 || m_axis_stat_tdata !== status_data_held))
        board.fail("status beat changed before it was taken");
      status_held = m_axis_stat_tvalid && !m_axis_stat_tready;
      status_data_held = m_axis_stat_tdata;
      if (m_axis_stat_tvalid && m_axis_stat_tready) begin
        if (status_count < 7)
          status_beats[status_count] = m_axis_stat_tdata;
        if (m_axis_stat_tlast !== (status_count == 6))
          board.fail($sformatf("status tlast %0d on beat %0d", m_axis_stat_tlast, status_count));
        status_count++;
        if (m_axis_stat_tlast) begin
          if (status_count == 7)
            board.status_packet(status_beats);
          status_count = 0;
        end
      end
      m_axis_stat_tready <= !status_hold && (!status_backpressure || ($urandom_range(3) != 0));
    end
  end

  // buffers
  function automatic logic [39:0] region_base(int region);
    return (40'(region) << REGION_SHIFT) | 40'(32 * $urandom_range(4095));
  endfunction

  task automatic add_decoder_buffers(int count);
    logic [39:0] base;
    decoder0.pool.delete();
    decoder1.pool.delete();
    for (int i = 0; i < count; i++) begin
      base = region_base(1 + i);
      board.add_buffer(PLANE_MAIN, base, field(scene[REG_MAIN_STRIDE], 0, 16), OWNER_DECODER);
      decoder0.pool.push_back(base);
      base = region_base(33 + i);
      board.add_buffer(PLANE_INSET, base, field(scene[REG_INSET_STRIDE], 0, 16), OWNER_DECODER);
      decoder1.pool.push_back(base);
    end
  endtask

  // A beat given in block places the base at that beat of a 256-byte block, which sets how bursts split a line.
  function automatic logic [39:0] add_graphics_buffer(int index, int block = -1);
    logic [39:0] base;
    base = region_base(65 + index);
    if (block >= 0)
      base = {base[39:8], 8'(32 * block)};
    board.add_buffer(PLANE_GFX, base, field(scene[REG_GFX_STRIDE], 0, 16), OWNER_COMPOSITOR);
    return base;
  endfunction

  // One push of a new frame from the decoder's own pool. A feed that waited out a fabric reset and the first frame
  // after it can both be ready at the same clock, so take the decoder's turn before choosing a buffer.
  task automatic push_frame(int d, logic [63:0] timestamp);
    logic [39:0] base;
    bit taken;
    if (d == 0) begin
      decoder0.turn.get(1);
      decoder0.free_buffer(base);
      wait_safe(150.0);
      decoder0.push(base, timestamp, 0, taken);
      decoder0.turn.put(1);
    end else begin
      decoder1.turn.get(1);
      decoder1.free_buffer(base);
      wait_safe(150.0);
      decoder1.push(base, timestamp, 0, taken);
      decoder1.turn.put(1);
    end
  endtask

  // Push frames at a source rate, keeping at most ahead entries queued.
  task automatic feed(int d, logic [63:0] first, logic [63:0] step, int count, int ahead);
    for (int k = 0; k < count; k++) begin
      while (board.table_count(d) >= ahead)
        @(vsync_done);
      push_frame(d, first + step * 64'(k));
    end
  endtask

  // Refill an empty table so that the frame pushed last sits in a lower entry than older frames of its timestamp.
  // The table fills in entry order, the two lowest entries fall due first and leave it, and two newer frames take
  // them back. All of the table then falls due together, and the last push must win over every older entry.
  task automatic refill_table(int d);
    logic [63:0] step;
    logic [63:0] first_due;
    logic [63:0] shared;
    logic [39:0] newest;
    logic [15:0] drops_before;

    // wait for an empty table with every release answered
    while (board.table_count(d) > 0 || board.expected[d].size() > 0)
      @(posedge clk_fab);
    step = 64'(board.active[REG_FRAME_DUR0 + d][31:0]);
    first_due = board.decoder[d].display_time + 2 * step;
    shared = first_due + 2 * step;

    // fill every entry, the two lowest due first
    for (int k = 0; k < TABLE_DEPTH; k++)
      push_frame(d, k < 2 ? first_due : shared);
    wait_frames(2);

    // give the two freed entries the newest frames
    push_frame(d, shared);
    push_frame(d, shared);
    newest = (d == 0) ? decoder0.pool[$] : decoder1.pool[$];
    drops_before = board.decoder[d].drops;
    wait_frames(2);
    if (board.decoder[d].shown.base != newest || board.decoder[d].drops != drops_before + 16'(TABLE_DEPTH - 1))
      board.fail($sformatf("decoder %0d refill: the model shows %h with %0d drops, not the last push %h with %0d",
                           d, board.decoder[d].shown.base, board.decoder[d].drops - drops_before, newest,
                           TABLE_DEPTH - 1));
    wait_frames(2);
  endtask

  // scenes
  function automatic void small_scene(int h_active, int h_total, int v_active, int v_total, int lead);
    scene = reset_registers();
    scene[REG_PLANE_EN] = 64'h7;
    scene[REG_BG_COLOR] = 64'(make_pixel(100 + $urandom_range(800), $urandom_range(1023), $urandom_range(1023)));
    scene[REG_FILL_COLOR] = 64'(make_pixel(3, 1, 1021));
    scene[REG_BORDER_COLOR] = 64'(make_pixel($urandom_range(1023), $urandom_range(1023), $urandom_range(1023)));
    scene[REG_DTIME0] = 64'd1000;
    scene[REG_DTIME1] = 64'h0000_0100_0000_0005;
    scene[REG_FRAME_DUR0] = 64'd100;
    scene[REG_FRAME_DUR1] = 64'd7777;
    scene[REG_MAIN_CROP] = crop_word(14, 3);
    scene[REG_MAIN_WIN] = window_word(0, 0, 2 * h_active, v_active);
    scene[REG_MAIN_STRIDE] = 64'(((2 * h_active + 14 + 11) / 12 + 1) * 32);
    scene[REG_INSET_CROP] = crop_word(6, 2);
    scene[REG_INSET_WIN] = window_word(2 * h_active / 4, 1, 2 * h_active / 2, v_active - 2);
    scene[REG_INSET_STRIDE] = 64'(((2 * h_active + 6 + 11) / 12 + 1) * 32);
    scene[REG_GFX_CROP] = crop_word(4, 1);
    scene[REG_GFX_WIN] = window_word(2 * h_active / 8, 2, 2 * h_active * 5 / 8, v_active - 3);
    scene[REG_GFX_STRIDE] = 64'(((2 * h_active + 4 + 7) / 8 + 1) * 32);
    scene[REG_INSET_STYLE] = style_word(200, 1, 3, 40000);
    scene[REG_H_TIMING] = timing_word(h_total, h_active, h_active + 6, 6);
    scene[REG_V_TIMING] = timing_word(v_total, v_active, v_active + 1, 1);
    scene[REG_LINE_LEAD] = 64'(lead);
  endfunction

  // bring-up
  localparam int REGISTER_RESET_VSYNC = 2168;

  real test_pix_period = 3.367;

  task automatic bring_up(real core, real fab, real pix, real startup_pix, int buffers, bit random_start = 0);
    int extra;
    logic [63:0] final_vertical;
    extra = random_start ? 0 : 8;
    // +period_ns sets clk_core for the whole run; a run's own period stands only without it
    if (!core_period_given)
      core_period = core;
    fab_period = fab;
    pix_period = startup_pix;
    board.fab_in_reset = 1;
    add_decoder_buffers(buffers);
    scene[REG_GFX_BASE] = 64'(add_graphics_buffer(0));

    if (random_start) begin
      decoder0.random_start();
      decoder1.random_start();
    end
    fork
      begin
        repeat (32 + $urandom_range(extra)) @(posedge clk_pix);
        rst_pix_n <= 1;
      end
      begin
        repeat (64 + $urandom_range(extra)) @(posedge clk_core);
        rst_core_n <= 1;
      end
      begin
        while (random_start && fab_cycles_in_reset < 62) begin
          @(posedge clk_fab);
          s_axis_cfg_tvalid <= 1'($urandom);
          s_axis_cfg_tdata <= {$urandom, $urandom};
          s_axis_cfg_tlast <= 1'($urandom);
        end
        s_axis_cfg_tvalid <= 0;
        while (fab_cycles_in_reset < 64 + $urandom_range(extra))
          @(posedge clk_fab);
        rst_fab_n <= 1;
        board.fab_reset_end = $realtime;
      end
    join
    board.fab_in_reset = 0;
    board.begin_restart(1, 3);
    $display("%t %s: resets released", $realtime, test_name);
    if (random_start)
      fork
        decoder0.settle_start();
        decoder1.settle_start();
      join

    repeat (8) @(posedge clk_fab);
    test_pix_period = pix;
    program_startup_scene();
    start_display();
  endtask

  // Send the scene with a vertical total just past the reset sync line, so that the line counter, which stands at
  // line 2168 of the reset timing when the scene lands, wraps within a few lines instead of running on to 4095.
  task automatic program_startup_scene();
    logic [63:0] final_vertical;
    final_vertical = scene[REG_V_TIMING];
    scene[REG_V_TIMING][11:0] = 12'(REGISTER_RESET_VSYNC + 3);
    program_scene(0);
    scene[REG_V_TIMING] = final_vertical;
  endtask

  // Wait for the first vsync event of the reset timing, then move to the final vertical timing and lock.
  task automatic start_display();
    timing_may_move = 1;
    wait_first_event();
    write_now(REG_V_TIMING, scene[REG_V_TIMING]);
    @(vsync_done);
    pix_period = test_pix_period;
    wait_locked();
    $display("%t %s: display locked, %0dx%0d pairs, %0d of %0d lines", $realtime, test_name,
             tracked.h_active, tracked.h_total, tracked.v_active, tracked.v_total);
    timing_may_move = 0;
    fabric_recovering = 0;
  endtask

  // The first vsync event after reset comes at line 2168 of the reset timing and shows no vsync pulse when the
  // new timing lands first. Take it from the first fetch, which only that event starts.
  task automatic wait_first_event();
    realtime limit;
    int bursts;
    int events;
    limit = $realtime + 12 * 2200 * pix_period;
    bursts = memory.bursts_accepted;
    events = display_events;
    while (memory.bursts_accepted == bursts && $realtime < limit)
      @(posedge clk_fab);
    if ($realtime >= limit) begin
      board.fail("no fetch within 12 lines of the reset timing, so the scene packet was never applied");
      finish();
    end
    if (display_events == events) begin
      ignore_vsync_until = $realtime + field(scene[REG_H_TIMING], 0, 12) * pix_period;
      board.next_event_from_fetch = 1;
      model_event(0);
    end
  endtask

  // Show a first frame on each decoder.
  task automatic first_frames();
    push_frame(0, scene[REG_DTIME0]);
    push_frame(1, scene[REG_DTIME1]);
    wait_frames(3);
  endtask

  // tests
  task automatic test_workload();
    int frames;
    longint figure;
    scene = reset_registers();
    scene[REG_PLANE_EN] = 64'h7;
    scene[REG_BG_COLOR] = 64'(make_pixel(300, 200, 700));
    scene[REG_FILL_COLOR] = 64'(make_pixel(3, 1, 1021));
    scene[REG_DTIME0] = 64'd5000;
    scene[REG_DTIME1] = 64'd900000;
    scene[REG_FRAME_DUR0] = 64'd16667;
    scene[REG_FRAME_DUR1] = 64'd833333;
    scene[REG_MAIN_WIN] = window_word(0, 0, 3840, 12);
    scene[REG_MAIN_CROP] = crop_word(0, 1);
    scene[REG_INSET_WIN] = window_word(2560, 1, 960, 11);
    scene[REG_INSET_CROP] = crop_word(12, 0);
    scene[REG_GFX_WIN] = window_word(0, 0, 3840, 12);
    scene[REG_INSET_STYLE] = style_word(230, 4, 1, 65535);
    scene[REG_V_TIMING] = timing_word(16, 12, 13, 1);
    bring_up(1.0, 1.25, 3.367, 3.367, 12);
    fork
      feed(0, 64'd5000, 64'd16667, 6, 3);
      feed(1, 64'd900000, 64'd833333, 6, 3);
    join_none
    frames = 0;
    while (board.active_cycles_seen.size() < 1 && frames < 8) begin
      wait_frames(1);
      frames++;
      $display("%t workload: frame %0d, %0d pixels checked", $realtime, display_events, pixels_checked);
    end
    if (board.active_cycles_seen.size() == 0) begin
      board.fail("no whole frame to measure");
      return;
    end
    figure = board.active_cycles_seen[$] * 2160 / tracked.v_active;
    $display("workload: %0d active cycles for %0d lines of %0d pixels", board.active_cycles_seen[$],
             tracked.v_active, 2 * tracked.h_active);
    $display("workload: %0d inset video pixels checked", inset_video_pixels);
    if (inset_video_pixels == 0)
      board.fail("no inset video pixel was checked, only the inset border");
    $display("FIGURE frame_cycles %0d", figure);
  endtask

  // Whole 3840x2160 frame of the workload scene
  // The workload's windows grow from its 12 active lines to all 2160 of the reset V_TIMING (2250 total, sync at
  // 2168 for 10 lines). Main and graphics cover (0, 0, 3840, 2160), and the inset keeps x 2560 and width 960
  // and runs from line 1 to the last active line (h 2159). Crops, colours, style, CSC, H_TIMING, the strides
  // and the decoders' timestamps are the workload's. The run ends itself once the frame's status packet is in.
  task automatic test_frame();
    int frame;
    int checked_before;
    int checked;
    int expected;
    logic [63:0] beats [7];
    realtime start;

    scene = reset_registers();
    scene[REG_PLANE_EN] = 64'h7;
    scene[REG_BG_COLOR] = 64'(make_pixel(300, 200, 700));
    scene[REG_FILL_COLOR] = 64'(make_pixel(3, 1, 1021));
    scene[REG_DTIME0] = 64'd5000;
    scene[REG_DTIME1] = 64'd900000;
    scene[REG_FRAME_DUR0] = 64'd16667;
    scene[REG_FRAME_DUR1] = 64'd833333;
    scene[REG_MAIN_WIN] = window_word(0, 0, 3840, 2160);
    scene[REG_MAIN_CROP] = crop_word(0, 1);
    scene[REG_INSET_WIN] = window_word(2560, 1, 960, 2159);
    scene[REG_INSET_CROP] = crop_word(12, 0);
    scene[REG_GFX_WIN] = window_word(0, 0, 3840, 2160);
    scene[REG_INSET_STYLE] = style_word(230, 4, 1, 65535);
    bring_up(1.0, 1.25, 3.367, 3.367, 12);
    fork
      feed(0, 64'd5000, 64'd16667, 6, 3);
      feed(1, 64'd900000, 64'd833333, 6, 3);
    join_none

    // measure clk_core
    @(posedge clk_core);
    start = $realtime;
    repeat (1000) @(posedge clk_core);
    $display("FRAME clk_core_period %.4f", ($realtime - start) / 1000.0);

    // wait for a frame that must come out whole
    frame = 0;
    for (int k = 0; k < 4 && frame == 0; k++) begin
      @(vsync_done);
      if (board.current_mode() == CHECK_STRICT && board.records[board.vsync_count + 1].stable)
        frame = board.vsync_count + 1;
      $display("%t frame: vsync event %0d, frame %0d %0s", $realtime, display_events, board.vsync_count + 1,
               frame != 0 ? "is checked whole" : "may still restart");
    end
    if (frame == 0) begin
      board.fail("no frame that must come out whole within four vsync events");
      finish();
      return;
    end

    // check every pair of the frame
    checked_before = pixels_checked;
    @(vsync_done);
    checked = pixels_checked - checked_before;
    expected = 2 * tracked.h_active * tracked.v_active;
    $display("%t frame: frame %0d done, %0d pixels checked, %0d pairs differ", $realtime, frame, checked,
             frame_mismatches);
    if (board.records[frame].mode != CHECK_STRICT || board.records[frame].underflow_seen)
      board.fail($sformatf("frame %0d was not checked whole", frame));
    if (checked != expected)
      board.fail($sformatf("frame %0d had %0d pixels checked, expected %0d", frame, checked, expected));

    // take the frame's status packet
    start = $realtime;
    while (board.last_frame_number < frame && $realtime < start + 200000.0)
      @(posedge clk_fab);
    if (board.last_frame_number != frame) begin
      board.fail($sformatf("no status packet for frame %0d within 200 us", frame));
      finish();
      return;
    end
    beats = status_beats;
    $display("FRAME number %0d", frame);
    $display("FRAME pixels_checked %0d", checked);
    $display("FRAME pairs_differing %0d", frame_mismatches);
    $display("FRAME status_pixels %0d", beats[5][31:0]);
    $display("FRAME active_cycles %0d", beats[6][31:0]);
    $display("FRAME underflow %0d restart %0d", beats[6][32], beats[6][33]);
    finish();
  endtask

  task automatic test_fastpix();
    int lines;
    longint port_cycles;
    longint status_cycles;
    small_scene(60, 124, 8, 11, 40);
    bring_up(1.0, 1.25, 1.6, 1.0, 12);
    first_frames();
    board.active_cycles_seen.delete();
    port_pairs.delete();
    wait_frames(4);
    if (board.active_cycles_seen.size() == 0) begin
      board.fail("no whole frame to measure");
      return;
    end
    lines = tracked.v_active;
    port_cycles = 0;
    for (int i = 0; i < lines; i++)
      port_cycles += 2 * port_pairs[i];
    status_cycles = board.active_cycles_seen[$];
    $display("fastpix: %0d lines, ports show %0d pixel cycles, status counts %0d active cycles (%0.2f a line over)",
             lines, port_cycles, status_cycles, real'(status_cycles - port_cycles) / lines);
    if (status_cycles < port_cycles || status_cycles > port_cycles + 8 * lines)
      board.fail($sformatf("status active cycles %0d disagree with the %0d seen at the ports (allowed 0 to %0d over)",
                           status_cycles, port_cycles, 8 * lines));
    $display("FIGURE fastpix_line_overhead %0d", (status_cycles - port_cycles) / lines);
  endtask

  task automatic test_decoders();
    small_scene(64, 136, 10, 14, 48);
    scene[REG_DTIME0] = 64'd1000000;
    scene[REG_FRAME_DUR0] = 64'd16667;
    scene[REG_DTIME1] = 64'h0000_0200_0000_0000;
    scene[REG_FRAME_DUR1] = 64'd833333;
    bring_up(1.0, 1.25, 2.0, 1.0, 12);
    fork
      begin
        $display("%t decoders: decoder 0 at 24 Hz", $realtime);
        feed(0, 64'd1000000, 64'd41667, 8, 3);
        $display("%t decoders: decoder 0 at 50 Hz", $realtime);
        feed(0, 64'd1000000 + 16667 * 14, 64'd20000, 8, 9);
        $display("%t decoders: decoder 0 at 60 Hz, late frames", $realtime);
        feed(0, 64'd1000000 + 16667 * 16, 64'd16667, 6, 9);
      end
      begin
        $display("%t decoders: decoder 1 at 60 Hz", $realtime);
        feed(1, 64'h0000_0200_0000_0000, 64'd833333, 6, 2);
        $display("%t decoders: decoder 1 at 120 Hz, drops", $realtime);
        feed(1, 64'h0000_0200_0000_0000 + 833333 * 7, 64'd416667, 10, 9);
        $display("%t decoders: decoder 1 equal timestamps", $realtime);
        feed(1, 64'h0000_0200_0000_0000 + 833333 * 13, 64'd0, 3, 9);
        $display("%t decoders: decoder 1 at 24 Hz, full table", $realtime);
        feed(1, 64'h0000_0200_0000_0000 + 833333 * 14, 64'd2083333, 10, 10);
      end
    join
    wait_frames(4);
    $display("decoders: decoder 0 repeats %0d drops %0d, decoder 1 repeats %0d drops %0d, %0d pushes met a full table",
             board.decoder[0].repeats, board.decoder[0].drops, board.decoder[1].repeats, board.decoder[1].drops,
             board.pushes_waited);
    if (board.decoder[0].repeats == 0 || board.decoder[1].drops == 0 || board.pushes_waited == 0)
      board.fail("the sources made no repeats, no drops or no push to a full table");
  endtask

  task automatic test_seek();
    logic [63:0] values [$];
    logic [63:0] seek_time;
    small_scene(64, 136, 10, 14, 48);
    scene[REG_PLANE_EN] = 64'h5;
    bring_up(1.0, 1.25, 2.0, 1.0, 12);
    $display("%t seek: inset hidden while its decoder pushes", $realtime);
    push_frame(0, scene[REG_DTIME0]);
    feed(1, scene[REG_DTIME1], 64'd7777, 12, 4);
    wait_frames(2);
    $display("%t seek: inset shown", $realtime);
    write_register(REG_PLANE_EN, 64'h7);
    wait_frames(3);
    feed(1, scene[REG_DTIME1] + 7777 * 14, 64'd7777, 3, 6);
    seek_time = scene[REG_DTIME1] + 64'd1000000;
    $display("%t seek: flush to display time %0d with frames queued", $realtime, seek_time);
    scene[REG_DTIME1] = seek_time;
    values.push_back(64'd2);
    values.push_back(scene[REG_DTIME0]);
    values.push_back(seek_time);
    send_packet(REG_COMMAND, values, 1);
    wait_frames(3);
    $display("%t seek: frames at the new display time", $realtime);
    feed(1, seek_time + 7777 * 4, 64'd7777, 4, 6);
    wait_frames(6);
    $display("%t seek: table refilled below older frames of one timestamp", $realtime);
    refill_table(1);
  endtask

  task automatic test_cfgsweep();
    int outcomes [$];
    int offsets [$];
    int first_late;
    bit ordered;
    logic [63:0] beats [$];
    bit lasts [$];
    logic [63:0] inset_window;
    realtime target;
    int trials;
    int frame;
    int edge_number;
    int tlast_in_event_cycle;
    int crossing_steps;
    port_event_t item;
    realtime step_tlast;
    realtime burst_discard;
    int burst_frame;
    realtime swept_discard;
    realtime swept_good;
    realtime own_discard;
    realtime own_good;
    realtime next_discard;
    int own_frame;
    int next_frame;
    int discard_crossings;

    small_scene(64, 100, 4, 7, 32);
    scene[REG_INSET_WIN] = window_word(20, 1, 40, 2);
    scene[REG_INSET_STYLE] = style_word(255, 0, 0, 0);
    event_offset = 24;
    guard_after = 24 * 2.0 + 120.0;
    bring_up(1.0, 1.25, 2.0, 1.0, 12);
    board.fetch_check_enabled = 0;
    first_frames();

    $display("%t cfgsweep: malformed packets are dropped", $realtime);
    beats.delete();
    lasts.delete();
    beats.push_back(header(REG_BG_COLOR, 0));
    lasts.push_back(0);
    beats.push_back(64'd0);
    lasts.push_back(1);
    beats.push_back(header(REG_BG_COLOR, 2));
    lasts.push_back(0);
    beats.push_back(64'd1);
    lasts.push_back(1);
    beats.push_back(header(REG_FILL_COLOR, 1));
    lasts.push_back(0);
    beats.push_back(64'd2);
    lasts.push_back(0);
    beats.push_back(64'd3);
    lasts.push_back(1);
    beats.push_back(header(REG_LINE_LEAD + 1, 1));
    lasts.push_back(0);
    beats.push_back(64'd5);
    lasts.push_back(1);
    wait_safe(40 * fab_period);
    burst_frame = board.vsync_count + 1;
    stream_beats(beats, lasts);
    board.packet_accepted(REG_LINE_LEAD + 1, beats[$:$]);
    burst_discard = board.last_discard;
    wait_frames(2);
    check_discard_reported("three in one frame", burst_discard, burst_frame);

    discard_kinds();
    high_indexes();
    discard_across_events();
    discard_over_skip();

    tlast_in_event_cycle = 0;
    crossing_steps = 0;
    own_frame = -1;
    next_frame = -1;
    discard_crossings = 0;
    trials = 3 * int'(pix_period / fab_period) + 18;
    for (int k = 0; k < trials; k++) begin
      wait_frames(1);
      inset_window = window_word(4 + 4 * (k % 20), 1, 40, 2);
      scene[REG_INSET_WIN] = inset_window;
      beats.delete();
      lasts.delete();
      beats.push_back(header(REG_INSET_WIN, 1));
      lasts.push_back(0);
      beats.push_back(inset_window);
      lasts.push_back(1);
      target = next_visible_event - 3 * pix_period - 2 * fab_period;
      while ($realtime < target - 3 * fab_period)
        @(posedge clk_fab);
      while ($realtime < target)
        @(posedge clk_fab);
      repeat (k) @(posedge clk_fab);
      frame = board.vsync_count + 1;
      board.uncertain_apply = 1;
      fork
        begin
          logic [63:0] values [$];
          values.push_back(inset_window);
          stream_beats(beats, lasts);
          board.packet_accepted(REG_INSET_WIN, values);
        end
      join_none
      @(vsync_done);
      step_tlast = last_tlast;

      // The same step for a discarded packet at the next event, with a good packet right behind it that writes
      // the window again, so that its apply at either event shows the same pixels.
      fork
        begin
          logic [63:0] values [$];
          target = next_visible_event - 3 * pix_period - 2 * fab_period;
          while ($realtime < target)
            @(posedge clk_fab);
          repeat (k) @(posedge clk_fab);
          discarded_beats(DISCARD_EARLY_LAST, beats, lasts);
          beats.push_back(header(REG_INSET_WIN, 1));
          lasts.push_back(0);
          beats.push_back(inset_window);
          lasts.push_back(1);
          swept_discard = -1.0;
          stream_beats(beats, lasts);
          swept_discard = board.last_discard;
          swept_good = last_tlast;
          values.push_back(inset_window);
          board.packet_accepted(REG_INSET_WIN, values);
        end
      join_none
      @(vsync_done);
      outcomes.push_back(board.sweep_outcome);
      offsets.push_back(k);
      $display("%t cfgsweep: tlast %0d fab cycles into the sweep applies %0s", $realtime, k,
               board.sweep_outcome == 1 ? "at this vsync" : board.sweep_outcome == 2 ? "at the next vsync" : "unclear");

      // A tlast before the event's cycle at the ports applies, one in it or later waits.
      if (!board.event_placed(frame, item)) begin
        board.fail($sformatf("the vsync event of sweep step %0d was not placed at the ports", k));
        continue;
      end
      edge_number = 0;
      for (int e = 0; e <= 5; e++)
        if (step_tlast == item.fab_edge[e])
          edge_number = e;
      if (step_tlast < item.first && board.sweep_outcome != 1 || step_tlast >= item.last && board.sweep_outcome != 2)
        board.fail($sformatf("sweep step %0d: tlast at %t, clk_fab edge %0d after the event at %t, applies %0s",
                             k, step_tlast, edge_number, item.toggle,
                             board.sweep_outcome == 1 ? "at this vsync" : "at the next vsync"));
      if (item.crossing)
        crossing_steps++;
      else if (step_tlast == item.fab_edge[3])
        tlast_in_event_cycle++;

      // note the discards in the event's own cycle and in the next
      place_swept_discard(k, frame + 1, swept_discard, edge_number, item);
      if (edge_number < 0)
        continue;
      if (item.crossing) begin
        discard_crossings++;
      end else if (edge_number == 3) begin
        own_discard = swept_discard;
        own_good = swept_good;
        own_frame = frame + 1;
      end else if (edge_number == 4) begin
        next_discard = swept_discard;
        next_frame = frame + 1;
      end
    end
    $display("cfgsweep: %0d steps had their tlast in the event's own cycle at the ports, %0d met a crossing",
             tlast_in_event_cycle, crossing_steps);
    if (tlast_in_event_cycle == 0 && crossing_steps < trials)
      board.fail("no sweep step put its tlast in the event's own cycle at the ports");

    // The discard in the event's own cycle counts in that event's packet, and the good packet behind it in the
    // next one, which must not carry the flag. A discard in the next cycle counts in the next packet.
    wait_frames(2);
    if (own_frame >= 0) begin
      check_discard_reported("swept into the event's own cycle", own_discard, own_frame);
      check_no_discard("good packet right after the discarded one", own_good);
    end
    if (next_frame >= 0)
      check_discard_reported("swept into the cycle after the event's own", next_discard, next_frame + 1);
    if ((own_frame < 0 || next_frame < 0) && discard_crossings < trials)
      board.fail("no swept discard landed clear of the crossing in the event's own cycle and in the next");
    for (int kind = 1; kind < 5; kind++) begin
      $display("cfgsweep: the model saw %0d discards of a %s", board.discards_seen[kind],
               discard_name(discard_e'(kind)));
      if (board.discards_seen[kind] == 0)
        board.fail($sformatf("the run sent no %s", discard_name(discard_e'(kind))));
    end
    ordered = 1;
    first_late = -1;
    foreach (outcomes[i]) begin
      if (outcomes[i] == 2 && first_late < 0)
        first_late = i;
      if (first_late >= 0 && outcomes[i] != 2)
        ordered = 0;
    end
    if (!ordered)
      board.fail("a later tlast applied before an earlier one");
    if (first_late <= 0)
      board.fail("the sweep did not start before the vsync event");
    if (outcomes[$] != 2)
      board.fail("the sweep did not reach past the vsync event");
    $display("cfgsweep: the packet moves to the next vsync from sweep step %0d", first_late);
  endtask

  // Find the clk_fab edge after the event's clk_pix edge at which a swept discard ended. edge_number is -1 when the
  // event was not placed.
  task automatic place_swept_discard(int step, int frame, realtime ended, output int edge_number,
                                     output port_event_t item);
    realtime limit;
    limit = $realtime + 200.0;
    edge_number = -1;
    while (!board.event_placed(frame, item) && $realtime < limit)
      @(posedge clk_fab);
    if (!board.event_placed(frame, item)) begin
      board.fail($sformatf("the vsync event of swept discard %0d was not placed at the ports", step));
      return;
    end
    if (ended < 0.0) begin
      board.fail($sformatf("swept discard %0d never ended", step));
      return;
    end
    edge_number = 6;
    for (int e = 5; e >= 0; e--)
      if (ended <= item.fab_edge[e])
        edge_number = e;
    $display("%t cfgsweep: discard %0d ends at clk_fab edge %0d after the event, so it counts in status frame %0s",
             $realtime, step, edge_number,
             ended <= item.first ? $sformatf("%0d", frame) : ended > item.last ? $sformatf("%0d", frame + 1)
             : $sformatf("%0d or %0d", frame, frame + 1));
  endtask

  // Each kind of discard alone in a frame
  task automatic discard_kinds();
    discard_e kinds [4] = '{DISCARD_HEADER_LAST, DISCARD_COUNT_ZERO, DISCARD_EARLY_LAST, DISCARD_MISSING_LAST};
    realtime ended [4];
    int frames [4];
    foreach (kinds[i]) begin
      $display("%t cfgsweep: a %s alone in a frame", $realtime, discard_name(kinds[i]));
      wait_safe(40 * fab_period);
      frames[i] = board.vsync_count + 1;
      send_discarded(kinds[i], ended[i]);
      wait_frames(1);
    end
    wait_frames(1);
    foreach (kinds[i])
      check_discard_reported(discard_name(kinds[i]), ended[i], frames[i]);
  endtask

  // Packets that write only indexes above 0x1b are whole.
  task automatic high_indexes();
    logic [63:0] values [$];
    realtime ended;
    $display("%t cfgsweep: packets that write only indexes above 0x1b", $realtime);
    values = {64'd7, 64'd8};
    wait_safe(40 * fab_period);
    send_packet(REG_LINE_LEAD + 1, values, 0);
    values.push_back(64'd9);
    send_packet('hfe, values, 0);
    ended = last_tlast;
    wait_frames(2);
    check_no_discard("packets above 0x1b", ended);
  endtask

  // A packet with count 0 whose beats span two vsync events counts once, at its tlast.
  task automatic discard_across_events();
    logic [63:0] beats [$];
    bit lasts [$];
    realtime started;
    realtime middle;
    realtime ended;
    int frame;
    $display("%t cfgsweep: a packet with count 0 discarded across two vsync events", $realtime);
    wait_safe(40 * fab_period);
    beats = {header(REG_BG_COLOR, 0), 64'd11};
    lasts = {1'b0, 1'b0};
    stream_beats(beats, lasts);
    started = $realtime;
    wait_frames(1);
    wait_safe(40 * fab_period);
    beats = {64'd12};
    lasts = {1'b0};
    stream_beats(beats, lasts);
    middle = $realtime;
    wait_frames(1);
    wait_safe(40 * fab_period);
    frame = board.vsync_count + 1;
    lasts = {1'b1};
    stream_beats(beats, lasts);
    ended = board.last_discard;
    wait_frames(2);
    check_no_discard("header of the packet across two events", started);
    check_no_discard("middle of the packet across two events", middle);
    if (ended < middle)
      board.fail("the model did not end the packet across two events at its tlast");
    else
      check_discard_reported("count 0 across two vsync events", ended, frame);
  endtask

  // Hold the status stream so that a packet is skipped while a discard waits for it.
  task automatic discard_over_skip();
    discard_report_t report;
    realtime ended;
    int frame;
    $display("%t cfgsweep: a discard pending while a status packet is skipped", $realtime);
    board.skips_allowed = 1;
    @(vsync_done);
    status_hold = 1;
    @(vsync_done);
    wait_safe(40 * fab_period);
    frame = board.vsync_count + 1;
    send_discarded(DISCARD_MISSING_LAST, ended);
    @(vsync_done);
    status_hold = 0;
    wait_frames(3);
    board.skips_allowed = 0;
    if (!board.discard_report_of(ended, report) || report.frame <= frame)
      board.fail($sformatf("status frame %0d, which the discard before it should have met, was not skipped", frame));
    else
      $display("%t cfgsweep: status frame %0d skipped with the discard pending", $realtime, frame);
    check_discard_reported("pending over a skipped packet", ended);
  endtask

  task automatic test_axi();
    small_scene(64, 136, 10, 14, 48);
    bring_up(1.0, 1.25, 2.0, 1.0, 12);
    memory.arready_percent = 30;
    memory.rvalid_percent = 60;
    memory.latency_min = 2;
    memory.latency_max = 90;
    memory.loose_response = 1;
    status_backpressure = 1;
    first_frames();
    fork
      feed(0, scene[REG_DTIME0] + 100, 64'd100, 6, 2);
      feed(1, scene[REG_DTIME1] + 7777, 64'd7777, 6, 2);
    join_none
    $display("%t axi: graphics bursts returned first", $realtime);
    memory.first_id = PLANE_GFX;
    wait_frames(3);
    $display("%t axi: main bursts returned first", $realtime);
    memory.first_id = PLANE_MAIN;
    wait_frames(3);
    $display("%t axi: random order, ready 10%%", $realtime);
    memory.first_id = -1;
    memory.arready_percent = 10;
    wait_frames(3);

    $display("%t axi: every 7th main, 5th inset and 3rd graphics beat SLVERR or DECERR", $realtime);
    memory.loose_response = 0;
    memory.arready_percent = 30;
    memory.error_period = '{7, 5, 3};
    wait_frames(3);

    $display("%t axi: SLVERR and DECERR beats at the vsync event", $realtime);
    place_event_beats();

    $display("%t axi: one packet skipped", $realtime);
    skip_packets(1);
    $display("%t axi: every beat SLVERR or DECERR while five packets are skipped", $realtime);
    memory.all_errors = 1;
    skip_packets(5);
    memory.all_errors = 0;
    wait_frames(2);

    $display("axi: %0d bursts, %0d beats, %0d of them SLVERR or DECERR", memory.bursts_accepted,
             memory.beats_returned, board.error_beats_seen);
    for (int p = 0; p < 3; p++)
      if (board.error_packets_counting[p] == 0)
        board.fail($sformatf("no status packet counted %s error beats", board.plane_name(p)));
    if (board.saturated_packets == 0)
      board.fail("no error count reached 255");
  endtask

  // Hold the frame's final main beat and let it in, as an error, at clk_fab edge edge_number after the clk_pix
  // edge of the vsync event, where the third edge ends the event's own cycle. The last line then ends in the
  // fill colour, and its tail issues after the event, so it counts in the next frame's pixels.
  task automatic place_tail_beat(int edge_number, output bit certain);
    int frame;
    realtime limit;
    port_event_t item;
    certain = 0;
    @(vsync_done);
    board.underflow_allowed = 1;
    @(vsync_done);
    board.underflow_allowed = 0;
    frame = board.vsync_count + 1;
    memory.hold_address = board.current.fetch_address(PLANE_MAIN, board.current.fetch_beats(PLANE_MAIN) - 1);
    memory.hold_plane = PLANE_MAIN;
    memory.place_edge = edge_number;
    memory.edges_after_anchor = 0;
    memory.placed_at = -1.0;
    memory.placing = 1;
    anchor_wanted = 1;
    board.late_tail_next = 1;

    // wait for the beat, then for pix_vsync of its event
    limit = $realtime + 2 * frame_pairs() * pix_period;
    while (memory.placed_at < 0.0 && $realtime < limit)
      @(posedge clk_fab);
    memory.hold_plane = -1;
    memory.placing = 0;
    wait_frames(1);
    if (memory.placed_at < 0.0) begin
      board.fail($sformatf("the held main beat of frame %0d never went out", frame));
      return;
    end
    if (!board.event_placed(frame, item)) begin
      board.fail($sformatf("the vsync event that ends frame %0d was not seen at the ports", frame));
      return;
    end
    if (memory.placed_at != item.fab_edge[edge_number]) begin
      board.fail($sformatf("the held beat of frame %0d went in at %t, not at clk_fab edge %0d (%t) after %t",
                           frame, memory.placed_at, edge_number, item.fab_edge[edge_number], item.toggle));
      return;
    end
    certain = memory.placed_at <= item.first || memory.placed_at > item.last;
    $display("%t axi: the held beat at clk_fab edge %0d after the event of frame %0d counts in %0s", $realtime,
             edge_number, frame, !certain ? "either packet, the crossing being close"
             : memory.placed_at <= item.first ? "that frame's packet" : "the next packet");
  endtask

  // Place held beats at clk_fab edges 2 to 5 after the event's clk_pix edge, which are the cycle before the
  // event's own, that cycle, the next and the one after. The event's cycle and the next are tried again until
  // each has landed clear of the crossing.
  task automatic place_event_beats();
    bit own_done;
    bit next_done;
    bit certain;
    int edge_number;
    own_done = 0;
    next_done = 0;
    for (int k = 0; k < 8 && !(k >= 4 && own_done && next_done); k++) begin
      edge_number = (k < 4) ? k + 2 : own_done ? 4 : 3;
      place_tail_beat(edge_number, certain);
      own_done |= certain && edge_number == 3;
      next_done |= certain && edge_number == 4;
    end
    if (!own_done || !next_done)
      board.fail("no error beat was placed clear of the crossing in the event's cycle and in the next");
  endtask

  // Hold status tready low across count vsync events, so that count packets are skipped and their error beats
  // go to the next packet sent.
  task automatic skip_packets(int count);
    board.skips_allowed = 1;
    @(vsync_done);
    status_hold = 1;
    repeat (count) @(vsync_done);

    // let go once the last skipped event has passed at the ports
    #((16 - event_offset) * pix_period);
    status_hold = 0;
    wait_frames(2);
    board.skips_allowed = 0;
  endtask

  task automatic test_stall();
    realtime line_time;
    int fills_before;
    small_scene(1024, 2200, 3, 6, 64);
    scene[REG_MAIN_CROP] = crop_word(0, 0);
    scene[REG_MAIN_STRIDE] = 64'd8192;
    scene[REG_GFX_CROP] = crop_word(0, 0);
    scene[REG_GFX_WIN] = window_word(0, 0, 2048, 3);
    scene[REG_GFX_STRIDE] = 64'd8192;
    scene[REG_INSET_WIN] = window_word(600, 1, 200, 2);
    scene[REG_INSET_STYLE] = style_word(200, 0, 1, 65535);
    bring_up(1.0, 1.25, 3.367, 1.0, 12);
    first_frames();
    board.underflow_allowed = 1;
    wait_frames(1);

    $display("%t stall: 5 us without AXI traffic from the request of line 1", $realtime);
    line_time = tracked.h_total * pix_period;
    wait (track == TRACK_LOCKED && v == 0 && h == tracked.h_total - tracked.line_lead);
    fills_before = fill_lines;
    memory.stall_until = $realtime + 5000.0;
    wait_frames(2);
    if (fill_lines == fills_before)
      board.fail("the 5 us stall never showed the fill colour");
    if (realigned_lines == 0)
      board.fail("no line after the stall came back whole");

    $display("%t stall: %0.0f ns without AXI traffic from the request of line 0", $realtime, 1.6 * line_time);
    wait (track == TRACK_LOCKED && v == tracked.v_total - 1 && h == tracked.h_total - tracked.line_lead);
    fills_before = fill_lines;
    memory.stall_until = $realtime + 1.6 * line_time;
    wait_frames(1);
    board.underflow_allowed = 0;
    wait_frames(2);
    if (fill_lines < fills_before + 2)
      board.fail("the long stall did not fill the rest of the frame");
  endtask

  // Count the coming frame's graphics Cb and Cr below -512, in the eight codes from -512 up, in the eight codes up
  // to 511, and above 511.
  int chroma_limits [2][4];

  function automatic void count_chroma_limits();
    window_t w;
    logic [31:0] argb;
    int value;
    w = board.current.window[PLANE_GFX];
    for (int y = 0; y < w.win_h; y++)
      for (int x = 0; x < w.win_w; x++) begin
        argb = graphics_at(board.current.base[PLANE_GFX], board.current.generation[PLANE_GFX], w.stride, w.crop_y + y,
                           w.crop_x + x);
        for (int c = 0; c < 2; c++) begin
          value = convert_row(argb, board.current.regs[REG_CSC_CB + c]);
          if (value < -512)
            chroma_limits[c][0]++;
          else if (value < -504)
            chroma_limits[c][1]++;
          else if (value > 511)
            chroma_limits[c][3]++;
          else if (value > 503)
            chroma_limits[c][2]++;
        end
      end
  endfunction

  task automatic test_chroma();
    int windows [6][4] = '{'{2, 0, 64, 6}, '{10, 4, 62, 4}, '{12, 2, 34, 8}, '{22, 6, 50, 2}, '{0, 0, 48, 6}, '{6, 8, 22, 4}};
    string names [2] = '{"Cb", "Cr"};
    int packets;
    int events;
    small_scene(64, 100, 8, 11, 32);
    scene[REG_CSC_Y] = csc_word(600, 1200, 400, 200);
    bring_up(1.0, 1.25, 8.0, 1.0, 12);
    first_frames();
    for (int i = 0; i < 6; i++) begin
      logic [63:0] values [$];
      int side;
      values = {crop_word(windows[i][0], 1), window_word(windows[i][1], 0, windows[i][2], 8),
                scene[REG_MAIN_STRIDE], 64'd0,
                crop_word(windows[i][0] + 6, 2), window_word(2 * windows[i][1] + 20, 1, windows[i][2], 6)};
      $display("%t chroma: crop %0d, window %0d wide at %0d, last source pixel %0d", $realtime, windows[i][0],
               windows[i][2], windows[i][1], windows[i][0] + windows[i][2] - 1);
      write_registers(REG_MAIN_CROP, values);
      write_register(REG_GFX_CROP, crop_word(windows[i][0] + 1 + i, 1));

      // An alpha offset of 514 puts opaque graphics at 512, and the small coefficients spread it over a few
      // dozen codes across the clamp. Cb and Cr take opposite limits, which swap at each step.
      side = (i % 2 == 0) ? 1 : -1;
      write_registers(REG_CSC_CB, {csc_word(30, -40, 20, 514 * side), csc_word(-20, 40, -30, -514 * side)});
      wait_frames(2);
      count_chroma_limits();
    end
    for (int c = 0; c < 2; c++) begin
      $display("chroma: graphics %s clamped low in %0d pixels, near -512 in %0d, near 511 in %0d, clamped high in %0d",
               names[c], chroma_limits[c][0], chroma_limits[c][1], chroma_limits[c][2], chroma_limits[c][3]);
      if (chroma_limits[c][0] == 0 || chroma_limits[c][1] == 0 || chroma_limits[c][2] == 0
          || chroma_limits[c][3] == 0)
        board.fail($sformatf("graphics %s missed a side of its clamp", names[c]));
    end

    // Hold rst_core_n from 1 us before a vsync event until after the next one. The frame is longer than the
    // status unit's wait for core figures, so every frame must still get its own packet.
    $display("%t chroma: rst_core_n held for 11 us across two vsync events", $realtime);
    #200;
    while ($realtime < next_visible_event - 1000.0)
      @(posedge clk_core);
    packets = board.status_packets;
    events = display_events;
    reset_core(int'($ceil(11000.0 / core_period)));
    wait_frames(3);
    if (board.status_packets - packets < display_events - events - 1)
      board.fail($sformatf("%0d status packets for %0d vsync events around a long core reset",
                           board.status_packets - packets, display_events - events));
  endtask

  task automatic test_decreset();
    string phases [6] = '{"push requested", "push acknowledged", "push withdrawn",
                          "release requested", "release acknowledged", "release withdrawn"};
    logic [39:0] base;
    bit taken;
    small_scene(64, 136, 10, 14, 48);
    bring_up(1.0, 1.25, 2.0, 1.0, 12);
    first_frames();
    for (int phase = 0; phase < 6; phase++) begin
      $display("%t decreset: rst_fab_n with the %s", $realtime, phases[phase]);
      if (phase < 3) begin
        decoder0.free_buffer(base);
        wait_safe(300.0);
        fork
          decoder0.push(base, 64'd0, 0, taken);
          begin
            case (phase)
              0: begin
                wait (dec0_push_req === 1'b1);
                #0.3;
              end
              1: wait (dec0_push_ack === 1'b1);
              default: wait (dec0_push_req === 1'b0 && dec0_push_ack === 1'b1);
            endcase
            reset_fabric(64);
          end
        join
      end else begin
        decoder0.release_delay_min = 400.0;
        decoder0.release_delay_max = 400.0;
        decoder0.release_drop_min = 400.0;
        decoder0.release_drop_max = 400.0;
        push_frame(0, board.decoder[0].display_time + 64'd1);
        wait (dec0_rel_req === 1'b1);
        case (phase)
          3: #100;
          4: wait (dec0_rel_ack === 1'b1);
          default: wait (dec0_rel_req === 1'b0);
        endcase
        reset_fabric(64);
        decoder0.release_delay_min = 1.0;
        decoder0.release_delay_max = 12.0;
        decoder0.release_drop_min = 1.0;
        decoder0.release_drop_max = 12.0;
      end
      $display("%t decreset: pushes after the reset", $realtime);
      repeat (100) @(posedge clk_fab);
      recover_fabric(0, 0);
      wait_frames(1);
    end
    $display("decreset: decoder 0 had %0d pushes, %0d cut by a reset", decoder0.pushes, decoder0.pushes_cut);
  endtask

  task automatic test_resets();
    logic [39:0] base;
    bit taken;
    realtime discarded;
    discard_report_t report;
    small_scene(64, 136, 10, 14, 48);
    bring_up(1.0, 1.25, 2.0, 1.0, 12);
    first_frames();
    fork
      feed(0, scene[REG_DTIME0] + 100, 64'd100, 12, 2);
    join_none

    memory.error_period = '{5, 4, 3};

    $display("%t resets: rst_core_n alone, a held SLVERR or DECERR beat in the first clk_fab cycle after it",
             $realtime);
    wait_safe(200.0);
    $display("%t resets: a discarded packet just before rst_core_n, which the reset must keep", $realtime);
    send_discarded(DISCARD_MISSING_LAST, discarded);
    reset_holding_beats(0, 80);
    wait_frames(5);
    check_counted("rst_core_n", memory.placed_at);
    check_discard_reported("before rst_core_n", discarded);

    $display("%t resets: rst_fab_n alone, a SLVERR or DECERR beat as it takes effect, then every fabric port in the first cycle",
             $realtime);
    wait_safe(400.0);
    decoder1.free_buffer(base);
    $display("%t resets: a discarded packet just before rst_fab_n, which the reset must clear", $realtime);
    send_discarded(DISCARD_COUNT_ZERO, discarded);
    repeat (4) @(posedge clk_fab);
    memory.reset_edge_error = 1;
    reset_fabric(80);
    if (board.discard_report_of(discarded, report))
      board.fail($sformatf("the discard before rst_fab_n was reported in status frame %0d, so none was pending",
                           report.frame));
    if (memory.reset_edge_accepted < 0.0)
      board.fail("the error beat held over the second clk_fab edge of rst_fab_n was not accepted");
    else
      $display("%t resets: %s error beat accepted at %t, the second clk_fab edge of rst_fab_n", $realtime,
               board.plane_name(memory.reset_edge_plane), memory.reset_edge_accepted);
    memory.error_next = 1;
    fork
      program_startup_scene();
      decoder1.push(base, 64'hffff_ffff_ffff_fff0, 1, taken);
    join
    recover_fabric(1, 0);
    wait_frames(4);
    if (memory.first_after_reset < 0.0 || !memory.first_after_reset_error)
      board.fail("the first beat after rst_fab_n was not an error beat");
    check_counted("rst_fab_n", memory.first_after_reset);

    // The beat taken as the reset asserted must count nowhere, so the first packet after it must be checked.
    if (!board.first_packet_checked)
      board.fail("the error counts of the first status packet after rst_fab_n were not checked");
    else
      $display("%t resets: the first status packet after rst_fab_n counts no beat taken in the reset", $realtime);
    check_no_discard("rst_fab_n with a discard pending", discarded);

    $display("%t resets: rst_pix_n alone, a held SLVERR or DECERR beat in the first clk_fab cycle after it",
             $realtime);
    wait_safe(200.0);
    $display("%t resets: a discarded packet just before rst_pix_n, which the reset must keep", $realtime);
    send_discarded(DISCARD_HEADER_LAST, discarded);
    timing_may_move = 1;
    reset_holding_beats(2, 40);
    wait_locked();
    timing_may_move = 0;
    wait_frames(4);
    check_counted("rst_pix_n", memory.placed_at);
    check_discard_reported("before rst_pix_n", discarded);
  endtask

  // Reset the core or display domain with every beat held from just before it, and let the oldest held beat in, as
  // an error, at the first clk_fab edge after the reset input rises. The restart drops that beat and the rest,
  // which still count.
  task automatic reset_holding_beats(int clock, int cycles);
    string name;
    realtime limit;
    realtime released;
    name = (clock == 0) ? "rst_core_n" : "rst_pix_n";
    board.domain_reset(name, near_event());
    memory.hold_all = 1;
    limit = $realtime + 300.0;
    while (memory.beats.size() < 2 && $realtime < limit)
      @(posedge clk_fab);
    if (memory.beats.size() == 0)
      board.fail($sformatf("no beat was owed to hold over %s", name));

    if (clock == 0) begin
      @(posedge clk_core);
      rst_core_n <= 0;
      repeat (cycles) @(posedge clk_core);
    end else begin
      @(posedge clk_pix);
      rst_pix_n <= 0;
      repeat (cycles) @(posedge clk_pix);
    end

    // release the reset just after the edge that presents the beat
    @(negedge clk_fab);
    memory.placed_at = -1.0;
    memory.send_held = 1;
    @(posedge clk_fab);
    #0.01;
    released = $realtime;
    if (clock == 0)
      rst_core_n = 1;
    else
      rst_pix_n = 1;
    repeat (2) @(posedge clk_fab);
    memory.hold_all = 0;
    if (memory.placed_at < released || memory.placed_at > released + fab_period)
      board.fail($sformatf("the held beat went in at %t, not at the first clk_fab edge after %s rose at %t",
                           memory.placed_at, name, released));
  endtask

  // The error beat placed at a reset lies in a packet whose counts were checked.
  function automatic void check_counted(string name, realtime accepted);
    if (accepted < 0.0 || board.counted_through < accepted)
      board.fail($sformatf("no packet checked so far covers the error beat after %s at %t", name, accepted));
    else
      $display("%t resets: the beat placed after %s at %t is counted", $realtime, name, accepted);
  endfunction

  task automatic test_minreset();
    small_scene(64, 136, 8, 12, 48);
    $display("%t minreset: all three resets at their minimum lengths from a random start", $realtime);
    bring_up(1.0, 1.25, 2.0, 1.0, 12, 1);
    first_frames();

    $display("%t minreset: rst_core_n alone at its minimum length", $realtime);
    wait_safe(200.0);
    reset_core(64);
    wait_frames(4);

    $display("%t minreset: rst_fab_n alone at its minimum length", $realtime);
    wait_safe(400.0);
    reset_fabric(64);
    repeat (100) @(posedge clk_fab);
    recover_fabric(0, 0);

    $display("%t minreset: all three together", $realtime);
    wait_safe(400.0);
    timing_may_move = 1;
    pix_period = 1.0;
    fork
      reset_core(64);
      reset_pix(32);
      reset_fabric(64);
    join
    repeat (100) @(posedge clk_fab);
    recover_fabric(0, 1);

    for (int k = 0; k < 6; k++) begin
      $display("%t minreset: rst_core_n %0d cycles after the vsync event", $realtime, k);
      wait_event_edge(k, 0);
      reset_core(64);
      wait_frames(3);
    end
    for (int k = 0; k < 4; k++) begin
      $display("%t minreset: rst_fab_n %0d cycles after the vsync event", $realtime, k);
      wait_event_edge(k, 1);
      reset_fabric(64);
      repeat (100) @(posedge clk_fab);
      recover_fabric(0, 0);
    end

    $display("%t minreset: rst_pix_n alone at its minimum length", $realtime);
    wait_safe(200.0);
    timing_may_move = 1;
    reset_pix(32);
    wait_locked();
    timing_may_move = 0;
    wait_frames(3);
    for (int k = 0; k < 4; k++) begin
      $display("%t minreset: rst_pix_n %0d cycles after the vsync event", $realtime, k);
      wait_event_edge(k, 2);
      timing_may_move = 1;
      reset_pix(32);
      wait_locked();
      timing_may_move = 0;
      wait_frames(2);
    end
  endtask

  // The fabric keeps the figures of the frame that ended if it takes them before it sees the core in reset. The
  // sweep counts clk_core cycles from the clk_pix edge before the event's, and a reset from cycle 3 or 4 on keeps
  // them at either grade, so cycles 0 to 20 cross that moment and pass the packet's load some 25 ns on.
  localparam int CORESWEEP_FIRST = 0;
  localparam int CORESWEEP_LAST = 20;

  task automatic test_coresweep();
    int kept;
    int lost;
    small_scene(64, 100, 8, 11, 32);
    bring_up(1.0, 1.25, 2.0, 1.0, 12);
    first_frames();

    // Step rst_core_n one clk_core cycle at a time, each step twice. Each reset returns the figures' toggle to 0
    // and the steps are a fixed count of events apart, so every step meets the same toggle value.
    for (int k = CORESWEEP_FIRST; k <= CORESWEEP_LAST; k++)
      repeat (2) begin
        kept = board.cut_figures_kept;
        lost = board.cut_figures_lost;
        wait_event_edge(k, 0);
        reset_core(64);
        wait_frames(2);
        $display("%t coresweep: rst_core_n %0d cycles after the vsync event, figures of the frame that ended %0s",
                 $realtime, k, board.cut_figures_kept > kept ? "kept" : board.cut_figures_lost > lost ? "lost"
                 : "not checked");
      end

    // Check that the sweep crossed the moment the figures are taken
    $display("coresweep: figures kept after %0d resets and lost after %0d", board.cut_figures_kept,
             board.cut_figures_lost);
    if (board.cut_figures_kept == 0 || board.cut_figures_lost == 0)
      board.fail("the sweep never crossed the moment the fabric takes the core figures");
  endtask

  // Wait for the visible vsync event, then count cycles of one clock (0 core, 1 fabric, 2 pixel).
  task automatic wait_event_edge(int cycles, int clock);
    wait_locked();
    @(vsync_done);
    while ($realtime < next_visible_event - pix_period)
      @(posedge clk_pix);
    repeat (cycles) begin
      case (clock)
        0: @(posedge clk_core);
        1: @(posedge clk_fab);
        default: @(posedge clk_pix);
      endcase
    end
  endtask

  // After rst_fab_n the display runs the reset timing, whose next vsync event is thousands of lines away. Restart
  // the display with rst_pix_n so that it reaches that event within eight lines, then program the scene again.
  task automatic recover_fabric(bit scene_sent, bit display_restarted);
    timing_may_move = 1;
    if (!scene_sent)
      program_startup_scene();
    if (!display_restarted) begin
      pix_period = 1.0;
      reset_pix(32);
    end
    start_display();
    first_frames();
  endtask

  // Fault phases
  // Each phase starts from a locked display in any scene, as the last part of another test or alone, and
  // programs what it needs itself.

  // Send the scene's plane, colour, window, style, conversion and timing registers, and take the display again.
  task automatic phase_scene();
    logic [63:0] values [$];
    for (int i = REG_MAIN_CROP; i < REGISTER_COUNT; i++)
      values.push_back(scene[i]);
    write_registers(REG_MAIN_CROP, values);
    values.delete();
    for (int i = REG_PLANE_EN; i <= REG_FILL_COLOR; i++)
      values.push_back(scene[i]);
    write_registers(REG_PLANE_EN, values);
    wait_frames(2);
    wait_locked();
    wait_frames(1);
  endtask

  // modechange: timing changes that leave a frame without active lines or make it taller
  logic [39:0] mode_bases [6];
  int mode_base_next = 0;

  function automatic logic [63:0] next_mode_base();
    mode_base_next = (mode_base_next + 1) % 6;
    return 64'(mode_bases[mode_base_next]);
  endfunction

  // Apply a vertical timing and a graphics window with a new base at one event, send the next base between
  // that event and the next one at the ports, then give every following frame a base of its own. The event of
  // the change and the base sent after it are kept in changed_at and base_after_change.
  int changed_at;
  logic [39:0] base_after_change;

  task automatic change_mode(string phase, logic [63:0] vertical, logic [63:0] window, int frames);
    logic [63:0] values [$];
    int changed;
    $display("%t %s: V_TIMING %0d/%0d/%0d/%0d and a %0dx%0d window from %0d/%0d/%0d/%0d", $realtime, phase,
             field(vertical, 0, 12), field(vertical, 16, 12), field(vertical, 32, 12), field(vertical, 48, 12),
             field(window, 32, 13), field(window, 48, 13), field(scene[REG_V_TIMING], 0, 12),
             field(scene[REG_V_TIMING], 16, 12), field(scene[REG_V_TIMING], 32, 12),
             field(scene[REG_V_TIMING], 48, 12));
    scene[REG_GFX_WIN] = window;
    scene[REG_GFX_BASE] = next_mode_base();
    scene[REG_V_TIMING] = vertical;
    for (int i = REG_GFX_WIN; i <= REG_V_TIMING; i++)
      values.push_back(scene[i]);
    write_registers(REG_GFX_WIN, values);
    @(vsync_done);
    changed = board.vsync_count;
    changed_at = changed;

    // The frame of the change may show the fill colour and restart.
    board.restart_allowed_until = changed + 3;

    // next base, 12 pair clocks after the event at the ports
    #((12 - event_offset) * pix_period);
    scene[REG_GFX_BASE] = next_mode_base();
    base_after_change = scene[REG_GFX_BASE][39:0];
    values.delete();
    values.push_back(scene[REG_GFX_BASE]);
    send_packet(REG_GFX_BASE, values, 0);
    wait_locked();
    $display("%t %s: display taken again %0d events after the change", $realtime, phase,
             board.vsync_count - changed);
    for (int k = 0; k < frames; k++) begin
      write_register(REG_GFX_BASE, next_mode_base());
      wait_frames(1);
    end
    wait_frames(1);
  endtask

  task automatic phase_modechange();
    int errors_before;
    errors_before = board.errors;
    $display("%t modechange: phase start, graphics alone at 40x16 pair clocks", $realtime);
    scene[REG_PLANE_EN] = 64'h4;
    scene[REG_MAIN_WIN] = window_word(0, 0, 40, 8);
    scene[REG_INSET_WIN] = window_word(10, 1, 20, 4);
    scene[REG_GFX_CROP] = crop_word(0, 0);
    scene[REG_GFX_WIN] = window_word(0, 0, 40, 8);
    scene[REG_GFX_STRIDE] = 64'd256;
    scene[REG_H_TIMING] = timing_word(40, 20, 24, 4);
    scene[REG_V_TIMING] = timing_word(16, 8, 10, 2);
    scene[REG_LINE_LEAD] = 64'd16;
    for (int k = 0; k < 6; k++)
      mode_bases[k] = add_graphics_buffer(16 + k);
    scene[REG_GFX_BASE] = 64'(mode_bases[0]);
    phase_scene();
    wait_frames(2);

    // a frame without active lines
    change_mode("modechange", timing_word(16, 8, 12, 2), window_word(0, 0, 40, 8), 6);
    change_mode("modechange", timing_word(16, 8, 10, 2), window_word(0, 0, 40, 8), 2);

    // a taller mode, as from 720 to 1080 lines
    change_mode("modechange", timing_word(24, 16, 19, 2), window_word(0, 0, 40, 16), 6);
    $display("%t modechange: phase done, %0d errors", $realtime, board.errors - errors_before);
  endtask

  // blankframe: the frame after a frame without active lines
  // That frame fetches its whole window and issues none of it, so the graphics FIFO is full of its beats when
  // the next frame starts. The next frame must still fetch its first line during vertical blanking.
  int line_start_frames = 0;

  // Graphics alone in a window of the whole active area, with six bases for change_mode.
  task automatic blankframe_scene(logic [63:0] horizontal, logic [63:0] vertical, int width, int height,
                                  int block, int first_buffer);
    // The change of scene may itself restart the frame that follows it.
    board.restart_allowed_until = board.vsync_count + 6;
    scene[REG_PLANE_EN] = 64'h4;
    scene[REG_MAIN_WIN] = window_word(0, 0, width, height);
    scene[REG_INSET_WIN] = window_word(10, 1, 20, 4);
    scene[REG_GFX_CROP] = crop_word(0, 0);
    scene[REG_GFX_WIN] = window_word(0, 0, width, height);
    scene[REG_GFX_STRIDE] = 64'd512;
    scene[REG_H_TIMING] = horizontal;
    scene[REG_V_TIMING] = vertical;
    scene[REG_LINE_LEAD] = 64'd16;
    for (int k = 0; k < 6; k++)
      mode_bases[k] = add_graphics_buffer(first_buffer + k, block);
    mode_base_next = 0;
    scene[REG_GFX_BASE] = 64'(mode_bases[0]);
    phase_scene();
  endtask

  // The frame after the one without lines shows its own buffer whole.
  function automatic void check_after_blank(int frame, int pixels);
    status_figures_t figures;
    if (!board.status_of(frame, figures))
      board.fail($sformatf("blankframe: no status packet of frame %0d, the first after the frame without active lines",
                           frame));
    else if (figures.underflow || figures.pixels != pixels || figures.gfx_base != base_after_change)
      board.fail($sformatf("blankframe: status frame %0d after the frame without active lines has base %h, %0d pixels in %0d active cycles and underflow %0d, expected base %h, %0d pixels and no underflow",
                           frame, figures.gfx_base, figures.pixels, figures.active, figures.underflow,
                           base_after_change, pixels));
    else
      $display("%t blankframe: frame %0d after the frame without active lines issued %0d pixels in %0d active cycles",
               $realtime, frame, figures.pixels, figures.active);
  endfunction

  // Each line's first pair issues within two cycles of its request, so a frame counts at most two active cycles a
  // line above its pixels (*ECHIZEN-PIP specification*, Throughput). Frames that follow a timing change and those
  // with the underflow or restart flag are left out.
  function automatic void check_line_starts(int first, int last, int h_active, int left_out [$]);
    status_figures_t figures;
    int lines;
    bit skip;
    for (int frame = first; frame <= last; frame++) begin
      skip = 0;
      foreach (left_out[i])
        if (left_out[i] == frame)
          skip = 1;
      if (skip)
        continue;
      if (!board.status_of(frame, figures)) begin
        board.fail($sformatf("blankframe: no status packet of frame %0d", frame));
        continue;
      end
      if (figures.underflow || figures.restarted)
        continue;
      lines = figures.pixels / (2 * h_active);
      if (figures.active < longint'(figures.pixels) || figures.active > longint'(figures.pixels + 2 * lines))
        board.fail($sformatf("blankframe: status frame %0d counts %0d active cycles for %0d pixels in %0d lines, expected %0d to %0d",
                             frame, figures.active, figures.pixels, lines, figures.pixels, figures.pixels + 2 * lines));
      line_start_frames++;
    end
  endfunction

  // Go to a frame without active lines and back, with the memory's latency from latency_min to latency_max.
  task automatic blankframe_mode(logic [63:0] horizontal, logic [63:0] vertical, logic [63:0] blank_vertical,
                                 int width, int height, int block, int latency_min, int latency_max,
                                 int first_buffer);
    int first;
    int left_out [$];
    $display("%t blankframe: graphics alone at %0dx%0d pixels, memory latency %0d to %0d clk_fab cycles", $realtime,
             width, height, latency_min + 1, latency_max + 1);
    blankframe_scene(horizontal, vertical, width, height, block, first_buffer);
    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
    wait_frames(1);
    first = board.vsync_count + 1;
    wait_frames(4);
    change_mode("blankframe", blank_vertical, window_word(0, 0, width, height), 3);
    left_out.push_back(changed_at + 1);
    check_after_blank(changed_at + 2, width * height);
    change_mode("blankframe", vertical, window_word(0, 0, width, height), 2);
    left_out.push_back(changed_at + 1);
    check_line_starts(first, board.vsync_count - 1, width / 2, left_out);
  endtask

  task automatic phase_blankframe();
    int errors_before;
    int latency_min;
    int latency_max;
    errors_before = board.errors;
    latency_min = memory.latency_min;
    latency_max = memory.latency_max;
    $display("%t blankframe: phase start", $realtime);

    // The memory model presents a beat latency cycles after the AR handshake, and the block takes it one cycle
    // later, so 63 gives a first beat 64 cycles after its AR.
    blankframe_mode(timing_word(100, 64, 70, 8), timing_word(16, 8, 10, 2), timing_word(16, 8, 12, 2), 128, 8,
                    -1, 63, 63, 26);

    // Bases at the last beat of a 256-byte block split each line's bursts as 1, 8 and 1 beats.
    blankframe_mode(timing_word(60, 37, 44, 4), timing_word(18, 12, 13, 1), timing_word(18, 12, 15, 1), 74, 12,
                    7, 1, 11, 32);

    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
    $display("%t blankframe: phase done, %0d frames checked for line starts, %0d errors", $realtime,
             line_start_frames, board.errors - errors_before);
  endtask

  // pushedge: pushes acknowledged around the vsync event, with and without a flush
  // Each push is the only entry of table 0, with push_req placed offset ns from the event's clk_pix edge.
  task automatic push_at_event(realtime offset, bit flush, ref int edge_count [7]);
    logic [39:0] base;
    logic [63:0] stamp;
    logic [63:0] values [$];
    bit taken;
    bit released;
    int frame;
    int edge_number;
    port_event_t item;

    // wait for an empty table, for two frames at most
    for (int k = 0; k < 2 && (board.table_count(0) > 0 || board.expected[0].size() > 0); k++)
      wait_frames(1);

    decoder0.turn.get(1);
    decoder0.free_buffer(base);
    if (flush) begin
      stamp = board.decoder[0].display_time + 64'd1000;
      scene[REG_DTIME0] = stamp;
      values.push_back(64'd1);
      values.push_back(stamp);
      write_registers(REG_COMMAND, values);
    end else begin
      wait_safe(200.0);
      stamp = board.decoder[0].display_time + 64'(board.active[REG_FRAME_DUR0][31:0]);
    end
    frame = board.vsync_count + 1;
    decoder0.raise_at = next_visible_event + offset;
    decoder0.push(base, stamp, 0, taken);
    decoder0.turn.put(1);
    wait_frames(1);

    // report where push_ack rose and what the block did with the entry at the event
    if (!board.event_placed(frame, item)) begin
      board.fail($sformatf("the vsync event of the push at %0.2f ns was not placed at the ports", offset));
      return;
    end
    edge_number = 6;
    for (int e = 0; e <= 5; e++)
      if (decoder0.ack_time == item.fab_edge[e])
        edge_number = e;
    if (!item.crossing)
      edge_count[edge_number]++;
    released = board.release_seen.exists(region_of(base)) && board.release_seen[region_of(base)] > item.toggle;
    if (decoder0.ack_time >= item.last && released)
      board.fail($sformatf("%0s %0d, in or after the event's cycle, yet the block released the entry at the event",
                           "pushedge: push_ack at clk_fab edge", edge_number));
    if (decoder0.ack_time < item.first && flush && !released)
      board.fail($sformatf("pushedge: push_ack at clk_fab edge %0d, before the event's cycle, yet the flush kept it",
                           edge_number));
    $display("%t pushedge: push_req at %0.2f ns, push_ack at clk_fab edge %0s%0s, %0s; the block %0s", $realtime,
             offset, edge_number > 5 ? "6 or later" : $sformatf("%0d", edge_number),
             item.crossing ? " (close crossing)" : "",
             decoder0.ack_time >= item.last ? "due from the next event"
             : decoder0.ack_time < item.first ? (flush ? "flushed" : "due at this event") : "either",
             released ? "released it at the event" : "kept it");
  endtask

  task automatic phase_pushedge();
    int errors_before;
    int edge_count [7];
    logic [39:0] base;
    bit taken;
    realtime latency;
    realtime first_offset;
    errors_before = board.errors;
    $display("%t pushedge: phase start, main alone in a 48x6 window", $realtime);
    scene[REG_PLANE_EN] = 64'h1;
    scene[REG_MAIN_WIN] = window_word(0, 0, 48, 6);
    scene[REG_FRAME_DUR0] = 64'd1;
    write_register(REG_FRAME_DUR0, 64'd1);
    write_register(REG_PLANE_EN, scene[REG_PLANE_EN]);
    write_register(REG_MAIN_WIN, scene[REG_MAIN_WIN]);
    wait_frames(2);

    // measure push_req to push_ack away from the event
    while (board.table_count(0) > 0 || board.expected[0].size() > 0)
      @(posedge clk_fab);
    decoder0.turn.get(1);
    decoder0.free_buffer(base);
    wait_safe(300.0);
    decoder0.push(base, board.decoder[0].display_time, 0, taken);
    decoder0.turn.put(1);
    latency = decoder0.ack_time - decoder0.request_time;
    first_offset = 0.25 * $floor((-latency - 1.25) / 0.25);
    $display("%t pushedge: push_ack %0.2f ns after push_req, sweep from %0.2f ns", $realtime, latency,
             first_offset);
    wait_frames(2);

    // Place the model's event after every push_ack of the sweep, so that each push can be put before or after
    // it. Fetches then start before the model's event, so they are not checked.
    wait (track == TRACK_LOCKED && h == 0 && v == 0);
    event_offset = 24;
    guard_after = 24 * pix_period + 120.0;
    board.fetch_check_enabled = 0;
    board.fetch_strict = 0;
    board.edge_pushes = 1;

    edge_count = '{default: 0};
    $display("%t pushedge: with a flush of table 0 at the event", $realtime);
    for (int k = 0; k < 30; k++)
      push_at_event(first_offset + 0.25 * k, 1, edge_count);
    $display("%t pushedge: without a flush", $realtime);
    for (int k = 0; k < 20; k++)
      push_at_event(first_offset + 2.25 + 0.25 * k, 0, edge_count);
    board.edge_pushes = 0;

    $display("pushedge: push_ack clear of a crossing at clk_fab edges 1 to 5: %0d %0d %0d %0d %0d; %0d %0s",
             edge_count[1], edge_count[2], edge_count[3], edge_count[4], edge_count[5], board.edge_close,
             "judged at a close crossing");
    if (edge_count[2] == 0 || edge_count[3] == 0 || edge_count[4] == 0 || edge_count[5] == 0)
      board.fail("the sweep did not put push_ack at each of clk_fab edges 2 to 5 after the event");
    $display("%t pushedge: phase done, %0d pushes before their event, %0d after, %0d errors", $realtime,
             board.edge_before, board.edge_after, board.errors - errors_before);
  endtask

  // oddwin: bit 0 of the inset's win_x, win_w and crop_x
  task automatic phase_oddwin();
    int errors_before;
    logic [39:0] base;
    errors_before = board.errors;
    $display("%t oddwin: phase start, inset alone", $realtime);

    // Every inset buffer is read with the new stride, so no inset fetch may run while it changes.
    write_register(REG_PLANE_EN, 64'h0);
    wait_frames(2);
    foreach (decoder1.pool[i])
      board.buffers[region_of(decoder1.pool[i])].stride = 1024;
    scene[REG_PLANE_EN] = 64'h2;
    scene[REG_INSET_CROP] = crop_word(4, 1);
    scene[REG_INSET_WIN] = window_word(10, 1, 30, 4);
    scene[REG_INSET_STRIDE] = 64'd1024;
    scene[REG_INSET_STYLE] = style_word(153, 1, 2, 20000);
    scene[REG_BORDER_COLOR] = 64'(make_pixel(900, 100, 800));
    write_register(REG_INSET_CROP, scene[REG_INSET_CROP]);
    write_register(REG_INSET_WIN, scene[REG_INSET_WIN]);
    write_register(REG_INSET_STRIDE, scene[REG_INSET_STRIDE]);
    write_register(REG_INSET_STYLE, scene[REG_INSET_STYLE]);
    write_register(REG_BORDER_COLOR, scene[REG_BORDER_COLOR]);
    write_register(REG_PLANE_EN, scene[REG_PLANE_EN]);
    push_frame(1, board.decoder[1].display_time);
    wait_frames(3);

    $display("%t oddwin: win_x 11", $realtime);
    write_register(REG_INSET_WIN, window_word(11, 1, 30, 4));
    wait_frames(2);
    $display("%t oddwin: win_w 31", $realtime);
    write_register(REG_INSET_WIN, window_word(10, 1, 31, 4));
    wait_frames(2);
    $display("%t oddwin: win_x 11, win_w 31 and crop_x 5", $realtime);
    write_register(REG_INSET_CROP, crop_word(5, 1));
    write_register(REG_INSET_WIN, window_word(11, 1, 31, 4));
    wait_frames(2);
    $display("%t oddwin: phase done, %0d errors", $realtime, board.errors - errors_before);
  endtask

  // restartcfg: settings applied while rst_core_n holds the frame restart
  // From the first active line after the event at which they apply, every line must have the new totals and
  // every active pixel in the reset the new fill colour.
  bit watch_armed = 0;
  bit watch_on = 0;
  bit watch_de_before = 0;
  bit watch_hsync_before = 0;
  int watch_h_total;
  int watch_h_active;
  logic [29:0] watch_fill;
  longint watch_edges = 0;
  longint watch_hsync_edge = -1;
  int watch_de_run = 0;
  int watch_lines = 0;
  int watch_fill_pairs = 0;
  int watch_errors = 0;
  int watch_kinds [2] = '{0, 0};

  // Report the first two faults of each kind, lines and pixels, and count the rest.
  function automatic void watch_fail(int kind, string message);
    watch_errors++;
    watch_kinds[kind]++;
    if (watch_kinds[kind] <= 2)
      board.fail(message);
  endfunction

  always @(posedge clk_pix) begin
    watch_edges++;
    if (!watch_armed || rst_pix_n !== 1'b1) begin
      watch_on = 0;
      watch_hsync_edge = -1;
      watch_de_run = 0;
    end else begin
      if (pix_de && !watch_de_before)
        watch_on = 1;
      if (watch_on) begin
        if (pix_hsync && !watch_hsync_before) begin
          if (watch_hsync_edge >= 0 && watch_edges - watch_hsync_edge != watch_h_total)
            watch_fail(0, $sformatf("restartcfg: a line of %0d pair clocks after the new totals applied, expected %0d",
                                 watch_edges - watch_hsync_edge, watch_h_total));
          watch_hsync_edge = watch_edges;
          watch_lines++;
        end
        if (pix_de)
          watch_de_run++;
        if (!pix_de && watch_de_before) begin
          if (watch_de_run != watch_h_active)
            watch_fail(0, $sformatf("restartcfg: an active line of %0d pairs, expected %0d", watch_de_run,
                                 watch_h_active));
          watch_de_run = 0;
        end
        if (pix_de && rst_core_n === 1'b0) begin
          watch_fill_pairs++;
          if (pix_data[29:0] !== watch_fill || pix_data[59:30] !== watch_fill)
            watch_fail(1, $sformatf("restartcfg: pixels %h in the reset, expected the new fill colour %h", pix_data,
                                 watch_fill));
        end
      end
    end
    watch_de_before = pix_de;
    watch_hsync_before = pix_hsync;
  end

  // Hold rst_core_n for 10 us from lead ns before a vsync event, and 500 ns into it send a fill colour, a line
  // total and a graphics window, which apply at the next event.
  task automatic restart_with_settings(realtime lead, logic [29:0] fill, int h_total, int h_active);
    logic [63:0] values [$];
    int frames;
    realtime start;
    int packets_before;
    int events_before;
    int skipped_before;
    int skipped;
    $display("%t restartcfg: rst_core_n held for 10 us from %0.0f ns before a vsync event, then %0d/%0d %0s %h",
             $realtime, lead, h_total, h_active, "pair clocks and fill", fill);
    wait_safe((lead > 0.0 ? lead : 0.0) + 100.0);
    start = next_visible_event - lead;
    while ($realtime < start)
      @(posedge clk_core);
    frames = int'($ceil(10000.0 / (frame_pairs() * pix_period))) + 2;
    packets_before = board.status_packets;
    events_before = board.vsync_count;
    skipped_before = board.packets_skipped;
    fork
      reset_core(int'($ceil(10000.0 / core_period)));
      begin
        #1;
        board.extend_restart(board.vsync_count + 1, frames);
        board.restart_window_held = 1;
        #499;
        scene[REG_FILL_COLOR] = 64'(fill);
        scene[REG_GFX_WIN] = window_word(0, 0, 2 * h_active, 8);
        scene[REG_H_TIMING] = timing_word(h_total, h_active, h_active + 2, 7);
        values.push_back(scene[REG_FILL_COLOR]);
        send_packet(REG_FILL_COLOR, values, 0);
        values.delete();
        values.push_back(scene[REG_GFX_WIN]);
        send_packet(REG_GFX_WIN, values, 0);
        values.delete();
        values.push_back(scene[REG_H_TIMING]);
        send_packet(REG_H_TIMING, values, 0);
        @(vsync_done);
        watch_h_total = h_total;
        watch_h_active = h_active;
        watch_fill = fill;
        watch_armed = 1;
        $display("%t restartcfg: the settings apply at this event", $realtime);
      end
    join
    $display("%t restartcfg: rst_core_n released", $realtime);
    wait_locked();
    wait_frames(3);
    board.restart_window_held = 0;
    watch_armed = 0;

    // The bench takes every status beat at once, so no packet may be skipped, however long the reset.
    skipped = board.packets_skipped - skipped_before;
    $display("%t restartcfg: %0d status packets over %0d vsync events from the reset on, %0d skipped", $realtime,
             board.status_packets - packets_before, board.vsync_count - events_before, skipped);
    if (skipped > 0)
      board.fail($sformatf("restartcfg: %0d status packets skipped in and after the 10 us rst_core_n, with m_axis_stat_tready high throughout",
                           skipped));
  endtask

  // restartcfg: rst_fab_n alone in an active line
  // The restart's reload brings the reset totals to the display. The frame in progress must keep its programmed
  // timing to the end of its active lines, so the reload may show only from a line at or past v_active.
  typedef enum int {RELOAD_IDLE, RELOAD_SYNC, RELOAD_OLD, RELOAD_NEW, RELOAD_DONE} reload_e;

  reload_e reload_state = RELOAD_IDLE;
  timing_t reload_old;
  timing_t reload_new;
  int reload_h;
  int reload_v;
  int reload_frames;
  int reload_line;
  int reload_pair;
  int reload_runs;
  int reload_lines;
  int reload_de_run = 0;
  longint reload_edges = 0;
  longint reload_hsync_edge;
  bit reload_vsync_seen;
  bit reload_de_before = 0;
  bit reload_hsync_before = 0;
  bit reload_vsync_before = 0;

  function automatic void reload_predict(output bit de, output bit hs, output bit vs);
    int d;
    de = reload_h < reload_old.h_active && reload_v < reload_old.v_active;
    hs = reload_h >= reload_old.h_sync_start && reload_h < reload_old.h_sync_start + reload_old.h_sync_width;
    d = (reload_v - reload_old.v_sync_start + reload_old.v_total) % reload_old.v_total;
    vs = (d == 0 && reload_h >= reload_old.h_sync_start) || (d > 0 && d < reload_old.v_sync_width)
      || (d == reload_old.v_sync_width && reload_h < reload_old.h_sync_start);
  endfunction

  always @(posedge clk_pix) begin
    bit de;
    bit hs;
    bit vs;
    reload_edges++;
    case (reload_state)
      // lock on the first active pair after a vsync pulse
      RELOAD_SYNC: begin
        if (pix_vsync && !reload_vsync_before)
          reload_vsync_seen = 1;
        if (reload_vsync_seen && pix_de && !reload_de_before) begin
          reload_h = 1;
          reload_v = 0;
          reload_state = RELOAD_OLD;
        end
      end

      // compare with the programmed timing until the display leaves it
      RELOAD_OLD: begin
        reload_predict(de, hs, vs);
        if (pix_de !== de || pix_hsync !== hs || pix_vsync !== vs) begin
          reload_line = reload_v;
          reload_pair = reload_h;
          reload_hsync_edge = -1;
          reload_lines = 0;
          reload_runs = 0;
          reload_state = RELOAD_NEW;
          if (reload_v < reload_old.v_active)
            board.fail($sformatf("restartcfg: the display left the %0dx%0d timing at pair clock %0d of active line %0d, before the frame's %0d active lines ended (pix_de %b pix_hsync %b pix_vsync %b, expected %b %b %b)",
                                 reload_old.h_total, reload_old.v_total, reload_h, reload_v, reload_old.v_active,
                                 pix_de, pix_hsync, pix_vsync, de, hs, vs));
          else
            $display("%t restartcfg: the display left the %0dx%0d timing at pair clock %0d of line %0d, in vertical blanking",
                     $realtime, reload_old.h_total, reload_old.v_total, reload_h, reload_v);
        end else begin
          reload_h++;
          if (reload_h == reload_old.h_total) begin
            reload_h = 0;
            reload_v++;
          end
          if (reload_v == reload_old.v_total) begin
            reload_v = 0;
            reload_frames++;
          end
        end
      end

      // lines of the reset totals, from the first whole one
      RELOAD_NEW: begin
        if (pix_hsync && !reload_hsync_before) begin
          if (reload_hsync_edge >= 0) begin
            reload_lines++;
            if (reload_edges - reload_hsync_edge != reload_new.h_total)
              board.fail($sformatf("restartcfg: a line of %0d pair clocks after the reload, expected the reset total %0d",
                                   reload_edges - reload_hsync_edge, reload_new.h_total));
          end
          reload_hsync_edge = reload_edges;
        end
        if (!pix_de && reload_de_before) begin
          if (reload_runs == 0 && reload_line < reload_old.v_active && reload_de_run != reload_old.h_active)
            board.fail($sformatf("restartcfg: active line %0d of the frame ran %0d pairs, expected %0d",
                                 reload_line, reload_de_run, reload_old.h_active));
          else if (reload_runs > 0 && reload_de_run != reload_new.h_active)
            board.fail($sformatf("restartcfg: an active line of %0d pairs after the reload, expected the reset %0d",
                                 reload_de_run, reload_new.h_active));
          reload_runs++;
        end
        if (reload_lines == 3)
          reload_state = RELOAD_DONE;
      end

      default: ;
    endcase
    reload_de_run = pix_de ? reload_de_run + 1 : 0;
    reload_de_before = pix_de;
    reload_hsync_before = pix_hsync;
    reload_vsync_before = pix_vsync;
  end

  // Assert rst_fab_n in active line 2 of a frame, then follow the frame to the reload of the reset totals, and
  // restart the display as the resets run does.
  task automatic restart_fabric_in_frame(int frames);
    register_file_t reset_values;
    realtime limit;
    wait_frames(frames);
    reset_values = reset_registers();
    reload_old = display_timing(scene);
    reload_new = display_timing(reset_values);
    reload_frames = 0;
    reload_vsync_seen = 0;
    reload_state = RELOAD_SYNC;
    wait (reload_state == RELOAD_OLD && reload_v == 2 && reload_h >= 20);
    $display("%t restartcfg: rst_fab_n alone from pair clock %0d of active line 2 of a %0dx%0d frame", $realtime,
             reload_h, reload_old.h_total, reload_old.v_total);
    reset_fabric(80);

    // Allow two frames for the flush and the reload, and three lines of the reset totals.
    limit = $realtime + (2 * reload_old.h_total * reload_old.v_total + 4 * reload_new.h_total) * pix_period;
    while (reload_state != RELOAD_DONE && $realtime < limit)
      @(posedge clk_pix);
    if (reload_state == RELOAD_DONE)
      $display("%t restartcfg: the reset totals began at pair clock %0d of line %0d, %0d frames on, and %0d lines of %0d pair clocks followed",
               $realtime, reload_pair, reload_line, reload_frames, reload_lines, reload_new.h_total);
    else
      board.fail($sformatf("restartcfg: no three lines of %0d pair clocks within two frames of rst_fab_n",
                           reload_new.h_total));
    reload_state = RELOAD_IDLE;

    program_startup_scene();
    recover_fabric(1, 0);
  endtask

  task automatic phase_restartcfg();
    int errors_before;
    logic [29:0] first_fill;
    errors_before = board.errors;
    $display("%t restartcfg: phase start, graphics alone at 70x14 pair clocks", $realtime);
    scene[REG_PLANE_EN] = 64'h4;
    scene[REG_MAIN_WIN] = window_word(0, 0, 80, 8);
    scene[REG_INSET_WIN] = window_word(10, 1, 20, 4);
    scene[REG_GFX_CROP] = crop_word(0, 0);
    scene[REG_GFX_WIN] = window_word(0, 0, 80, 8);
    scene[REG_GFX_STRIDE] = 64'd512;
    scene[REG_GFX_BASE] = 64'(add_graphics_buffer(24));
    scene[REG_H_TIMING] = timing_word(70, 40, 42, 7);
    scene[REG_V_TIMING] = timing_word(14, 8, 10, 1);
    scene[REG_LINE_LEAD] = 64'd24;
    if (scene[REG_FILL_COLOR][29:0] == make_pixel(1, 2, 3))
      scene[REG_FILL_COLOR] = 64'(make_pixel(3, 1, 1021));
    first_fill = scene[REG_FILL_COLOR][29:0];
    phase_scene();
    wait_frames(2);

    restart_with_settings(300.0, make_pixel(1, 2, 3), 60, 30);
    restart_with_settings(-200.0, first_fill, 70, 40);
    $display("restartcfg: %0d lines and %0d pairs in the resets watched, %0d of them wrong", watch_lines,
             watch_fill_pairs, watch_errors);
    if (watch_lines < 40 || watch_fill_pairs == 0)
      board.fail("restartcfg: too few lines or fill pairs watched after the settings applied");

    // Restart three times, the last two a frame apart, so that rst_fab_n meets either phase of the display's copy
    // handshake. Only one phase lets an early copy show.
    for (int k = 0; k < 3; k++)
      restart_fabric_in_frame(k);
    $display("%t restartcfg: phase done, %0d errors", $realtime, board.errors - errors_before);
  endtask

  // coreedge: rst_core_n around the vsync event
  // The active width alternates at every event, so the frames alternate between two pixel counts and a packet with
  // the figures of the frame before differs from one with its own.
  localparam int COREEDGE_STEPS = 16;
  localparam int COREEDGE_GAP = 3;

  bit edge_alternating = 0;
  int edge_judged_through = 0;
  int edge_own = 0;
  int edge_neither = 0;
  int edge_unjudged = 0;

  // Send the other active width between events, a third of a frame after each vsync pulse.
  task automatic alternate_widths();
    bit wide;
    wide = 0;
    while (edge_alternating) begin
      @(posedge pix_vsync);
      #(frame_pairs() * pix_period / 3.0);
      scene[REG_H_TIMING] = timing_word(72, wide ? 32 : 28, 40, 4);
      write_now(REG_H_TIMING, scene[REG_H_TIMING]);
      wide = !wide;
    end
  endtask

  // Each packet carries its own frame's pixels and active cycles, or 0 and 0 (*ECHIZEN-PIP interface*, Status
  // stream). Packets with the underflow flag are counted but not judged.
  function automatic void judge_edge_packets(int through);
    status_figures_t figures;
    int own;
    int previous;
    for (int frame = edge_judged_through + 1; frame <= through; frame++) begin
      if (!board.status_of(frame, figures) || !board.records.exists(frame))
        continue;
      own = board.records[frame].pixels;
      previous = board.records.exists(frame - 1) ? board.records[frame - 1].pixels : -1;
      if (figures.underflow)
        edge_unjudged++;
      else if (figures.pixels == 0 && figures.active == 0)
        edge_neither++;
      else if (figures.pixels == own && figures.active >= longint'(own))
        edge_own++;
      else
        board.fail($sformatf("coreedge: status frame %0d reports %0d pixels in %0d active cycles%0s, expected %0d pixels or neither figure",
                             frame, figures.pixels, figures.active,
                             figures.pixels == previous ? ", the figures of the frame before" : "", own));
    end
    if (through > edge_judged_through)
      edge_judged_through = through;
  endfunction

  // Hold rst_core_n for 64 clk_core cycles from offset ns after the clk_pix edge of the event after the next
  // vsync pulse, and wait until COREEDGE_GAP events after the last reset.
  task automatic reset_at_event(realtime offset);
    realtime event_edge;
    int frame;
    status_figures_t figures;
    @(posedge pix_vsync);
    @(posedge clk_pix);
    event_edge = placed_toggle + frame_pairs() * pix_period;
    #(event_edge + offset - $realtime);
    frame = near_event() ? board.vsync_count : board.vsync_count + 1;
    board.domain_reset("rst_core_n", near_event());
    rst_core_n = 0;
    repeat (64) @(posedge clk_core);
    rst_core_n <= 1;
    repeat (COREEDGE_GAP - 1) @(posedge pix_vsync);
    @(posedge clk_pix);
    if (!board.status_of(frame, figures)) begin
      board.fail($sformatf("coreedge: no status packet of frame %0d, cut by rst_core_n from %0.2f ns", frame, offset));
      return;
    end
    judge_edge_packets(frame);
    $display("%t coreedge: rst_core_n from %0.2f ns, status frame %0d reports %0d pixels in %0d active cycles",
             $realtime, offset, frame, figures.pixels, figures.active);
  endtask

  task automatic phase_coreedge();
    int errors_before;
    errors_before = board.errors;
    $display("%t coreedge: phase start, graphics alone at 72x14 pair clocks, 32 and 28 pairs wide in turn", $realtime);
    scene[REG_PLANE_EN] = 64'h4;
    scene[REG_MAIN_WIN] = window_word(0, 0, 56, 8);
    scene[REG_INSET_WIN] = window_word(10, 1, 20, 4);
    scene[REG_GFX_CROP] = crop_word(0, 0);
    scene[REG_GFX_WIN] = window_word(0, 0, 56, 8);
    scene[REG_GFX_STRIDE] = 64'd512;
    scene[REG_GFX_BASE] = 64'(add_graphics_buffer(25));
    scene[REG_H_TIMING] = timing_word(72, 32, 40, 4);
    scene[REG_V_TIMING] = timing_word(14, 8, 10, 1);
    scene[REG_LINE_LEAD] = 64'd24;
    phase_scene();
    wait_frames(2);

    // The display changes width at every event, so the tracker follows it unlocked.
    timing_may_move = 1;
    board.underflow_allowed = 1;
    edge_alternating = 1;
    fork
      alternate_widths();
    join_none
    wait_frames(3);
    edge_judged_through = board.vsync_count;

    // Sweep twice, one event apart, so that each step meets both values of the figures' toggle.
    for (int pass = 0; pass < 2; pass++) begin
      $display("%t coreedge: sweep %0d of rst_core_n from 3.0 ns before the event's clk_pix edge to 0.75 ns after it",
               $realtime, pass + 1);
      for (int step = 0; step < COREEDGE_STEPS; step++)
        reset_at_event(-3.0 + 0.25 * step);
      @(posedge pix_vsync);
    end

    edge_alternating = 0;
    wait_frames(2);
    scene[REG_H_TIMING] = timing_word(72, 32, 40, 4);
    write_register(REG_H_TIMING, scene[REG_H_TIMING]);
    wait_frames(2);
    judge_edge_packets(board.vsync_count - 1);
    board.underflow_allowed = 0;
    wait_locked();
    timing_may_move = 0;
    wait_frames(2);

    $display("coreedge: %0d packets with their own figures, %0d with neither, %0d with underflow not judged",
             edge_own, edge_neither, edge_unjudged);
    if (edge_own == 0 || edge_neither == 0)
      board.fail("coreedge: the sweep never gave both outcomes, own figures and neither");
    $display("%t coreedge: phase done, %0d errors", $realtime, board.errors - errors_before);
  endtask

  // the phases alone, at the rated clocks
  task automatic test_phase_alone(string name);
    small_scene(64, 100, 8, 12, 32);
    bring_up(1.0, 1.25, 3.367, 1.0, 12);
    first_frames();
    case (name)
      "modechange": phase_modechange();
      "pushedge": phase_pushedge();
      "oddwin": phase_oddwin();
      "blankframe": phase_blankframe();
      "coreedge": phase_coreedge();
      default: phase_restartcfg();
    endcase
  endtask

  // port activity, printed with +debug
  logic hsync_seen = 0;
  logic vsync_seen = 0;
  int hsync_edges = 0;
  int vsync_edges = 0;
  int de_cycles = 0;

  always @(posedge clk_pix) begin
    if (pix_hsync && !hsync_seen)
      hsync_edges++;
    if (pix_vsync && !vsync_seen)
      vsync_edges++;
    if (pix_de)
      de_cycles++;
    hsync_seen = pix_hsync;
    vsync_seen = pix_vsync;
  end

  initial
    if ($test$plusargs("debug"))
      forever begin
        #20000;
        $display("%t activity: hsync %0d vsync %0d de %0d, AR %0d, beats %0d, tracker %0d at pair %0d line %0d",
                 $realtime, hsync_edges, vsync_edges, de_cycles, memory.bursts_accepted, memory.beats_returned,
                 track, h, v);
      end

  // watchdog
  realtime time_limit = 400000.0;

  initial begin
    #1;
    if (test_name == "stall" || test_name == "minreset" || test_name == "decoders" || test_name == "chroma"
        || test_name == "resets" || test_name == "coresweep" || test_name == "coreedge")
      time_limit = 800000.0;
    if (test_name == "seek" || test_name == "pushedge")
      time_limit = 1600000.0;
    if (test_name == "workload")
      time_limit = 1600000.0;
    // A whole frame lasts 16.7 ms, and the run needs four of them after reset.
    if (test_name == "frame")
      time_limit = 100000000.0;
    #(time_limit);
    board.fail($sformatf("watchdog: %s still running after %0.0f us", test_name, time_limit / 1000.0));
    finish();
  end

  task automatic finish();
    board.settle_error_counts(1);
    $display("%t %s: SLVERR and DECERR counts checked in %0d status packets over %0d such beats", $realtime,
             test_name, board.error_packets_checked, board.error_beats_seen);
    $display("%t %s: packets counting main %0d, inset %0d, graphics %0d, counts at 255 %0d", $realtime, test_name,
             board.error_packets_counting[0], board.error_packets_counting[1], board.error_packets_counting[2],
             board.saturated_packets);
    if (board.error_packets_checked == 0)
      board.fail("no status packet's error counts were checked");
    $display("%t %s: discarded-packet flag checked in %0d status packets, set in %0d, over %0d discards", $realtime,
             test_name, board.discard_flags_checked, board.discard_flags_set,
             board.discards_seen.sum());
    $display("%t %s: %0d vsync events, %0d pixels checked, %0d notes, %0d errors", $realtime, test_name,
             display_events, pixels_checked, board.notes, board.errors);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // test selection
  bit test_chosen = 1'b0;

  initial begin
    real period;
    board = get_board();
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
      core_period_given = 1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("%t %s: start", $realtime, test_name);

    s_axis_cfg_tdata = {$urandom, $urandom};
    s_axis_cfg_tlast = 1'($urandom);
    scan_in = 8'($urandom);
    test_chosen = 1'b1;
  end

  task automatic end_run();
    wait_frames(1);
    finish();
  endtask

  // Each run is a process of its own. In one process the simulator's compiler gets every test in
  // one function, which takes minutes to compile for every build of the bench.
  initial begin
    wait (test_chosen);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "frame") begin
      test_frame();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "fastpix") begin
      test_fastpix();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "decoders") begin
      test_decoders();
      phase_modechange();
      phase_blankframe();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "seek") begin
      test_seek();
      phase_pushedge();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "cfgsweep") begin
      test_cfgsweep();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "axi") begin
      test_axi();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "stall") begin
      test_stall();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "chroma") begin
      test_chroma();
      phase_oddwin();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "decreset") begin
      test_decreset();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "resets") begin
      test_resets();
      phase_restartcfg();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "minreset") begin
      test_minreset();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "coresweep") begin
      test_coresweep();
      phase_coreedge();
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name inside {"modechange", "pushedge", "oddwin", "restartcfg", "blankframe", "coreedge"}) begin
      test_phase_alone(test_name);
      end_run();
    end
  end

  initial begin
    wait (test_chosen);
    if (!(test_name inside {"workload", "frame", "fastpix", "decoders", "seek", "cfgsweep", "axi", "stall", "chroma", "decreset", "resets", "minreset", "coresweep", "modechange", "pushedge", "oddwin", "restartcfg", "blankframe",
                               "coreedge"})) begin
      board.fail($sformatf("no test named %s", test_name));
      end_run();
    end
  end

endmodule
