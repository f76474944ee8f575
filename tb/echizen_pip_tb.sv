// ECHIZEN-PIP top-level testbench

module echizen_pip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pip_model_pkg::*;
  import pip_bench_pkg::*;

  // clocks and resets
  real core_period = 1.0;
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

  // clock generation with random starting phases
  initial begin
    #(core_period * real'($urandom_range(999)) / 1000.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(fab_period * real'($urandom_range(999)) / 1000.0);
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  initial begin
    #(pix_period * real'($urandom_range(999)) / 1000.0);
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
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
      if (track != TRACK_ACQUIRE)
        lose_lock("the display timing changes");
    end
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
        if (vs && !vsync_before && pix_cycles_running > 1 && $realtime > ignore_vsync_until) begin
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

  // status stream
  logic [63:0] status_beats [7];
  int status_count = 0;
  bit status_backpressure = 0;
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
      m_axis_stat_tready <= !status_backpressure || ($urandom_range(3) != 0);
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

  function automatic logic [39:0] add_graphics_buffer(int index);
    logic [39:0] base;
    base = region_base(65 + index);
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
    scene[REG_MAIN_WIN] = window_word(0, 0, 3840, 4);
    scene[REG_MAIN_CROP] = crop_word(0, 1);
    scene[REG_INSET_WIN] = window_word(2560, 1, 960, 3);
    scene[REG_INSET_CROP] = crop_word(12, 0);
    scene[REG_GFX_WIN] = window_word(0, 0, 3840, 4);
    scene[REG_INSET_STYLE] = style_word(230, 4, 1, 65535);
    scene[REG_V_TIMING] = timing_word(8, 4, 5, 1);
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
    $display("FIGURE frame_cycles %0d", figure);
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
    feed(1, seek_time + 7777 * 9, 64'd7777, 4, 2);
    wait_frames(4);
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
    stream_beats(beats, lasts);
    board.packet_accepted(REG_LINE_LEAD + 1, beats[$:$]);
    wait_frames(2);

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
      @(vsync_done);
      outcomes.push_back(board.sweep_outcome);
      offsets.push_back(k);
      $display("%t cfgsweep: tlast %0d fab cycles into the sweep applies %0s", $realtime, k,
               board.sweep_outcome == 1 ? "at this vsync" : board.sweep_outcome == 2 ? "at the next vsync" : "unclear");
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
    $display("axi: %0d bursts, %0d beats", memory.bursts_accepted, memory.beats_returned);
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

  task automatic test_chroma();
    int windows [6][4] = '{'{2, 0, 64, 6}, '{10, 4, 62, 4}, '{12, 2, 34, 8}, '{22, 6, 50, 2}, '{0, 0, 48, 6}, '{6, 8, 22, 4}};
    int packets;
    int events;
    small_scene(64, 100, 8, 11, 32);
    scene[REG_CSC_Y] = csc_word(600, 1200, 400, 200);
    bring_up(1.0, 1.25, 8.0, 1.0, 12);
    first_frames();
    for (int i = 0; i < 6; i++) begin
      logic [63:0] values [$];
      values = {crop_word(windows[i][0], 1), window_word(windows[i][1], 0, windows[i][2], 8),
                scene[REG_MAIN_STRIDE], 64'd0,
                crop_word(windows[i][0] + 6, 2), window_word(2 * windows[i][1] + 20, 1, windows[i][2], 6)};
      $display("%t chroma: crop %0d, window %0d wide at %0d, last source pixel %0d", $realtime, windows[i][0],
               windows[i][2], windows[i][1], windows[i][0] + windows[i][2] - 1);
      write_registers(REG_MAIN_CROP, values);
      write_register(REG_GFX_CROP, crop_word(windows[i][0] + 1 + i, 1));
      wait_frames(2);
    end

    // Hold rst_core_n from 1 us before a vsync event until after the next one. The frame is longer than the
    // status unit's wait for core figures, so every frame must still get its own packet.
    $display("%t chroma: rst_core_n held for 11 us across two vsync events", $realtime);
    #200;
    while ($realtime < next_visible_event - 1000.0)
      @(posedge clk_core);
    packets = board.status_packets;
    events = display_events;
    reset_core(11000);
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
    small_scene(64, 136, 10, 14, 48);
    bring_up(1.0, 1.25, 2.0, 1.0, 12);
    first_frames();
    fork
      feed(0, scene[REG_DTIME0] + 100, 64'd100, 12, 2);
    join_none

    $display("%t resets: rst_core_n alone", $realtime);
    wait_safe(200.0);
    reset_core(80);
    wait_frames(5);

    $display("%t resets: rst_fab_n alone, then every fabric port in the first cycle", $realtime);
    wait_safe(400.0);
    decoder1.free_buffer(base);
    reset_fabric(80);
    fork
      program_startup_scene();
      decoder1.push(base, 64'hffff_ffff_ffff_fff0, 1, taken);
    join
    recover_fabric(1, 0);
    wait_frames(4);

    $display("%t resets: rst_pix_n alone", $realtime);
    wait_safe(200.0);
    timing_may_move = 1;
    reset_pix(40);
    wait_locked();
    timing_may_move = 0;
    wait_frames(4);
  endtask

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
    if (test_name == "workload" || test_name == "stall" || test_name == "minreset")
      time_limit = 800000.0;
    #(time_limit);
    board.fail($sformatf("watchdog: %s still running after %0.0f us", test_name, time_limit / 1000.0));
    finish();
  end

  task automatic finish();
    $display("%t %s: %0d vsync events, %0d pixels checked, %0d notes, %0d errors", $realtime, test_name,
             display_events, pixels_checked, board.notes, board.errors);
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // test selection
  initial begin
    real period;
    board = get_board();
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("%t %s: start", $realtime, test_name);

    s_axis_cfg_tdata = {$urandom, $urandom};
    s_axis_cfg_tlast = 1'($urandom);
    scan_in = 8'($urandom);

    case (test_name)
      "workload": test_workload();
      "fastpix": test_fastpix();
      "decoders": test_decoders();
      "seek": test_seek();
      "cfgsweep": test_cfgsweep();
      "axi": test_axi();
      "stall": test_stall();
      "chroma": test_chroma();
      "decreset": test_decreset();
      "resets": test_resets();
      "minreset": test_minreset();
      default: board.fail($sformatf("no test named %s", test_name));
    endcase
    wait_frames(1);
    finish();
  end

endmodule
