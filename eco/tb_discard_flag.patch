diff -ru a/tb/echizen_pip_tb.sv b/tb/echizen_pip_tb.sv
--- a/tb/echizen_pip_tb.sv
+++ b/tb/echizen_pip_tb.sv
@@ -509,6 +509,19 @@
     end
   end
 
+  // Feed every accepted configuration beat to the model's parser. tready is taken at the falling edge, as the
+  // driver takes it, because the block moves it at the rising edge at which the beat is accepted.
+  bit cfg_ready_before = 0;
+
+  always @(negedge clk_fab)
+    cfg_ready_before = (s_axis_cfg_tready === 1'b1);
+
+  always @(posedge clk_fab)
+    if (rst_fab_n !== 1'b1)
+      board.parser.clear();
+    else if (cfg_ready_before && s_axis_cfg_tvalid === 1'b1)
+      board.config_beat(s_axis_cfg_tdata, s_axis_cfg_tlast === 1'b1, $realtime);
+
   always @(posedge pix_vsync)
     if (pix_vsync === 1'b1 && rst_pix_n === 1'b1 && pix_cycles_running > 4)
       vsync_rose();
@@ -765,6 +778,70 @@
     send_packet(0, values, guarded);
   endtask
 
+  // Beats of a packet that the block must discard whole, aimed at BG_COLOR, which the scenes keep hidden
+  function automatic void discarded_beats(discard_e kind, output logic [63:0] beats [$], output bit lasts [$]);
+    logic [63:0] color;
+    int count;
+    color = 64'(make_pixel($urandom_range(1023), $urandom_range(1023), $urandom_range(1023)));
+    case (kind)
+      DISCARD_COUNT_ZERO: count = 0;
+      DISCARD_EARLY_LAST: count = 2;
+      default: count = 1;
+    endcase
+    beats = {header(REG_BG_COLOR, count)};
+    lasts = {kind == DISCARD_HEADER_LAST};
+    if (kind == DISCARD_HEADER_LAST)
+      return;
+    beats.push_back(color);
+    lasts.push_back(kind == DISCARD_EARLY_LAST);
+    if (kind == DISCARD_EARLY_LAST)
+      return;
+    beats.push_back(color);
+    lasts.push_back(1);
+  endfunction
+
+  // Send a discarded packet now and give the time of the tlast that ends it.
+  task automatic send_discarded(discard_e kind, output realtime ended);
+    logic [63:0] beats [$];
+    bit lasts [$];
+    realtime earlier;
+    discarded_beats(kind, beats, lasts);
+    earlier = board.last_discard;
+    stream_beats(beats, lasts);
+    ended = board.last_discard;
+    if (ended == earlier)
+      board.fail($sformatf("the model did not take the %s as a discarded packet", discard_name(kind)));
+  endtask
+
+  // The status packet that counts a discard must carry the flag.
+  function automatic void check_discard_reported(string what, realtime ended, int frame = -1);
+    discard_report_t report;
+    if (!board.discard_report_of(ended, report))
+      board.fail($sformatf("no status packet checked so far covers the discard (%s) at %t", what, ended));
+    else if (!report.flag)
+      board.fail($sformatf("status frame %0d lacks the discarded-packet flag of the discard (%s) at %t",
+                           report.frame, what, ended));
+    else if (frame >= 0 && report.frame != frame)
+      board.fail($sformatf("the discard (%s) at %t is reported in status frame %0d, not %0d", what, ended,
+                           report.frame, frame));
+    else
+      $display("%t %s: the discard (%s) at %t is reported in status frame %0d", $realtime, test_name, what, ended,
+               report.frame);
+  endfunction
+
+  // The status packet that covers a good packet's tlast must not carry the flag.
+  function automatic void check_no_discard(string what, realtime at);
+    discard_report_t report;
+    if (!board.discard_report_of(at, report))
+      board.fail($sformatf("no status packet checked so far covers the %s at %t", what, at));
+    else if (report.flag)
+      board.fail($sformatf("status frame %0d has the discarded-packet flag after the %s at %t", report.frame, what,
+                           at));
+    else
+      $display("%t %s: status frame %0d after the %s has no discarded-packet flag", $realtime, test_name,
+               report.frame, what);
+  endfunction
+
   // status stream
   logic [63:0] status_beats [7];
   int status_count = 0;
@@ -1262,6 +1339,17 @@
     int tlast_in_event_cycle;
     int crossing_steps;
     port_event_t item;
+    realtime step_tlast;
+    realtime burst_discard;
+    int burst_frame;
+    realtime swept_discard;
+    realtime swept_good;
+    realtime own_discard;
+    realtime own_good;
+    realtime next_discard;
+    int own_frame;
+    int next_frame;
+    int discard_crossings;
 
     small_scene(64, 100, 4, 7, 32);
     scene[REG_INSET_WIN] = window_word(20, 1, 40, 2);
@@ -1294,12 +1382,23 @@
     beats.push_back(64'd5);
     lasts.push_back(1);
     wait_safe(40 * fab_period);
+    burst_frame = board.vsync_count + 1;
     stream_beats(beats, lasts);
     board.packet_accepted(REG_LINE_LEAD + 1, beats[$:$]);
+    burst_discard = board.last_discard;
     wait_frames(2);
+    check_discard_reported("three in one frame", burst_discard, burst_frame);
+
+    discard_kinds();
+    high_indexes();
+    discard_across_events();
+    discard_over_skip();
 
     tlast_in_event_cycle = 0;
     crossing_steps = 0;
+    own_frame = -1;
+    next_frame = -1;
+    discard_crossings = 0;
     trials = 3 * int'(pix_period / fab_period) + 18;
     for (int k = 0; k < trials; k++) begin
       wait_frames(1);
@@ -1328,6 +1427,30 @@
         end
       join_none
       @(vsync_done);
+      step_tlast = last_tlast;
+
+      // The same step for a discarded packet at the next event, with a good packet right behind it that writes
+      // the window again, so that its apply at either event shows the same pixels.
+      fork
+        begin
+          logic [63:0] values [$];
+          target = next_visible_event - 3 * pix_period - 2 * fab_period;
+          while ($realtime < target)
+            @(posedge clk_fab);
+          repeat (k) @(posedge clk_fab);
+          discarded_beats(DISCARD_EARLY_LAST, beats, lasts);
+          beats.push_back(header(REG_INSET_WIN, 1));
+          lasts.push_back(0);
+          beats.push_back(inset_window);
+          lasts.push_back(1);
+          swept_discard = -1.0;
+          stream_beats(beats, lasts);
+          swept_discard = board.last_discard;
+          swept_good = last_tlast;
+          values.push_back(inset_window);
+          board.packet_accepted(REG_INSET_WIN, values);
+        end
+      join_none
       @(vsync_done);
       outcomes.push_back(board.sweep_outcome);
       offsets.push_back(k);
@@ -1341,21 +1464,54 @@
       end
       edge_number = 0;
       for (int e = 0; e <= 5; e++)
-        if (last_tlast == item.fab_edge[e])
+        if (step_tlast == item.fab_edge[e])
           edge_number = e;
-      if (last_tlast < item.first && board.sweep_outcome != 1 || last_tlast >= item.last && board.sweep_outcome != 2)
+      if (step_tlast < item.first && board.sweep_outcome != 1 || step_tlast >= item.last && board.sweep_outcome != 2)
         board.fail($sformatf("sweep step %0d: tlast at %t, clk_fab edge %0d after the event at %t, applies %0s",
-                             k, last_tlast, edge_number, item.toggle,
+                             k, step_tlast, edge_number, item.toggle,
                              board.sweep_outcome == 1 ? "at this vsync" : "at the next vsync"));
       if (item.crossing)
         crossing_steps++;
-      else if (last_tlast == item.fab_edge[3])
+      else if (step_tlast == item.fab_edge[3])
         tlast_in_event_cycle++;
+
+      // note the discards in the event's own cycle and in the next
+      place_swept_discard(k, frame + 1, swept_discard, edge_number, item);
+      if (edge_number < 0)
+        continue;
+      if (item.crossing) begin
+        discard_crossings++;
+      end else if (edge_number == 3) begin
+        own_discard = swept_discard;
+        own_good = swept_good;
+        own_frame = frame + 1;
+      end else if (edge_number == 4) begin
+        next_discard = swept_discard;
+        next_frame = frame + 1;
+      end
     end
     $display("cfgsweep: %0d steps had their tlast in the event's own cycle at the ports, %0d met a crossing",
              tlast_in_event_cycle, crossing_steps);
     if (tlast_in_event_cycle == 0 && crossing_steps < trials)
       board.fail("no sweep step put its tlast in the event's own cycle at the ports");
+
+    // The discard in the event's own cycle counts in that event's packet, and the good packet behind it in the
+    // next one, which must not carry the flag. A discard in the next cycle counts in the next packet.
+    wait_frames(2);
+    if (own_frame >= 0) begin
+      check_discard_reported("swept into the event's own cycle", own_discard, own_frame);
+      check_no_discard("good packet right after the discarded one", own_good);
+    end
+    if (next_frame >= 0)
+      check_discard_reported("swept into the cycle after the event's own", next_discard, next_frame + 1);
+    if ((own_frame < 0 || next_frame < 0) && discard_crossings < trials)
+      board.fail("no swept discard landed clear of the crossing in the event's own cycle and in the next");
+    for (int kind = 1; kind < 5; kind++) begin
+      $display("cfgsweep: the model saw %0d discards of a %s", board.discards_seen[kind],
+               discard_name(discard_e'(kind)));
+      if (board.discards_seen[kind] == 0)
+        board.fail($sformatf("the run sent no %s", discard_name(discard_e'(kind))));
+    end
     ordered = 1;
     first_late = -1;
     foreach (outcomes[i]) begin
@@ -1373,6 +1529,124 @@
     $display("cfgsweep: the packet moves to the next vsync from sweep step %0d", first_late);
   endtask
 
+  // Find the clk_fab edge after the event's clk_pix edge at which a swept discard ended. edge_number is -1 when the
+  // event was not placed.
+  task automatic place_swept_discard(int step, int frame, realtime ended, output int edge_number,
+                                     output port_event_t item);
+    realtime limit;
+    limit = $realtime + 200.0;
+    edge_number = -1;
+    while (!board.event_placed(frame, item) && $realtime < limit)
+      @(posedge clk_fab);
+    if (!board.event_placed(frame, item)) begin
+      board.fail($sformatf("the vsync event of swept discard %0d was not placed at the ports", step));
+      return;
+    end
+    if (ended < 0.0) begin
+      board.fail($sformatf("swept discard %0d never ended", step));
+      return;
+    end
+    edge_number = 6;
+    for (int e = 5; e >= 0; e--)
+      if (ended <= item.fab_edge[e])
+        edge_number = e;
+    $display("%t cfgsweep: discard %0d ends at clk_fab edge %0d after the event, so it counts in status frame %0s",
+             $realtime, step, edge_number,
+             ended <= item.first ? $sformatf("%0d", frame) : ended > item.last ? $sformatf("%0d", frame + 1)
+             : $sformatf("%0d or %0d", frame, frame + 1));
+  endtask
+
+  // Each kind of discard alone in a frame
+  task automatic discard_kinds();
+    discard_e kinds [4] = '{DISCARD_HEADER_LAST, DISCARD_COUNT_ZERO, DISCARD_EARLY_LAST, DISCARD_MISSING_LAST};
+    realtime ended [4];
+    int frames [4];
+    foreach (kinds[i]) begin
+      $display("%t cfgsweep: a %s alone in a frame", $realtime, discard_name(kinds[i]));
+      wait_safe(40 * fab_period);
+      frames[i] = board.vsync_count + 1;
+      send_discarded(kinds[i], ended[i]);
+      wait_frames(1);
+    end
+    wait_frames(1);
+    foreach (kinds[i])
+      check_discard_reported(discard_name(kinds[i]), ended[i], frames[i]);
+  endtask
+
+  // Packets that write only indexes above 0x1b are whole.
+  task automatic high_indexes();
+    logic [63:0] values [$];
+    realtime ended;
+    $display("%t cfgsweep: packets that write only indexes above 0x1b", $realtime);
+    values = {64'd7, 64'd8};
+    wait_safe(40 * fab_period);
+    send_packet(REG_LINE_LEAD + 1, values, 0);
+    values.push_back(64'd9);
+    send_packet('hfe, values, 0);
+    ended = last_tlast;
+    wait_frames(2);
+    check_no_discard("packets above 0x1b", ended);
+  endtask
+
+  // A packet with count 0 whose beats span two vsync events counts once, at its tlast.
+  task automatic discard_across_events();
+    logic [63:0] beats [$];
+    bit lasts [$];
+    realtime started;
+    realtime middle;
+    realtime ended;
+    int frame;
+    $display("%t cfgsweep: a packet with count 0 discarded across two vsync events", $realtime);
+    wait_safe(40 * fab_period);
+    beats = {header(REG_BG_COLOR, 0), 64'd11};
+    lasts = {1'b0, 1'b0};
+    stream_beats(beats, lasts);
+    started = $realtime;
+    wait_frames(1);
+    wait_safe(40 * fab_period);
+    beats = {64'd12};
+    lasts = {1'b0};
+    stream_beats(beats, lasts);
+    middle = $realtime;
+    wait_frames(1);
+    wait_safe(40 * fab_period);
+    frame = board.vsync_count + 1;
+    lasts = {1'b1};
+    stream_beats(beats, lasts);
+    ended = board.last_discard;
+    wait_frames(2);
+    check_no_discard("header of the packet across two events", started);
+    check_no_discard("middle of the packet across two events", middle);
+    if (ended < middle)
+      board.fail("the model did not end the packet across two events at its tlast");
+    else
+      check_discard_reported("count 0 across two vsync events", ended, frame);
+  endtask
+
+  // Hold the status stream so that a packet is skipped while a discard waits for it.
+  task automatic discard_over_skip();
+    discard_report_t report;
+    realtime ended;
+    int frame;
+    $display("%t cfgsweep: a discard pending while a status packet is skipped", $realtime);
+    board.skips_allowed = 1;
+    @(vsync_done);
+    status_hold = 1;
+    @(vsync_done);
+    wait_safe(40 * fab_period);
+    frame = board.vsync_count + 1;
+    send_discarded(DISCARD_MISSING_LAST, ended);
+    @(vsync_done);
+    status_hold = 0;
+    wait_frames(3);
+    board.skips_allowed = 0;
+    if (!board.discard_report_of(ended, report) || report.frame <= frame)
+      board.fail($sformatf("status frame %0d, which the discard before it should have met, was not skipped", frame));
+    else
+      $display("%t cfgsweep: status frame %0d skipped with the discard pending", $realtime, frame);
+    check_discard_reported("pending over a skipped packet", ended);
+  endtask
+
   task automatic test_axi();
     small_scene(64, 136, 10, 14, 48);
     bring_up(1.0, 1.25, 2.0, 1.0, 12);
@@ -1678,6 +1952,8 @@
   task automatic test_resets();
     logic [39:0] base;
     bit taken;
+    realtime discarded;
+    discard_report_t report;
     small_scene(64, 136, 10, 14, 48);
     bring_up(1.0, 1.25, 2.0, 1.0, 12);
     first_frames();
@@ -1690,16 +1966,25 @@
     $display("%t resets: rst_core_n alone, a held SLVERR or DECERR beat in the first clk_fab cycle after it",
              $realtime);
     wait_safe(200.0);
+    $display("%t resets: a discarded packet just before rst_core_n, which the reset must keep", $realtime);
+    send_discarded(DISCARD_MISSING_LAST, discarded);
     reset_holding_beats(0, 80);
     wait_frames(5);
     check_counted("rst_core_n", memory.placed_at);
+    check_discard_reported("before rst_core_n", discarded);
 
     $display("%t resets: rst_fab_n alone, a SLVERR or DECERR beat as it takes effect, then every fabric port in the first cycle",
              $realtime);
     wait_safe(400.0);
     decoder1.free_buffer(base);
+    $display("%t resets: a discarded packet just before rst_fab_n, which the reset must clear", $realtime);
+    send_discarded(DISCARD_COUNT_ZERO, discarded);
+    repeat (4) @(posedge clk_fab);
     memory.reset_edge_error = 1;
     reset_fabric(80);
+    if (board.discard_report_of(discarded, report))
+      board.fail($sformatf("the discard before rst_fab_n was reported in status frame %0d, so none was pending",
+                           report.frame));
     if (memory.reset_edge_accepted < 0.0)
       board.fail("the error beat held over the second clk_fab edge of rst_fab_n was not accepted");
     else
@@ -1721,16 +2006,20 @@
       board.fail("the error counts of the first status packet after rst_fab_n were not checked");
     else
       $display("%t resets: the first status packet after rst_fab_n counts no beat taken in the reset", $realtime);
+    check_no_discard("rst_fab_n with a discard pending", discarded);
 
     $display("%t resets: rst_pix_n alone, a held SLVERR or DECERR beat in the first clk_fab cycle after it",
              $realtime);
     wait_safe(200.0);
+    $display("%t resets: a discarded packet just before rst_pix_n, which the reset must keep", $realtime);
+    send_discarded(DISCARD_HEADER_LAST, discarded);
     timing_may_move = 1;
     reset_holding_beats(2, 40);
     wait_locked();
     timing_may_move = 0;
     wait_frames(4);
     check_counted("rst_pix_n", memory.placed_at);
+    check_discard_reported("before rst_pix_n", discarded);
   endtask
 
   // Reset the core or display domain with every beat held from just before it, and let the oldest held beat in, as
@@ -2371,6 +2660,9 @@
              board.saturated_packets);
     if (board.error_packets_checked == 0)
       board.fail("no status packet's error counts were checked");
+    $display("%t %s: discarded-packet flag checked in %0d status packets, set in %0d, over %0d discards", $realtime,
+             test_name, board.discard_flags_checked, board.discard_flags_set,
+             board.discards_seen.sum());
     $display("%t %s: %0d vsync events, %0d pixels checked, %0d notes, %0d errors", $realtime, test_name,
              display_events, pixels_checked, board.notes, board.errors);
     if (board.errors == 0)
diff -ru a/tb/pip_bench_pkg.sv b/tb/pip_bench_pkg.sv
--- a/tb/pip_bench_pkg.sv
+++ b/tb/pip_bench_pkg.sv
@@ -71,8 +71,21 @@
     int frame;
     int skipped;
     int counts [3];
+    bit discarded;
   } error_packet_t;
 
+  typedef struct {
+    realtime accepted;
+    discard_e kind;
+  } discard_t;
+
+  // the flag of a checked status packet and the last edge that its event cycle can end at
+  typedef struct {
+    int frame;
+    realtime through;
+    bit flag;
+  } discard_report_t;
+
   localparam int ERROR_LIMIT = 255;
 
   // Memory regions of 64 MB, one buffer each.
@@ -164,6 +177,16 @@
     int saturated_packets;
     int error_beats_seen;
 
+    // discarded configuration packets, counted by the rule of the error beats
+    config_parser parser;
+    discard_t discards [$];
+    bit discard_carry [$];
+    discard_report_t discard_reports [$];
+    realtime last_discard;
+    int discards_seen [5];
+    int discard_flags_checked;
+    int discard_flags_set;
+
     function new();
       errors = 0;
       notes = 0;
@@ -177,6 +200,11 @@
       decoder[1] = new();
       current = new();
       alternative = new();
+      parser = new();
+      last_discard = -1.0;
+      discard_flags_checked = 0;
+      discard_flags_set = 0;
+      discards_seen = '{default: 0};
       reset_fabric_state();
       fab_in_reset = 0;
       fetch_check_enabled = 1;
@@ -226,6 +254,10 @@
         carry[p].delete();
         carry[p].push_back(0);
       end
+      discards.delete();
+      discard_carry.delete();
+      discard_carry.push_back(0);
+      parser.clear();
       counted_through = -1.0;
       first_packet_checked = 0;
       shadow = reset_registers();
@@ -312,6 +344,22 @@
         $display("%t model packet at %0d of %0d registers", $realtime, first, data.size());
     endfunction
 
+    // Feed one beat accepted at the port to the parser, and keep the tlast of each discarded packet.
+    function void config_beat(logic [63:0] data, bit last, realtime accepted);
+      discard_t item;
+      if (fab_in_reset)
+        return;
+      item.kind = parser.take(data, last);
+      if (item.kind == DISCARD_NONE)
+        return;
+      item.accepted = accepted;
+      discards.push_back(item);
+      last_discard = accepted;
+      discards_seen[int'(item.kind)]++;
+      if (debug)
+        $display("%t model discard: %s", $realtime, discard_name(item.kind));
+    endfunction
+
     // decoder pushes
     function void push_requested(int d, entry_t entry);
       if (decoder[d].full() || waiting[d].size() > 0) begin
@@ -800,6 +848,11 @@
       int kept [$];
       int expected;
       string options;
+      bit settled_discard;
+      bit open_discard;
+      bit flag;
+      bit kept_flags [$];
+      discard_report_t report;
       while (error_packets.size() > 0) begin
         item = error_packets[0];
         if (!event_window(item.frame, forced, first, last, found))
@@ -840,9 +893,42 @@
           if (item.counts[p] == ERROR_LIMIT)
             saturated_packets++;
         end
+
+        // discarded-packet flag, with a discard in the open span taken here or left for the next packet
+        settled_discard = 0;
+        open_discard = 0;
+        foreach (discards[i])
+          if (discards[i].accepted <= first)
+            settled_discard = 1;
+          else if (discards[i].accepted <= last)
+            open_discard = 1;
+        kept_flags.delete();
+        options = "";
+        foreach (discard_carry[c])
+          for (int x = 0; x <= int'(open_discard); x++) begin
+            flag = settled_discard || discard_carry[c] || x[0];
+            options = {options, (options == "") ? "" : " or ", $sformatf("%0d", flag)};
+            if (flag == item.discarded && !flag_kept(kept_flags, open_discard && x == 0))
+              kept_flags.push_back(open_discard && x == 0);
+          end
+        if (kept_flags.size() == 0) begin
+          fail($sformatf("status frame %0d (%0d skipped) has the discarded-packet flag %0d, expected %s", item.frame,
+                         item.skipped, item.discarded, options));
+          kept_flags.push_back(0);
+        end
+        discard_carry = kept_flags;
+        while (discards.size() > 0 && discards[0].accepted <= last)
+          void'(discards.pop_front());
+        report.frame = item.frame;
+        report.through = last;
+        report.flag = item.discarded;
+        discard_reports.push_back(report);
+        discard_flags_checked++;
+        if (item.discarded)
+          discard_flags_set++;
         if (debug || !found)
-          $display("%t status frame %0d counts %0d %0d %0d SLVERR or DECERR beats (event cycle ends %t to %t%0s)",
-                   $realtime, item.frame, item.counts[0], item.counts[1], item.counts[2], first, last,
+          $display("%t status frame %0d counts %0d %0d %0d SLVERR or DECERR beats, discarded-packet flag %0d (event cycle ends %t to %t%0s)",
+                   $realtime, item.frame, item.counts[0], item.counts[1], item.counts[2], item.discarded, first, last,
                    found ? "" : ", placed from the model");
         while (error_beats.size() > 0 && error_beats[0].accepted <= last)
           void'(error_beats.pop_front());
@@ -860,6 +946,23 @@
       return 0;
     endfunction
 
+    function bit flag_kept(bit kept [$], bit value);
+      foreach (kept[i])
+        if (kept[i] == value)
+          return 1;
+      return 0;
+    endfunction
+
+    // Find the first checked packet whose event cycle can end at or after a discard's tlast.
+    function bit discard_report_of(realtime accepted, output discard_report_t report);
+      foreach (discard_reports[i])
+        if (discard_reports[i].through >= accepted) begin
+          report = discard_reports[i];
+          return 1;
+        end
+      return 0;
+    endfunction
+
     // The bench has a later vsync event than frame, so it will never place frame's own.
     function bit event_passed(int frame);
       int last_frame;
@@ -897,9 +1000,9 @@
       for (int i = 0; i < 4; i++)
         counts[i] = beat[4][16 * i +: 16];
       if (debug)
-        $display("%t status frame %0d skipped %0d bases %h %h %h counts %h pixels %0d active %0d flags %0d%0d",
+        $display("%t status frame %0d skipped %0d bases %h %h %h counts %h pixels %0d active %0d flags %0d%0d%0d",
                  $realtime, frame_number, skipped, beat[1][39:0], beat[2][39:0], beat[3][39:0], beat[4], pixels,
-                 active_cycles, beat[6][33], beat[6][32]);
+                 active_cycles, beat[6][34], beat[6][33], beat[6][32]);
 
       if (skipped != 0 && !skips_allowed)
         fail($sformatf("status frame %0d reports %0d skipped packets while the bench always took them",
@@ -912,6 +1015,7 @@
       error_packet.skipped = skipped;
       for (int p = 0; p < 3; p++)
         error_packet.counts[p] = int'(beat[1 + p][47:40]);
+      error_packet.discarded = beat[6][34];
       error_packets.push_back(error_packet);
       settle_error_counts(0);
       if (last_frame_number == 0 && frame_number != 1 && vsync_count <= 2)
