diff -ru a/tb/echizen_pip_tb.sv b/tb/echizen_pip_tb.sv
--- a/tb/echizen_pip_tb.sv
+++ b/tb/echizen_pip_tb.sv
@@ -168,20 +168,47 @@
   string test_name;
   register_file_t scene;
 
+  // Split a period into half periods of whole ps. The bench keeps time to 1 ps, so the period is cut down to whole
+  // ps and an odd ps goes to the high half, which keeps every clock at or below its given period.
+  function automatic void half_periods(real period, output real high, output real low);
+    longint total;
+    total = longint'($floor(period * 1000.0 + 0.001));
+    high = real'((total + 1) / 2) / 1000.0;
+    low = real'(total / 2) / 1000.0;
+  endfunction
+
   // clock generation with random starting phases
   initial begin
+    real high;
+    real low;
     #(core_period * real'($urandom_range(999)) / 1000.0);
-    forever #(core_period / 2.0) clk_core = ~clk_core;
+    forever begin
+      half_periods(core_period, high, low);
+      #(low) clk_core = 1;
+      #(high) clk_core = 0;
+    end
   end
 
   initial begin
+    real high;
+    real low;
     #(fab_period * real'($urandom_range(999)) / 1000.0);
-    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
+    forever begin
+      half_periods(fab_period, high, low);
+      #(low) clk_fab = 1;
+      #(high) clk_fab = 0;
+    end
   end
 
   initial begin
+    real high;
+    real low;
     #(pix_period * real'($urandom_range(999)) / 1000.0);
-    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
+    forever begin
+      half_periods(pix_period, high, low);
+      #(low) clk_pix = 1;
+      #(high) clk_pix = 0;
+    end
   end
 
   // reset quiet windows
@@ -286,6 +313,7 @@
   bit previous_line_fill = 0;
   int pairs_in_line = 0;
   int port_pairs [$];
+  int inset_video_pixels = 0;
 
   function automatic int frame_pairs();
     return tracked.h_total * tracked.v_total;
@@ -340,6 +368,7 @@
     hs = pix_hsync;
     vs = pix_vsync;
     data = pix_data;
+    board.pix_period = pix_period;
 
     if (!rst_pix_n) begin
       pix_cycles_in_reset++;
@@ -415,6 +444,124 @@
     vsync_before = vs;
   end
 
+  // vsync events at the ports
+  // The fabric's event cycle ends at the third clk_fab edge after the clk_pix edge that begins pair clock 0 of
+  // line v_sync_start, which comes h_sync_start edges before pix_vsync rises. Each event is placed from that rise,
+  // or earlier, once five clk_fab edges have passed, when a steady display brings it exactly a frame after the
+  // last one. The edge times are kept for that.
+  localparam int PIX_HISTORY = 4096;
+  localparam int FAB_HISTORY = 8192;
+
+  // Edges in the same time step race in simulation, so a clk_fab edge that close to the clk_pix edge may or may
+  // not take the event.
+  realtime crossing_margin = 0.001;
+  realtime pix_edge_time [PIX_HISTORY];
+  realtime fab_edge_time [FAB_HISTORY];
+  longint pix_edges = 0;
+  longint fab_edges = 0;
+  longint next_toggle_edge = -1;
+  realtime expected_toggle = -1.0;
+  realtime placed_toggle = -1.0;
+  longint anchor_edge = -1;
+  bit anchor_wanted = 0;
+
+  always @(posedge clk_pix) begin
+    pix_edges++;
+    pix_edge_time[pix_edges % PIX_HISTORY] = $realtime;
+    if (rst_pix_n !== 1'b1)
+      next_toggle_edge = -1;
+    if (pix_edges == next_toggle_edge && track == TRACK_LOCKED && !timing_may_move)
+      expected_toggle = $realtime;
+    if (pix_edges == anchor_edge) begin
+      memory.anchor = $realtime;
+      anchor_edge = -1;
+    end
+  end
+
+  realtime last_tlast = -1.0;
+
+  always @(posedge clk_fab) begin
+    fab_edges++;
+    fab_edge_time[fab_edges % FAB_HISTORY] = $realtime;
+    if (s_axis_cfg_tvalid === 1'b1 && s_axis_cfg_tready === 1'b1 && s_axis_cfg_tlast === 1'b1)
+      last_tlast = $realtime;
+    if (expected_toggle >= 0.0 && fab_edges > 5
+        && fab_edge_time[(fab_edges - 5) % FAB_HISTORY] > expected_toggle) begin
+      place_port_event(expected_toggle, expected_toggle + board.expected_timing.h_sync_start * pix_period,
+                       pix_period);
+      expected_toggle = -1.0;
+    end
+  end
+
+  always @(posedge pix_vsync)
+    if (pix_vsync === 1'b1 && rst_pix_n === 1'b1 && pix_cycles_running > 4)
+      vsync_rose();
+
+  function automatic void vsync_rose();
+    longint toggle;
+    int sync_start;
+    realtime pair_clock;
+    sync_start = board.expected_timing.h_sync_start;
+    toggle = pix_edges - longint'(sync_start);
+    if (toggle < 1 || sync_start >= PIX_HISTORY - 1)
+      return;
+    pair_clock = $realtime - pix_edge_time[(pix_edges - 1) % PIX_HISTORY];
+    if (expected_toggle >= 0.0 && expected_toggle != pix_edge_time[toggle % PIX_HISTORY])
+      board.fail($sformatf("pix_vsync rose for a vsync event at %t, not at %t a frame after the last",
+                           pix_edge_time[toggle % PIX_HISTORY], expected_toggle));
+    expected_toggle = -1.0;
+    if (pix_edge_time[toggle % PIX_HISTORY] != placed_toggle)
+      place_port_event(pix_edge_time[toggle % PIX_HISTORY], $realtime, pair_clock);
+
+    next_toggle_edge = toggle + longint'(board.expected_timing.h_total) * longint'(board.expected_timing.v_total);
+    if (anchor_wanted) begin
+      anchor_edge = next_toggle_edge;
+      anchor_wanted = 0;
+    end
+  endfunction
+
+  // When a clk_fab edge lies within the crossing margin of the clk_pix edge, the event's cycle ends at the second
+  // or the third edge after that close one.
+  function automatic void place_port_event(realtime toggle, realtime rise, realtime pair_clock);
+    port_event_t item;
+    longint first_after;
+    longint close;
+    item.toggle = toggle;
+    item.rise = rise;
+    item.pair_clock = pair_clock;
+    placed_toggle = toggle;
+
+    // find the first clk_fab edge after the clk_pix edge
+    first_after = fab_edges;
+    while (first_after > fab_edges - FAB_HISTORY + 8 && first_after > 1
+           && fab_edge_time[(first_after - 1) % FAB_HISTORY] > toggle)
+      first_after--;
+    if (fab_edge_time[first_after % FAB_HISTORY] <= toggle || first_after + 4 > fab_edges) begin
+      board.fail($sformatf("the vsync event at %t lies beyond the clk_fab edges kept", toggle));
+      return;
+    end
+    for (int k = 0; k <= 5; k++)
+      item.fab_edge[k] = fab_edge_time[(first_after + k - 1) % FAB_HISTORY];
+
+    close = -1;
+    if (item.fab_edge[1] - toggle <= crossing_margin)
+      close = first_after;
+    else if (toggle - item.fab_edge[0] <= crossing_margin)
+      close = first_after - 1;
+    item.crossing = close >= 0;
+    if (item.crossing) begin
+      item.first = fab_edge_time[(close + 2) % FAB_HISTORY];
+      item.last = fab_edge_time[(close + 3) % FAB_HISTORY];
+    end else begin
+      item.first = item.fab_edge[3];
+      item.last = item.fab_edge[3];
+    end
+    board.port_event(item);
+    if (board.debug)
+      $display("%t vsync event at the ports: clk_pix edge %t, cycle ends at %t%0s", $realtime, toggle,
+               item.first, item.crossing ? $sformatf(" or %t", item.last) : "");
+  endfunction
+
   // One pair of the active area against the model.
   function automatic void check_pair(logic [59:0] data);
     logic [29:0] want [2];
@@ -441,6 +588,9 @@
       return;
     want[0] = board.current.pixel(2 * h, v);
     want[1] = board.current.pixel(2 * h + 1, v);
+    for (int i = 0; i < 2; i++)
+      if (board.current.inset_video_shown(2 * h + i, v))
+        inset_video_pixels++;
     fill = board.current.fill_pixel;
     match = data[29:0] == want[0] && data[59:30] == want[1];
     fill_pair = data[29:0] == fill && data[59:30] == fill;
@@ -603,6 +753,7 @@
   logic [63:0] status_beats [7];
   int status_count = 0;
   bit status_backpressure = 0;
+  bit status_hold = 0;
   logic status_held = 0;
   logic [63:0] status_data_held;
 
@@ -628,7 +779,7 @@
           status_count = 0;
         end
       end
-      m_axis_stat_tready <= !status_backpressure || ($urandom_range(3) != 0);
+      m_axis_stat_tready <= !status_hold && (!status_backpressure || ($urandom_range(3) != 0));
     end
   end
 
@@ -849,6 +1000,7 @@
     end
     if (display_events == events) begin
       ignore_vsync_until = $realtime + field(scene[REG_H_TIMING], 0, 12) * pix_period;
+      board.next_event_from_fetch = 1;
       model_event(0);
     end
   endtask
@@ -872,13 +1024,13 @@
     scene[REG_DTIME1] = 64'd900000;
     scene[REG_FRAME_DUR0] = 64'd16667;
     scene[REG_FRAME_DUR1] = 64'd833333;
-    scene[REG_MAIN_WIN] = window_word(0, 0, 3840, 4);
+    scene[REG_MAIN_WIN] = window_word(0, 0, 3840, 12);
     scene[REG_MAIN_CROP] = crop_word(0, 1);
-    scene[REG_INSET_WIN] = window_word(2560, 1, 960, 3);
+    scene[REG_INSET_WIN] = window_word(2560, 1, 960, 11);
     scene[REG_INSET_CROP] = crop_word(12, 0);
-    scene[REG_GFX_WIN] = window_word(0, 0, 3840, 4);
+    scene[REG_GFX_WIN] = window_word(0, 0, 3840, 12);
     scene[REG_INSET_STYLE] = style_word(230, 4, 1, 65535);
-    scene[REG_V_TIMING] = timing_word(8, 4, 5, 1);
+    scene[REG_V_TIMING] = timing_word(16, 12, 13, 1);
     bring_up(1.0, 1.25, 3.367, 3.367, 12);
     fork
       feed(0, 64'd5000, 64'd16667, 6, 3);
@@ -897,15 +1049,17 @@
     figure = board.active_cycles_seen[$] * 2160 / tracked.v_active;
     $display("workload: %0d active cycles for %0d lines of %0d pixels", board.active_cycles_seen[$],
              tracked.v_active, 2 * tracked.h_active);
+    $display("workload: %0d inset video pixels checked", inset_video_pixels);
+    if (inset_video_pixels == 0)
+      board.fail("no inset video pixel was checked, only the inset border");
     $display("FIGURE frame_cycles %0d", figure);
   endtask
 
   // Whole 3840x2160 frame of the workload scene
-  // The workload's windows grow from its 4 active lines to all 2160 of the reset V_TIMING (2250 total, sync at
+  // The workload's windows grow from its 12 active lines to all 2160 of the reset V_TIMING (2250 total, sync at
   // 2168 for 10 lines). Main and graphics cover (0, 0, 3840, 2160), and the inset keeps x 2560 and width 960
-  // and runs from line 1 to the last active line (h 2159). Crops, colours, style, CSC, H_TIMING, the main and
-  // graphics strides and the decoders' timestamps are the workload's. The run ends itself once the frame's
-  // status packet is in.
+  // and runs from line 1 to the last active line (h 2159). Crops, colours, style, CSC, H_TIMING, the strides
+  // and the decoders' timestamps are the workload's. The run ends itself once the frame's status packet is in.
   task automatic test_frame();
     int frame;
     int checked_before;
@@ -928,11 +1082,6 @@
     scene[REG_INSET_CROP] = crop_word(12, 0);
     scene[REG_GFX_WIN] = window_word(0, 0, 3840, 2160);
     scene[REG_INSET_STYLE] = style_word(230, 4, 1, 65535);
-
-    // Give the inset rows 81 beats. From crop x 12 a line fetches 81 beats, one more than the workload's
-    // stride of 2560 bytes holds, so a line's last beat would be the next row's first, which the model does
-    // not follow. The workload never shows that beat, because its 3 inset lines lie inside the 4-pixel border.
-    scene[REG_INSET_STRIDE] = 64'd2592;
     bring_up(1.0, 1.25, 3.367, 3.367, 12);
     fork
       feed(0, 64'd5000, 64'd16667, 6, 3);
@@ -1092,6 +1241,11 @@
     logic [63:0] inset_window;
     realtime target;
     int trials;
+    int frame;
+    int edge_number;
+    int tlast_in_event_cycle;
+    int crossing_steps;
+    port_event_t item;
 
     small_scene(64, 100, 4, 7, 32);
     scene[REG_INSET_WIN] = window_word(20, 1, 40, 2);
@@ -1128,6 +1282,8 @@
     board.packet_accepted(REG_LINE_LEAD + 1, beats[$:$]);
     wait_frames(2);
 
+    tlast_in_event_cycle = 0;
+    crossing_steps = 0;
     trials = 3 * int'(pix_period / fab_period) + 18;
     for (int k = 0; k < trials; k++) begin
       wait_frames(1);
@@ -1145,6 +1301,7 @@
       while ($realtime < target)
         @(posedge clk_fab);
       repeat (k) @(posedge clk_fab);
+      frame = board.vsync_count + 1;
       board.uncertain_apply = 1;
       fork
         begin
@@ -1160,7 +1317,29 @@
       offsets.push_back(k);
       $display("%t cfgsweep: tlast %0d fab cycles into the sweep applies %0s", $realtime, k,
                board.sweep_outcome == 1 ? "at this vsync" : board.sweep_outcome == 2 ? "at the next vsync" : "unclear");
-    end
+
+      // A tlast before the event's cycle at the ports applies, one in it or later waits.
+      if (!board.event_placed(frame, item)) begin
+        board.fail($sformatf("the vsync event of sweep step %0d was not placed at the ports", k));
+        continue;
+      end
+      edge_number = 0;
+      for (int e = 0; e <= 5; e++)
+        if (last_tlast == item.fab_edge[e])
+          edge_number = e;
+      if (last_tlast < item.first && board.sweep_outcome != 1 || last_tlast >= item.last && board.sweep_outcome != 2)
+        board.fail($sformatf("sweep step %0d: tlast at %t, clk_fab edge %0d after the event at %t, applies %0s",
+                             k, last_tlast, edge_number, item.toggle,
+                             board.sweep_outcome == 1 ? "at this vsync" : "at the next vsync"));
+      if (item.crossing)
+        crossing_steps++;
+      else if (last_tlast == item.fab_edge[3])
+        tlast_in_event_cycle++;
+    end
+    $display("cfgsweep: %0d steps had their tlast in the event's own cycle at the ports, %0d met a crossing",
+             tlast_in_event_cycle, crossing_steps);
+    if (tlast_in_event_cycle == 0 && crossing_steps < trials)
+      board.fail("no sweep step put its tlast in the event's own cycle at the ports");
     ordered = 1;
     first_late = -1;
     foreach (outcomes[i]) begin
@@ -1202,7 +1381,114 @@
     memory.first_id = -1;
     memory.arready_percent = 10;
     wait_frames(3);
-    $display("axi: %0d bursts, %0d beats", memory.bursts_accepted, memory.beats_returned);
+
+    $display("%t axi: every 7th main, 5th inset and 3rd graphics beat SLVERR or DECERR", $realtime);
+    memory.loose_response = 0;
+    memory.arready_percent = 30;
+    memory.error_period = '{7, 5, 3};
+    wait_frames(3);
+
+    $display("%t axi: SLVERR and DECERR beats at the vsync event", $realtime);
+    place_event_beats();
+
+    $display("%t axi: one packet skipped", $realtime);
+    skip_packets(1);
+    $display("%t axi: every beat SLVERR or DECERR while five packets are skipped", $realtime);
+    memory.all_errors = 1;
+    skip_packets(5);
+    memory.all_errors = 0;
+    wait_frames(2);
+
+    $display("axi: %0d bursts, %0d beats, %0d of them SLVERR or DECERR", memory.bursts_accepted,
+             memory.beats_returned, board.error_beats_seen);
+    for (int p = 0; p < 3; p++)
+      if (board.error_packets_counting[p] == 0)
+        board.fail($sformatf("no status packet counted %s error beats", board.plane_name(p)));
+    if (board.saturated_packets == 0)
+      board.fail("no error count reached 255");
+  endtask
+
+  // Hold the frame's final main beat and let it in, as an error, at clk_fab edge edge_number after the clk_pix
+  // edge of the vsync event, where the third edge ends the event's own cycle. The last line then ends in the
+  // fill colour, and its tail issues after the event, so it counts in the next frame's pixels.
+  task automatic place_tail_beat(int edge_number, output bit certain);
+    int frame;
+    realtime limit;
+    port_event_t item;
+    certain = 0;
+    @(vsync_done);
+    board.underflow_allowed = 1;
+    @(vsync_done);
+    board.underflow_allowed = 0;
+    frame = board.vsync_count + 1;
+    memory.hold_address = board.current.fetch_address(PLANE_MAIN, board.current.fetch_beats(PLANE_MAIN) - 1);
+    memory.hold_plane = PLANE_MAIN;
+    memory.place_edge = edge_number;
+    memory.edges_after_anchor = 0;
+    memory.placed_at = -1.0;
+    memory.placing = 1;
+    anchor_wanted = 1;
+    board.late_tail_next = 1;
+
+    // wait for the beat, then for pix_vsync of its event
+    limit = $realtime + 2 * frame_pairs() * pix_period;
+    while (memory.placed_at < 0.0 && $realtime < limit)
+      @(posedge clk_fab);
+    memory.hold_plane = -1;
+    memory.placing = 0;
+    wait_frames(1);
+    if (memory.placed_at < 0.0) begin
+      board.fail($sformatf("the held main beat of frame %0d never went out", frame));
+      return;
+    end
+    if (!board.event_placed(frame, item)) begin
+      board.fail($sformatf("the vsync event that ends frame %0d was not seen at the ports", frame));
+      return;
+    end
+    if (memory.placed_at != item.fab_edge[edge_number]) begin
+      board.fail($sformatf("the held beat of frame %0d went in at %t, not at clk_fab edge %0d (%t) after %t",
+                           frame, memory.placed_at, edge_number, item.fab_edge[edge_number], item.toggle));
+      return;
+    end
+    certain = memory.placed_at <= item.first || memory.placed_at > item.last;
+    $display("%t axi: the held beat at clk_fab edge %0d after the event of frame %0d counts in %0s", $realtime,
+             edge_number, frame, !certain ? "either packet, the crossing being close"
+             : memory.placed_at <= item.first ? "that frame's packet" : "the next packet");
+  endtask
+
+  // Place held beats at clk_fab edges 2 to 5 after the event's clk_pix edge, which are the cycle before the
+  // event's own, that cycle, the next and the one after. The event's cycle and the next are tried again until
+  // each has landed clear of the crossing.
+  task automatic place_event_beats();
+    bit own_done;
+    bit next_done;
+    bit certain;
+    int edge_number;
+    own_done = 0;
+    next_done = 0;
+    for (int k = 0; k < 8 && !(k >= 4 && own_done && next_done); k++) begin
+      edge_number = (k < 4) ? k + 2 : own_done ? 4 : 3;
+      place_tail_beat(edge_number, certain);
+      own_done |= certain && edge_number == 3;
+      next_done |= certain && edge_number == 4;
+    end
+    if (!own_done || !next_done)
+      board.fail("no error beat was placed clear of the crossing in the event's cycle and in the next");
+  endtask
+
+  // Hold status tready low across count vsync events, so that count packets are skipped and their error beats
+  // go to the next packet sent.
+  task automatic skip_packets(int count);
+    board.skips_allowed = 1;
+    @(vsync_done);
+    status_hold = 1;
+    repeat (count) @(vsync_done);
+
+    // let go once the last skipped event has passed at the ports
+    #((16 - event_offset) * pix_period);
+    status_hold = 0;
+    wait_frames(2);
+    board.skips_allowed = 0;
   endtask
 
   task automatic test_stall();
@@ -1254,8 +1540,8 @@
     w = board.current.window[PLANE_GFX];
     for (int y = 0; y < w.win_h; y++)
       for (int x = 0; x < w.win_w; x++) begin
-        argb = graphics_pixel(board.current.base[PLANE_GFX], board.current.generation[PLANE_GFX], w.crop_y + y,
-                              w.crop_x + x);
+        argb = graphics_at(board.current.base[PLANE_GFX], board.current.generation[PLANE_GFX], w.stride, w.crop_y + y,
+                           w.crop_x + x);
         for (int c = 0; c < 2; c++) begin
           value = convert_row(argb, board.current.regs[REG_CSC_CB + c]);
           if (value < -512)
@@ -1383,31 +1669,93 @@
       feed(0, scene[REG_DTIME0] + 100, 64'd100, 12, 2);
     join_none
 
-    $display("%t resets: rst_core_n alone", $realtime);
+    memory.error_period = '{5, 4, 3};
+
+    $display("%t resets: rst_core_n alone, a held SLVERR or DECERR beat in the first clk_fab cycle after it",
+             $realtime);
     wait_safe(200.0);
-    reset_core(80);
+    reset_holding_beats(0, 80);
     wait_frames(5);
+    check_counted("rst_core_n", memory.placed_at);
 
     $display("%t resets: rst_fab_n alone, then every fabric port in the first cycle", $realtime);
     wait_safe(400.0);
     decoder1.free_buffer(base);
     reset_fabric(80);
+    memory.error_next = 1;
     fork
       program_startup_scene();
       decoder1.push(base, 64'hffff_ffff_ffff_fff0, 1, taken);
     join
     recover_fabric(1, 0);
     wait_frames(4);
+    if (memory.first_after_reset < 0.0 || !memory.first_after_reset_error)
+      board.fail("the first beat after rst_fab_n was not an error beat");
+    check_counted("rst_fab_n", memory.first_after_reset);
 
-    $display("%t resets: rst_pix_n alone", $realtime);
+    $display("%t resets: rst_pix_n alone, a held SLVERR or DECERR beat in the first clk_fab cycle after it",
+             $realtime);
     wait_safe(200.0);
     timing_may_move = 1;
-    reset_pix(40);
+    reset_holding_beats(2, 40);
     wait_locked();
     timing_may_move = 0;
     wait_frames(4);
+    check_counted("rst_pix_n", memory.placed_at);
   endtask
 
+  // Reset the core or display domain with every beat held from just before it, and let the oldest held beat in, as
+  // an error, at the first clk_fab edge after the reset input rises. The restart drops that beat and the rest,
+  // which still count.
+  task automatic reset_holding_beats(int clock, int cycles);
+    string name;
+    realtime limit;
+    realtime released;
+    name = (clock == 0) ? "rst_core_n" : "rst_pix_n";
+    board.domain_reset(name, near_event());
+    memory.hold_all = 1;
+    limit = $realtime + 300.0;
+    while (memory.beats.size() < 2 && $realtime < limit)
+      @(posedge clk_fab);
+    if (memory.beats.size() == 0)
+      board.fail($sformatf("no beat was owed to hold over %s", name));
+
+    if (clock == 0) begin
+      @(posedge clk_core);
+      rst_core_n <= 0;
+      repeat (cycles) @(posedge clk_core);
+    end else begin
+      @(posedge clk_pix);
+      rst_pix_n <= 0;
+      repeat (cycles) @(posedge clk_pix);
+    end
+
+    // release the reset just after the edge that presents the beat
+    @(negedge clk_fab);
+    memory.placed_at = -1.0;
+    memory.send_held = 1;
+    @(posedge clk_fab);
+    #0.01;
+    released = $realtime;
+    if (clock == 0)
+      rst_core_n = 1;
+    else
+      rst_pix_n = 1;
+    repeat (2) @(posedge clk_fab);
+    memory.hold_all = 0;
+    if (memory.placed_at < released || memory.placed_at > released + fab_period)
+      board.fail($sformatf("the held beat went in at %t, not at the first clk_fab edge after %s rose at %t",
+                           memory.placed_at, name, released));
+  endtask
+
+  // The error beat placed at a reset lies in a packet whose counts were checked.
+  function automatic void check_counted(string name, realtime accepted);
+    if (accepted < 0.0 || board.counted_through < accepted)
+      board.fail($sformatf("no packet checked so far covers the error beat after %s at %t", name, accepted));
+    else
+      $display("%t resets: the beat placed after %s at %t is counted", $realtime, name, accepted);
+  endfunction
+
   task automatic test_minreset();
     small_scene(64, 136, 8, 12, 48);
     $display("%t minreset: all three resets at their minimum lengths from a random start", $realtime);
@@ -1563,8 +1911,10 @@
 
   initial begin
     #1;
-    if (test_name == "workload" || test_name == "stall" || test_name == "minreset")
+    if (test_name == "stall" || test_name == "minreset")
       time_limit = 800000.0;
+    if (test_name == "workload")
+      time_limit = 1600000.0;
     // A whole frame lasts 16.7 ms, and the run needs four of them after reset.
     if (test_name == "frame")
       time_limit = 100000000.0;
@@ -1574,6 +1924,14 @@
   end
 
   task automatic finish();
+    board.settle_error_counts(1);
+    $display("%t %s: SLVERR and DECERR counts checked in %0d status packets over %0d such beats", $realtime,
+             test_name, board.error_packets_checked, board.error_beats_seen);
+    $display("%t %s: packets counting main %0d, inset %0d, graphics %0d, counts at 255 %0d", $realtime, test_name,
+             board.error_packets_counting[0], board.error_packets_counting[1], board.error_packets_counting[2],
+             board.saturated_packets);
+    if (board.error_packets_checked == 0)
+      board.fail("no status packet's error counts were checked");
     $display("%t %s: %0d vsync events, %0d pixels checked, %0d notes, %0d errors", $realtime, test_name,
              display_events, pixels_checked, board.notes, board.errors);
     if (board.errors == 0)
diff -ru a/tb/pip_axi_memory.sv b/tb/pip_axi_memory.sv
--- a/tb/pip_axi_memory.sv
+++ b/tb/pip_axi_memory.sv
@@ -29,6 +29,7 @@
     logic [255:0] data;
     longint ready_cycle;
     bit last;
+    bit held;
   } beat_t;
 
   // settings the tests change
@@ -40,6 +41,28 @@
   bit loose_response = 0;
   realtime stall_until = 0;
 
+  // error responses
+  int error_period [3] = '{0, 0, 0};
+  bit all_errors = 0;
+  bit error_next = 0;
+  int responses_sent [3] = '{0, 0, 0};
+  int errors_sent = 0;
+
+  // Held beats wait in the queue. A placed beat leaves at a chosen clk edge, counted from an anchor time that the
+  // bench sets, or at the next edge when send_held is set.
+  bit hold_all = 0;
+  int hold_plane = -1;
+  logic [39:0] hold_address;
+  bit placing = 0;
+  int place_edge = 0;
+  realtime anchor = -1.0;
+  int edges_after_anchor = 0;
+  bit send_held = 0;
+  bit placed_in_flight = 0;
+  realtime placed_at = -1.0;
+  realtime first_after_reset = -1.0;
+  bit first_after_reset_error = 0;
+
   beat_t beats [$];
   longint cycle = 0;
   int cycles_in_reset = 0;
@@ -104,6 +127,7 @@
       beat.plane = plane;
       beat.ready_cycle = ready;
       beat.last = b == int'(arlen);
+      beat.held = plane == hold_plane && araddr + 40'(32 * b) == hold_address;
       beats.push_back(beat);
     end
     bursts_accepted++;
@@ -117,8 +141,10 @@
     foreach (beats[i])
       if (head[beats[i].plane] < 0)
         head[beats[i].plane] = i;
+    if (hold_all)
+      return -1;
     for (int p = 0; p < 3; p++)
-      if (head[p] >= 0 && beats[head[p]].ready_cycle <= cycle)
+      if (head[p] >= 0 && beats[head[p]].ready_cycle <= cycle && !beats[head[p]].held)
         ready.push_back(p);
     if (ready.size() == 0)
       return -1;
@@ -128,13 +154,44 @@
     return head[ready[$urandom_range(ready.size() - 1)]];
   endfunction
 
+  function automatic int first_held();
+    foreach (beats[i])
+      if (beats[i].held)
+        return i;
+    return -1;
+  endfunction
+
+  // SLVERR and DECERR take turns, and EXOKAY, which is no error, comes between them.
+  function automatic logic [1:0] error_response();
+    errors_sent++;
+    return (errors_sent % 2 == 0) ? 2'b10 : 2'b11;
+  endfunction
+
+  function automatic logic [1:0] response(int plane);
+    responses_sent[plane]++;
+    if (error_next) begin
+      error_next = 0;
+      return error_response();
+    end
+    if (all_errors)
+      return error_response();
+    if (loose_response)
+      return 2'($urandom);
+    if (error_period[plane] > 0)
+      return (responses_sent[plane] % error_period[plane] == 0) ? error_response() : 2'(responses_sent[plane] % 2);
+    return 2'b00;
+  endfunction
+
   always @(posedge clk) begin
     int index;
+    bit placed;
     beat_t beat;
     cycle++;
     if (!rst_n) begin
       cycles_in_reset++;
       cycles_out_of_reset = 0;
+      first_after_reset = -1.0;
+      placed_in_flight = 0;
       beats.delete();
       held_valid = 0;
       if (cycles_in_reset > 3 && (arvalid || rready))
@@ -166,9 +223,33 @@
       // read data channel
       if (rvalid && rready) begin
         beats_returned++;
+        if (rresp[1])
+          board.error_beat(int'(rid), $realtime);
+        if (first_after_reset < 0.0) begin
+          first_after_reset = $realtime;
+          first_after_reset_error = rresp[1];
+        end
+        if (placed_in_flight)
+          placed_at = $realtime;
+        placed_in_flight = 0;
       end
+
+      // count edges from the anchor
+      if (placing && anchor >= 0.0 && $realtime > anchor)
+        edges_after_anchor++;
+
       if (!(rvalid && !rready)) begin
-        index = stalled() || ($urandom_range(99) >= rvalid_percent) ? -1 : next_beat();
+        placed = send_held || (placing && anchor >= 0.0 && edges_after_anchor == place_edge - 1);
+        if (placed) begin
+          index = send_held ? ((beats.size() > 0) ? 0 : -1) : first_held();
+          if (index < 0)
+            board.fail("no held beat to place");
+          send_held = 0;
+          placing = 0;
+          anchor = -1.0;
+        end else begin
+          index = stalled() || ($urandom_range(99) >= rvalid_percent) ? -1 : next_beat();
+        end
         if (index < 0) begin
           rvalid <= 0;
           rdata <= {8{$urandom}};
@@ -179,7 +260,12 @@
           rid <= 2'(beat.plane);
           rdata <= beat.data;
           rlast <= loose_response ? 1'($urandom) : beat.last;
-          rresp <= loose_response ? 2'($urandom) : 2'b00;
+          if (placed) begin
+            rresp <= error_response();
+            placed_in_flight = 1;
+          end else begin
+            rresp <= response(beat.plane);
+          end
         end
       end
     end
diff -ru a/tb/pip_bench_pkg.sv b/tb/pip_bench_pkg.sv
--- a/tb/pip_bench_pkg.sv
+++ b/tb/pip_bench_pkg.sv
@@ -46,8 +46,35 @@
     bit stable;
     logic [15:0] counts_at_start [4];
     bit cut_by_core_reset;
+    bit late_tail;
   } frame_record_t;
 
+  // A vsync event seen at the ports. The fabric's event cycle ends at one of the clk_fab edges from first to last,
+  // so a beat accepted at or before first counts in the packet of the frame that ended, and one after last in the
+  // next packet.
+  typedef struct {
+    realtime toggle;
+    realtime rise;
+    realtime pair_clock;
+    realtime fab_edge [6];
+    realtime first;
+    realtime last;
+    bit crossing;
+  } port_event_t;
+
+  typedef struct {
+    realtime accepted;
+    int plane;
+  } error_beat_t;
+
+  typedef struct {
+    int frame;
+    int skipped;
+    int counts [3];
+  } error_packet_t;
+
+  localparam int ERROR_LIMIT = 255;
+
   // Memory regions of 64 MB, one buffer each.
   localparam int REGION_SHIFT = 26;
 
@@ -107,6 +134,23 @@
     bit tracker_locked;
     timing_t expected_timing;
     bit timing_change_pending;
+    realtime pix_period = 1.0;
+
+    // error beats and the packets that count them
+    error_beat_t error_beats [$];
+    port_event_t port_events [$];
+    realtime event_times [int];
+    bit event_from_fetch [int];
+    bit next_event_from_fetch;
+    error_packet_t error_packets [$];
+    int carry [3][$];
+    realtime counted_through;
+    bit skips_allowed;
+    bit late_tail_next;
+    int error_packets_checked;
+    int error_packets_counting [3];
+    int saturated_packets;
+    int error_beats_seen;
 
     function new();
       errors = 0;
@@ -129,6 +173,13 @@
       restart_window_end = -1;
       restart_flags_seen = 0;
       status_packets = 0;
+      skips_allowed = 0;
+      late_tail_next = 0;
+      next_event_from_fetch = 0;
+      error_packets_checked = 0;
+      error_packets_counting = '{0, 0, 0};
+      saturated_packets = 0;
+      error_beats_seen = 0;
     endfunction
 
     // reporting
@@ -146,7 +197,18 @@
     endfunction
 
     // fabric state after rst_fab_n
+    // The counts of packets already taken whole are checked first. rst_fab_n clears the rest.
     function void reset_fabric_state();
+      settle_error_counts(1);
+      error_beats.delete();
+      error_packets.delete();
+      event_times.delete();
+      event_from_fetch.delete();
+      for (int p = 0; p < 3; p++) begin
+        carry[p].delete();
+        carry[p].push_back(0);
+      end
+      counted_through = -1.0;
       shadow = reset_registers();
       active = reset_registers();
       pending = 0;
@@ -398,6 +460,8 @@
       record.pixels = 2 * current.timing.h_active * current.timing.v_active;
       record.stable = stable;
       record.cut_by_core_reset = 0;
+      record.late_tail = late_tail_next;
+      late_tail_next = 0;
       record.counts_at_start[0] = decoder[0].repeats;
       record.counts_at_start[1] = decoder[0].drops;
       record.counts_at_start[2] = decoder[1].repeats;
@@ -465,6 +529,10 @@
 
       resolve_hypotheses();
 
+      event_times[vsync_count + 1] = $realtime;
+      event_from_fetch[vsync_count + 1] = next_event_from_fetch;
+      next_event_from_fetch = 0;
+
       if (fetch_strict)
         for (int p = 0; p < 3; p++)
           if (fetch_index[p] != fetch_total[p])
@@ -533,6 +601,7 @@
         decoder[d].releases.delete();
       end
       settle_releases();
+      settle_error_counts(0);
       if (debug)
         $display("%t model vsync %0d: shown %h %h, tables %0d %0d, times %0d %0d, counts %0d %0d %0d %0d", $realtime,
                  vsync_count, decoder[0].shown.base, decoder[1].shown.base, decoder[0].entries.size(),
@@ -576,6 +645,153 @@
       alternative_valid = 0;
     endfunction
 
+    // error beats
+    function void error_beat(int plane, realtime accepted);
+      error_beat_t item;
+      if (fab_in_reset)
+        return;
+      if (plane > 2) begin
+        fail($sformatf("error beat with RID %0d", plane));
+        return;
+      end
+      item.accepted = accepted;
+      item.plane = plane;
+      error_beats.push_back(item);
+      error_beats_seen++;
+    endfunction
+
+    function void port_event(port_event_t item);
+      port_events.push_back(item);
+      while (port_events.size() > 16)
+        void'(port_events.pop_front());
+      settle_error_counts(0);
+    endfunction
+
+    // Find the port event of the model's event of frame. The model takes each event within 48 pair clocks of
+    // the span from the event's clk_pix edge to the rise of pix_vsync.
+    function bit event_placed(int frame, output port_event_t item);
+      realtime model;
+      if (!event_times.exists(frame))
+        return 0;
+      model = event_times[frame];
+      foreach (port_events[i])
+        if (model >= port_events[i].toggle - 48 * port_events[i].pair_clock
+            && model <= port_events[i].rise + 48 * port_events[i].pair_clock) begin
+          item = port_events[i];
+          return 1;
+        end
+      return 0;
+    endfunction
+
+    // Give the span in which the event of frame ends its fabric cycle, once it is known. An event that never
+    // shows at the ports, such as the first after reset, is given a wide span around the model's event, and one
+    // that the model took from the first fetch cannot lie after it.
+    function bit event_window(int frame, bit forced, output realtime first, output realtime last,
+                              output bit found);
+      port_event_t item;
+      realtime model;
+      realtime wait_span;
+      found = event_placed(frame, item);
+      if (found) begin
+        first = item.first;
+        last = item.last;
+        return 1;
+      end
+      if (!event_times.exists(frame))
+        return forced || event_passed(frame);
+      model = event_times[frame];
+      wait_span = (expected_timing.h_sync_start + 64) * pix_period;
+      if (!forced && $realtime < model + wait_span)
+        return 0;
+      last = event_from_fetch[frame] ? model : model + wait_span;
+      first = model - wait_span;
+      return 1;
+    endfunction
+
+    // Check each packet's error counts, oldest first, once its vsync event is placed. Beats of skipped packets
+    // are in the span of the next packet sent. A beat between first and last of the packet's own event may count
+    // in this packet or in the next one sent, and carry holds the numbers of such beats that are still owed.
+    function void settle_error_counts(bit forced);
+      realtime first;
+      realtime last;
+      bit found;
+      error_packet_t item;
+      int settled [3];
+      int open_beats [3];
+      int kept [$];
+      int expected;
+      string options;
+      while (error_packets.size() > 0) begin
+        item = error_packets[0];
+        if (!event_window(item.frame, forced, first, last, found))
+          return;
+        void'(error_packets.pop_front());
+        if (!event_times.exists(item.frame)) begin
+          note($sformatf("status frame %0d has no vsync event in the bench, so its error counts are not checked",
+                         item.frame));
+          continue;
+        end
+        settled = '{0, 0, 0};
+        open_beats = '{0, 0, 0};
+        foreach (error_beats[i])
+          if (error_beats[i].accepted <= first)
+            settled[error_beats[i].plane]++;
+          else if (error_beats[i].accepted <= last)
+            open_beats[error_beats[i].plane]++;
+        for (int p = 0; p < 3; p++) begin
+          kept.delete();
+          options = "";
+          foreach (carry[p][c])
+            for (int x = 0; x <= open_beats[p]; x++) begin
+              expected = settled[p] + carry[p][c] + x;
+              if (expected > ERROR_LIMIT)
+                expected = ERROR_LIMIT;
+              options = {options, (options == "") ? "" : " or ", $sformatf("%0d", expected)};
+              if (expected == item.counts[p] && !owed_already(kept, open_beats[p] - x))
+                kept.push_back(open_beats[p] - x);
+            end
+          if (kept.size() == 0) begin
+            fail($sformatf("status frame %0d (%0d skipped) counts %0d %s error beats, expected %s", item.frame,
+                           item.skipped, item.counts[p], plane_name(p), options));
+            kept.push_back(0);
+          end
+          carry[p] = kept;
+          if (item.counts[p] > 0)
+            error_packets_counting[p]++;
+          if (item.counts[p] == ERROR_LIMIT)
+            saturated_packets++;
+        end
+        if (debug || !found)
+          $display("%t status frame %0d counts %0d %0d %0d SLVERR or DECERR beats (event cycle ends %t to %t%0s)",
+                   $realtime, item.frame, item.counts[0], item.counts[1], item.counts[2], first, last,
+                   found ? "" : ", placed from the model");
+        while (error_beats.size() > 0 && error_beats[0].accepted <= last)
+          void'(error_beats.pop_front());
+        counted_through = last;
+        error_packets_checked++;
+      end
+    endfunction
+
+    function bit owed_already(int kept [$], int value);
+      foreach (kept[i])
+        if (kept[i] == value)
+          return 1;
+      return 0;
+    endfunction
+
+    // The bench has a later vsync event than frame, so it will never place frame's own.
+    function bit event_passed(int frame);
+      int last_frame;
+      if (event_times.num() == 0)
+        return 0;
+      void'(event_times.last(last_frame));
+      return last_frame > frame;
+    endfunction
+
+    function string plane_name(int plane);
+      return (plane == PLANE_MAIN) ? "main" : (plane == PLANE_INSET) ? "inset" : "graphics";
+    endfunction
+
     // status packets
     function void status_packet(logic [63:0] beat [7]);
       int frame_number;
@@ -588,6 +804,7 @@
       int pixels;
       bit restarted;
       bit underflow;
+      error_packet_t error_packet;
 
       status_packets++;
       frame_number = int'(beat[0][31:0]);
@@ -603,11 +820,19 @@
                  $realtime, frame_number, skipped, beat[1][39:0], beat[2][39:0], beat[3][39:0], beat[4], pixels,
                  active_cycles, beat[6][33], beat[6][32]);
 
-      if (skipped != 0)
+      if (skipped != 0 && !skips_allowed)
         fail($sformatf("status frame %0d reports %0d skipped packets while the bench always took them",
                        frame_number, skipped));
-      if (last_frame_number != 0 && frame_number != last_frame_number + 1)
-        fail($sformatf("status frame number %0d follows %0d", frame_number, last_frame_number));
+      if (last_frame_number != 0 && frame_number != last_frame_number + 1 + skipped)
+        fail($sformatf("status frame number %0d with %0d skipped follows %0d", frame_number, skipped,
+                       last_frame_number));
+
+      error_packet.frame = frame_number;
+      error_packet.skipped = skipped;
+      for (int p = 0; p < 3; p++)
+        error_packet.counts[p] = int'(beat[1 + p][47:40]);
+      error_packets.push_back(error_packet);
+      settle_error_counts(0);
       if (last_frame_number == 0 && frame_number != 1 && vsync_count <= 2)
         fail($sformatf("first status packet after reset has frame number %0d", frame_number));
       last_frame_number = frame_number;
@@ -663,7 +888,7 @@
         if (underflow != record.underflow_seen)
           fail($sformatf("status frame %0d underflow flag %0d, but the output %s the fill colour",
                          frame_number, underflow, record.underflow_seen ? "showed" : "never showed"));
-        if (record.stable && !record.underflow_seen) begin
+        if (record.stable && !record.underflow_seen && !record.late_tail) begin
           if (pixels != record.pixels)
             fail($sformatf("status frame %0d issued %0d pixels, expected %0d", frame_number, pixels, record.pixels));
           if (active_cycles < pixels)
