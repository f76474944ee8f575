// ECHIZEN-PIP bench scoreboard

package pip_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pip_model_pkg::*;

  typedef enum int {OWNER_DECODER, OWNER_COMPOSITOR} owner_e;

  typedef enum int {CHECK_STRICT, CHECK_UNDERFLOW, CHECK_RESTART, CHECK_NONE} check_mode_e;

  typedef struct {
    int plane;
    logic [39:0] base;
    int stride;
    int generation;
    owner_e owner;
    bit fetched;
    bit requested;
    bit uncertain;
  } buffer_t;

  typedef struct {
    logic [39:0] base;
    release_kind_e kind;
    logic [39:0] successor;
    int vsync_index;
    bit needs_fetch;
  } expected_release_t;

  typedef struct {
    logic [39:0] base;
    realtime seen;
  } early_release_t;

  typedef struct {
    bit valid;
    check_mode_e mode;
    bit lines_checked;
    bit underflow_seen;
    bit shown [2];
    logic [39:0] base [3];
    int pixels;
    bit stable;
    logic [15:0] counts_at_start [4];
    bit cut_by_core_reset;
    bit late_tail;
  } frame_record_t;

  // A vsync event seen at the ports. The fabric's event cycle ends at one of the clk_fab edges from first to last,
  // so a beat accepted at or before first counts in the packet of the frame that ended, and one after last in the
  // next packet.
  typedef struct {
    realtime toggle;
    realtime rise;
    realtime pair_clock;
    realtime fab_edge [6];
    realtime first;
    realtime last;
    bit crossing;
  } port_event_t;

  typedef struct {
    realtime accepted;
    int plane;
  } error_beat_t;

  typedef struct {
    int frame;
    int skipped;
    int counts [3];
    bit discarded;
  } error_packet_t;

  typedef struct {
    realtime accepted;
    discard_e kind;
  } discard_t;

  // the flag of a checked status packet and the last edge that its event cycle can end at
  typedef struct {
    int frame;
    realtime through;
    bit flag;
  } discard_report_t;

  // figures of a status packet, kept for the phases that judge them
  typedef struct {
    int frame;
    int skipped;
    logic [39:0] gfx_base;
    int pixels;
    longint active;
    bit underflow;
    bit restarted;
  } status_figures_t;

  localparam int ERROR_LIMIT = 255;
  localparam int STATUS_LOG_DEPTH = 256;

  // Memory regions of 64 MB, one buffer each.
  localparam int REGION_SHIFT = 26;

  function automatic int region_of(logic [39:0] address);
    return int'(address >> REGION_SHIFT);
  endfunction

  class scoreboard;
    int errors;
    int notes;
    bit debug;

    register_file_t shadow;
    register_file_t active;
    register_file_t saved_active;
    bit pending;
    bit command_written;
    logic [1:0] command_value;

    decoder_model decoder [2];
    entry_t waiting [2][$];
    expected_release_t expected [2][$];
    early_release_t early [2][$];

    buffer_t buffers [int];

    frame_model current;
    frame_model alternative;
    bit alternative_valid;
    bit uncertain_apply;
    bit primary_matches;
    bit alternative_matches;
    int sweep_outcome;

    bit fetch_strict;
    bit fetch_check_enabled;
    int fetch_index [3];
    int fetch_total [3];
    bit fetch_error_reported [3];

    int vsync_count;
    int lenient_until;
    frame_record_t records [int];
    int last_frame_number;
    int restart_window_start;
    int restart_window_end;
    int restart_flags_seen;
    int restart_allowed_until;
    bit restart_window_held;
    int status_packets;
    int packets_skipped;
    status_figures_t status_log [$];
    longint active_cycles_seen [$];
    int cut_figures_kept;
    int cut_figures_lost;

    int pushes_waited;
    bit underflow_allowed;

    // pushes acknowledged near a vsync event, placed by the clk_fab edge of their push_ack
    bit edge_pushes;
    entry_t edge_entries [2][$];
    realtime edge_acks [2][$];
    realtime release_seen [int];
    int edge_before;
    int edge_after;
    int edge_close;
    bit fab_in_reset;
    realtime fab_reset_end = -1000.0;
    bit tracker_locked;
    timing_t expected_timing;
    bit timing_change_pending;
    realtime pix_period = 1.0;

    // error beats and the packets that count them
    error_beat_t error_beats [$];
    port_event_t port_events [$];
    realtime event_times [int];
    bit event_from_fetch [int];
    bit next_event_from_fetch;
    error_packet_t error_packets [$];
    int carry [3][$];
    realtime counted_through;
    bit first_packet_checked;
    bit skips_allowed;
    bit late_tail_next;
    int error_packets_checked;
    int error_packets_counting [3];
    int saturated_packets;
    int error_beats_seen;

    // discarded configuration packets, counted by the rule of the error beats
    config_parser parser;
    discard_t discards [$];
    bit discard_carry [$];
    discard_report_t discard_reports [$];
    realtime last_discard;
    int discards_seen [5];
    int discard_flags_checked;
    int discard_flags_set;

    function new();
      errors = 0;
      notes = 0;
      pushes_waited = 0;
      edge_pushes = 0;
      edge_before = 0;
      edge_after = 0;
      edge_close = 0;
      debug = $test$plusargs("debug");
      decoder[0] = new();
      decoder[1] = new();
      current = new();
      alternative = new();
      parser = new();
      last_discard = -1.0;
      discard_flags_checked = 0;
      discard_flags_set = 0;
      discards_seen = '{default: 0};
      reset_fabric_state();
      fab_in_reset = 0;
      fetch_check_enabled = 1;
      underflow_allowed = 0;
      tracker_locked = 0;
      lenient_until = 2;
      expected_timing = display_timing(active);
      timing_change_pending = 0;
      restart_window_start = -1;
      restart_window_end = -1;
      restart_flags_seen = 0;
      restart_allowed_until = -1;
      restart_window_held = 0;
      status_packets = 0;
      packets_skipped = 0;
      skips_allowed = 0;
      late_tail_next = 0;
      next_event_from_fetch = 0;
      error_packets_checked = 0;
      error_packets_counting = '{0, 0, 0};
      saturated_packets = 0;
      error_beats_seen = 0;
    endfunction

    // reporting
    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("%t BENCH ERROR %s", $realtime, message);
      if (errors == 30)
        $display("%t further errors are counted but not printed", $realtime);
    endfunction

    function void note(string message);
      notes++;
      $display("%t note: %s", $realtime, message);
    endfunction

    // fabric state after rst_fab_n
    // The counts of packets already taken whole are checked first. rst_fab_n clears the rest.
    function void reset_fabric_state();
      settle_error_counts(1);
      error_beats.delete();
      error_packets.delete();
      event_times.delete();
      event_from_fetch.delete();
      for (int p = 0; p < 3; p++) begin
        carry[p].delete();
        carry[p].push_back(0);
      end
      discards.delete();
      discard_carry.delete();
      discard_carry.push_back(0);
      parser.clear();
      counted_through = -1.0;
      first_packet_checked = 0;
      shadow = reset_registers();
      active = reset_registers();
      pending = 0;
      command_written = 0;
      command_value = '0;
      for (int d = 0; d < 2; d++) begin
        decoder[d].clear();
        waiting[d].delete();
        expected[d].delete();
        early[d].delete();
        edge_entries[d].delete();
        edge_acks[d].delete();
      end
      current.regs = active;
      current.shown[0] = 0;
      current.shown[1] = 0;
      current.decode();
      alternative_valid = 0;
      uncertain_apply = 0;
      fetch_strict = 0;
      vsync_count = 0;
      records.delete();
      status_log.delete();
      last_frame_number = 0;
    endfunction

    // buffer registry
    function void add_buffer(int plane, logic [39:0] base, int stride, owner_e owner);
      buffer_t buffer;
      buffer.plane = plane;
      buffer.base = base;
      buffer.stride = stride;
      buffer.generation = 1;
      buffer.owner = owner;
      buffer.fetched = 0;
      buffer.requested = 0;
      buffer.uncertain = 0;
      buffers[region_of(base)] = buffer;
    endfunction

    function bit find_buffer(logic [39:0] address, output buffer_t buffer);
      int region;
      region = region_of(address);
      if (!buffers.exists(region))
        return 0;
      buffer = buffers[region];
      return address >= buffer.base;
    endfunction

    // Scramble the contents, as a decoder overwrites a buffer that it owns again.
    function void give_back(logic [39:0] base);
      int region;
      region = region_of(base);
      buffers[region].owner = OWNER_DECODER;
      buffers[region].generation++;
      buffers[region].uncertain = 0;
    endfunction

    function int new_content(logic [39:0] base);
      int region;
      region = region_of(base);
      buffers[region].generation++;
      return buffers[region].generation;
    endfunction

    function owner_e owner_of(logic [39:0] base);
      return buffers[region_of(base)].owner;
    endfunction

    // configuration
    function void packet_accepted(int first, logic [63:0] data [$]);
      for (int k = 0; k < data.size(); k++) begin
        if (first + k >= REGISTER_COUNT)
          continue;
        shadow[first + k] = data[k] & register_mask(first + k);
        if (first + k == REG_COMMAND) begin
          command_written = 1;
          command_value = data[k][1:0];
        end
      end
      pending = 1;
      if (debug)
        $display("%t model packet at %0d of %0d registers", $realtime, first, data.size());
    endfunction

    // Feed one beat accepted at the port to the parser, and keep the tlast of each discarded packet.
    function void config_beat(logic [63:0] data, bit last, realtime accepted);
      discard_t item;
      if (fab_in_reset)
        return;
      item.kind = parser.take(data, last);
      if (item.kind == DISCARD_NONE)
        return;
      item.accepted = accepted;
      discards.push_back(item);
      last_discard = accepted;
      discards_seen[int'(item.kind)]++;
      if (debug)
        $display("%t model discard: %s", $realtime, discard_name(item.kind));
    endfunction

    // decoder pushes
    function void push_requested(int d, entry_t entry);
      if (decoder[d].full() || waiting[d].size() > 0) begin
        waiting[d].push_back(entry);
        pushes_waited++;
      end
    endfunction

    function void push_acknowledged(int d, entry_t entry);
      int region;
      foreach (waiting[d][i])
        if (waiting[d][i].base == entry.base) begin
          fail($sformatf("decoder %0d took the push of %h while its table was full", d, entry.base));
          waiting[d].delete(i);
          break;
        end
      if (!decoder[d].holds(entry.base)) begin
        if (decoder[d].full())
          fail($sformatf("decoder %0d took the push of %h into a full table", d, entry.base));
        else if (edge_pushes) begin
          edge_entries[d].push_back(entry);
          edge_acks[d].push_back($realtime);
        end else
          decoder[d].push(entry);
      end
      region = region_of(entry.base);
      buffers[region].owner = OWNER_COMPOSITOR;
      buffers[region].fetched = 0;
      buffers[region].requested = 0;
      buffers[region].generation = entry.generation;
    endfunction

    function bit table_full(int d);
      return decoder[d].full() || waiting[d].size() > 0;
    endfunction

    function int table_count(int d);
      return decoder[d].entries.size() + waiting[d].size();
    endfunction

    // releases
    function void release_observed(int d, logic [39:0] base);
      buffer_t buffer;
      if (debug)
        $display("%t decoder %0d release of %h", $realtime, d, base);
      if (fab_in_reset)
        return;
      release_seen[region_of(base)] = $realtime;
      if (!find_buffer(base, buffer) || buffer.plane != d) begin
        fail($sformatf("decoder %0d release of %h, which is none of its buffers", d, base));
        return;
      end
      if (buffer.uncertain) begin
        note($sformatf("decoder %0d release of %h, pushed as the reset ended, so it had been taken", d, base));
        give_back(base);
        return;
      end
      if (buffer.owner != OWNER_COMPOSITOR) begin
        fail($sformatf("decoder %0d release of %h, which the decoder already owns", d, base));
        return;
      end
      if (!match_release(d, base)) begin
        early_release_t item;
        item.base = base;
        item.seen = $realtime;
        early[d].push_back(item);
      end
      give_back(base);
    endfunction

    function bit match_release(int d, logic [39:0] base);
      foreach (expected[d][i]) begin
        if (expected[d][i].base != base)
          continue;
        if (expected[d][i].kind == RELEASE_REPLACED) begin
          foreach (expected[d][j])
            if (j != i && expected[d][j].vsync_index == expected[d][i].vsync_index
                && expected[d][j].kind != RELEASE_REPLACED)
              fail($sformatf("decoder %0d released the replaced frame %h before the drop %h",
                             d, base, expected[d][j].base));
        end
        expected[d].delete(i);
        return 1;
      end
      return 0;
    endfunction

    // A replaced frame may only be offered back once an AR of its successor has been presented.
    function void release_requested(int d, logic [39:0] base);
      if (fab_in_reset)
        return;
      foreach (expected[d][i])
        if (expected[d][i].base == base && expected[d][i].kind == RELEASE_REPLACED && expected[d][i].needs_fetch
            && !buffers[region_of(expected[d][i].successor)].requested)
          fail($sformatf("decoder %0d rel_req for %h before any AR of its successor %h", d, base,
                         expected[d][i].successor));
    endfunction

    function void axi_offer(int id, logic [39:0] address);
      int region;
      region = region_of(address);
      if (buffers.exists(region))
        buffers[region].requested = 1;
    endfunction

    function void settle_releases();
      for (int d = 0; d < 2; d++) begin
        foreach (early[d][i])
          if (!match_release(d, early[d][i].base))
            fail($sformatf("decoder %0d release of %h that no vsync event called for", d, early[d][i].base));
        early[d].delete();
        foreach (expected[d][i])
          if (expected[d][i].vsync_index < vsync_count - 2 && vsync_count > lenient_until) begin
            fail($sformatf("decoder %0d never released %h (vsync %0d)", d, expected[d][i].base,
                           expected[d][i].vsync_index));
            expected[d][i].vsync_index = vsync_count;
          end
      end
    endfunction

    // AXI reads
    function void axi_request(int id, logic [39:0] address, int length);
      buffer_t buffer;
      logic [39:0] beat_address;
      logic [39:0] want;
      if (id > 2) begin
        fail($sformatf("AR with ARID %0d", id));
        return;
      end
      for (int b = 0; b <= length; b++) begin
        beat_address = address + 40'(32 * b);
        if (!find_buffer(beat_address, buffer)) begin
          fail($sformatf("AR beat %h (ARID %0d) outside every buffer", beat_address, id));
          return;
        end
        if (buffer.plane != id)
          fail($sformatf("AR beat %h with ARID %0d reads a buffer of plane %0d", beat_address, id, buffer.plane));
        if (buffer.owner != OWNER_COMPOSITOR)
          fail($sformatf("AR beat %h (ARID %0d) reads a buffer that the decoder owns", beat_address, id));
        if (debug && !buffers[region_of(beat_address)].fetched)
          $display("%t first fetch of %h (ARID %0d)", $realtime, buffer.base, id);
        buffers[region_of(beat_address)].fetched = 1;
        if (!fetch_strict)
          continue;
        if (fetch_index[id] >= fetch_total[id]) begin
          if (!fetch_error_reported[id])
            fail($sformatf("plane %0d fetched %h beyond its %0d beats", id, beat_address, fetch_total[id]));
          fetch_error_reported[id] = 1;
          continue;
        end
        want = current.fetch_address(id, fetch_index[id]);
        if (beat_address != want && !fetch_error_reported[id]) begin
          fail($sformatf("plane %0d fetch beat %0d at %h, expected %h", id, fetch_index[id], beat_address, want));
          fetch_error_reported[id] = 1;
        end
        fetch_index[id]++;
      end
    endfunction

    // frame records
    function void record_frame(int index, check_mode_e mode, bit stable);
      frame_record_t record;
      record.valid = 1;
      record.mode = mode;
      record.lines_checked = 0;
      record.underflow_seen = 0;
      for (int p = 0; p < 3; p++)
        record.base[p] = current.base[p];
      record.shown[0] = decoder[0].shown_valid;
      record.shown[1] = decoder[1].shown_valid;
      record.pixels = 2 * current.timing.h_active * current.timing.v_active;
      record.stable = stable;
      record.cut_by_core_reset = 0;
      record.late_tail = late_tail_next;
      late_tail_next = 0;
      record.counts_at_start[0] = decoder[0].repeats;
      record.counts_at_start[1] = decoder[0].drops;
      record.counts_at_start[2] = decoder[1].repeats;
      record.counts_at_start[3] = decoder[1].drops;
      records[index] = record;
    endfunction

    function check_mode_e current_mode();
      if (!records.exists(vsync_count + 1))
        return CHECK_NONE;
      return records[vsync_count + 1].mode;
    endfunction

    function void mark_lines_checked();
      if (records.exists(vsync_count + 1))
        records[vsync_count + 1].lines_checked = 1;
    endfunction

    // A missing line mark restarts the frame, and the next frame must be whole again.
    function void mark_fill(bit frame_level);
      if (!records.exists(vsync_count + 1))
        return;
      records[vsync_count + 1].underflow_seen = 1;
      if (frame_level && restart_window_start != vsync_count + 1 && !restart_window_held)
        begin_restart(vsync_count + 1, 0);
    endfunction

    // Let active pixels show the fill colour until the block resumes after a restart.
    function void begin_restart(int frame_index, int lenient_frames);
      if (lenient_until < frame_index + lenient_frames)
        lenient_until = frame_index + lenient_frames;
      restart_window_start = frame_index;
      restart_window_end = frame_index + 2 + lenient_frames;
      restart_flags_seen = 0;
      for (int i = frame_index + 1; i <= lenient_until; i++)
        if (records.exists(i))
          records[i].mode = CHECK_RESTART;
    endfunction

    // Keep frames lenient, and the restart flag due, past a reset longer than a frame.
    function void extend_restart(int frame_index, int lenient_frames);
      if (lenient_until < frame_index + lenient_frames)
        lenient_until = frame_index + lenient_frames;
      if (restart_window_end < frame_index + 2 + lenient_frames)
        restart_window_end = frame_index + 2 + lenient_frames;
      for (int i = frame_index; i <= lenient_until; i++)
        if (records.exists(i))
          records[i].mode = CHECK_RESTART;
    endfunction

    // Sort the pushes acknowledged since the last event into those before the event and those after it. A push
    // whose push_ack rose at or after the clk_fab edge that ends the event's cycle is not in the table at the
    // event. Between the two edges of a close crossing, the block's own release or fetch of the buffer tells.
    function void place_edge_pushes(int d, int frame, ref entry_t after [$]);
      port_event_t item;
      bit found;
      bit earlier;
      int region;
      found = event_placed(frame, item);
      foreach (edge_entries[d][i]) begin
        region = region_of(edge_entries[d][i].base);
        if (!found) begin
          fail($sformatf("decoder %0d push of %h met a vsync event that was not placed at the ports", d,
                         edge_entries[d][i].base));
          earlier = 1;
        end else if (edge_acks[d][i] < item.first) begin
          earlier = 1;
        end else if (edge_acks[d][i] >= item.last) begin
          earlier = 0;
        end else begin
          earlier = (release_seen.exists(region) && release_seen[region] > item.toggle) || buffers[region].requested;
          edge_close++;
          note($sformatf("decoder %0d push_ack at %t meets a close crossing, taken as %0s the event", d,
                         edge_acks[d][i], earlier ? "before" : "after"));
        end
        if (earlier) begin
          decoder[d].push(edge_entries[d][i]);
          edge_before++;
        end else begin
          after.push_back(edge_entries[d][i]);
          edge_after++;
        end
      end
      edge_entries[d].delete();
      edge_acks[d].delete();
    endfunction

    function void domain_reset(string name, bit near_event);
      int first;
      first = near_event ? vsync_count : vsync_count + 1;
      if (near_event && name == "rst_core_n" && records.exists(vsync_count)
          && records[vsync_count].mode == CHECK_STRICT)
        records[vsync_count].cut_by_core_reset = 1;
      begin_restart(first, 2);
      for (int i = first; i <= vsync_count + 1; i++)
        if (records.exists(i))
          records[i].mode = CHECK_RESTART;
      fetch_strict = 0;
      note($sformatf("%s reset, restart expected", name));
    endfunction

    // vsync event
    function void vsync_event(bit on_time);
      bit flush [2];
      logic [63:0] load_time [2];
      timing_t previous_timing;
      bit stable;
      check_mode_e mode;
      expected_release_t item;
      entry_t after [2][$];

      if (fab_in_reset)
        return;

      resolve_hypotheses();

      event_times[vsync_count + 1] = $realtime;
      event_from_fetch[vsync_count + 1] = next_event_from_fetch;
      next_event_from_fetch = 0;

      if (fetch_strict)
        for (int p = 0; p < 3; p++)
          if (fetch_index[p] != fetch_total[p])
            fail($sformatf("plane %0d fetched %0d of the %0d beats of frame %0d", p, fetch_index[p],
                           fetch_total[p], vsync_count));

      for (int d = 0; d < 2; d++)
        place_edge_pushes(d, vsync_count + 1, after[d]);

      vsync_count++;
      previous_timing = display_timing(active);

      flush[0] = 0;
      flush[1] = 0;
      saved_active = active;
      alternative_valid = 0;
      if (pending && uncertain_apply) begin
        alternative_valid = 1;
        alternative.regs = active;
      end
      if (pending) begin
        active = shadow;
        active[REG_COMMAND] = '0;
        if (command_written) begin
          flush[0] = command_value[0];
          flush[1] = command_value[1];
        end
        command_written = 0;
        pending = 0;
      end
      uncertain_apply = 0;
      load_time[0] = active[REG_DTIME0];
      load_time[1] = active[REG_DTIME1];

      for (int d = 0; d < 2; d++) begin
        decoder[d].vsync(flush[d], load_time[d], active[REG_FRAME_DUR0 + d][31:0], vsync_count);
        foreach (after[d][i])
          decoder[d].push(after[d][i]);
        while (waiting[d].size() > 0 && !decoder[d].full())
          decoder[d].push(waiting[d].pop_front());
      end

      current.regs = active;
      for (int d = 0; d < 2; d++) begin
        current.shown[d] = decoder[d].shown_valid;
        current.base[d] = decoder[d].shown.base;
        current.generation[d] = decoder[d].shown.generation;
      end
      current.generation[PLANE_GFX] = buffers.exists(region_of(active[REG_GFX_BASE][39:0]))
                                    ? buffers[region_of(active[REG_GFX_BASE][39:0])].generation : 0;
      current.decode();
      if (alternative_valid) begin
        alternative.shown = current.shown;
        alternative.base = current.base;
        alternative.generation = current.generation;
        alternative.decode();
        alternative.base[PLANE_GFX] = current.base[PLANE_GFX];
        primary_matches = 1;
        alternative_matches = 1;
      end

      for (int d = 0; d < 2; d++) begin
        foreach (decoder[d].releases[i]) begin
          item.base = decoder[d].releases[i].base;
          item.kind = decoder[d].releases[i].kind;
          item.successor = decoder[d].releases[i].successor;
          item.vsync_index = vsync_count;
          item.needs_fetch = decoder[d].releases[i].kind == RELEASE_REPLACED && current.fetched(d);
          expected[d].push_back(item);
        end
        decoder[d].releases.delete();
      end
      settle_releases();
      settle_error_counts(0);
      if (debug)
        $display("%t model vsync %0d: shown %h %h, tables %0d %0d, times %0d %0d, counts %0d %0d %0d %0d", $realtime,
                 vsync_count, decoder[0].shown.base, decoder[1].shown.base, decoder[0].entries.size(),
                 decoder[1].entries.size(), decoder[0].display_time, decoder[1].display_time, decoder[0].repeats,
                 decoder[0].drops, decoder[1].repeats, decoder[1].drops);

      stable = same_timing(previous_timing, current.timing);
      if (!stable) begin
        expected_timing = current.timing;
        timing_change_pending = 1;
      end
      mode = (vsync_count + 1 <= lenient_until) ? CHECK_RESTART
           : underflow_allowed ? CHECK_UNDERFLOW : CHECK_STRICT;
      if (!on_time || alternative_valid)
        stable = 0;
      record_frame(vsync_count + 1, mode, stable);

      fetch_strict = fetch_check_enabled && on_time && tracker_locked && stable && !alternative_valid && mode == CHECK_STRICT;
      for (int p = 0; p < 3; p++) begin
        fetch_index[p] = 0;
        fetch_total[p] = current.fetch_beats(p);
        fetch_error_reported[p] = 0;
      end
    endfunction

    // Pick the outcome of a packet whose tlast met the vsync event.
    function void resolve_hypotheses();
      if (!alternative_valid)
        return;
      if (primary_matches && !alternative_matches) begin
        sweep_outcome = 1;
      end else if (alternative_matches && !primary_matches) begin
        sweep_outcome = 2;
        shadow = active;
        active = saved_active;
        pending = 1;
      end else begin
        sweep_outcome = 3;
        fail("the swept packet left both outcomes possible");
      end
      alternative_valid = 0;
    endfunction

    // error beats
    function void error_beat(int plane, realtime accepted);
      error_beat_t item;
      if (fab_in_reset)
        return;
      if (plane > 2) begin
        fail($sformatf("error beat with RID %0d", plane));
        return;
      end
      item.accepted = accepted;
      item.plane = plane;
      error_beats.push_back(item);
      error_beats_seen++;
    endfunction

    function void port_event(port_event_t item);
      port_events.push_back(item);
      while (port_events.size() > 16)
        void'(port_events.pop_front());
      settle_error_counts(0);
    endfunction

    // Find the port event of the model's event of frame. The model takes each event within 48 pair clocks of
    // the span from the event's clk_pix edge to the rise of pix_vsync.
    function bit event_placed(int frame, output port_event_t item);
      realtime model;
      if (!event_times.exists(frame))
        return 0;
      model = event_times[frame];
      foreach (port_events[i])
        if (model >= port_events[i].toggle - 48 * port_events[i].pair_clock
            && model <= port_events[i].rise + 48 * port_events[i].pair_clock) begin
          item = port_events[i];
          return 1;
        end
      return 0;
    endfunction

    // Give the span in which the event of frame ends its fabric cycle, once it is known. An event that never
    // shows at the ports, such as the first after reset, is given a wide span around the model's event, and one
    // that the model took from the first fetch cannot lie after it.
    function bit event_window(int frame, bit forced, output realtime first, output realtime last,
                              output bit found);
      port_event_t item;
      realtime model;
      realtime wait_span;
      found = event_placed(frame, item);
      if (found) begin
        first = item.first;
        last = item.last;
        return 1;
      end
      if (!event_times.exists(frame))
        return forced || event_passed(frame);
      model = event_times[frame];
      wait_span = (expected_timing.h_sync_start + 64) * pix_period;
      if (!forced && $realtime < model + wait_span)
        return 0;
      last = event_from_fetch[frame] ? model : model + wait_span;
      first = model - wait_span;
      return 1;
    endfunction

    // Check each packet's error counts, oldest first, once its vsync event is placed. Beats of skipped packets
    // are in the span of the next packet sent. A beat between first and last of the packet's own event may count
    // in this packet or in the next one sent, and carry holds the numbers of such beats that are still owed.
    function void settle_error_counts(bit forced);
      realtime first;
      realtime last;
      bit found;
      error_packet_t item;
      int settled [3];
      int open_beats [3];
      int kept [$];
      int expected;
      string options;
      bit settled_discard;
      bit open_discard;
      bit flag;
      bit kept_flags [$];
      discard_report_t report;
      while (error_packets.size() > 0) begin
        item = error_packets[0];
        if (!event_window(item.frame, forced, first, last, found))
          return;
        void'(error_packets.pop_front());
        if (!event_times.exists(item.frame)) begin
          note($sformatf("status frame %0d has no vsync event in the bench, so its error counts are not checked",
                         item.frame));
          continue;
        end
        settled = '{0, 0, 0};
        open_beats = '{0, 0, 0};
        foreach (error_beats[i])
          if (error_beats[i].accepted <= first)
            settled[error_beats[i].plane]++;
          else if (error_beats[i].accepted <= last)
            open_beats[error_beats[i].plane]++;
        for (int p = 0; p < 3; p++) begin
          kept.delete();
          options = "";
          foreach (carry[p][c])
            for (int x = 0; x <= open_beats[p]; x++) begin
              expected = settled[p] + carry[p][c] + x;
              if (expected > ERROR_LIMIT)
                expected = ERROR_LIMIT;
              options = {options, (options == "") ? "" : " or ", $sformatf("%0d", expected)};
              if (expected == item.counts[p] && !owed_already(kept, open_beats[p] - x))
                kept.push_back(open_beats[p] - x);
            end
          if (kept.size() == 0) begin
            fail($sformatf("status frame %0d (%0d skipped) counts %0d %s error beats, expected %s", item.frame,
                           item.skipped, item.counts[p], plane_name(p), options));
            kept.push_back(0);
          end
          carry[p] = kept;
          if (item.counts[p] > 0)
            error_packets_counting[p]++;
          if (item.counts[p] == ERROR_LIMIT)
            saturated_packets++;
        end

        // discarded-packet flag, with a discard in the open span taken here or left for the next packet
        settled_discard = 0;
        open_discard = 0;
        foreach (discards[i])
          if (discards[i].accepted <= first)
            settled_discard = 1;
          else if (discards[i].accepted <= last)
            open_discard = 1;
        kept_flags.delete();
        options = "";
        foreach (discard_carry[c])
          for (int x = 0; x <= int'(open_discard); x++) begin
            flag = settled_discard || discard_carry[c] || x[0];
            options = {options, (options == "") ? "" : " or ", $sformatf("%0d", flag)};
            if (flag == item.discarded && !flag_kept(kept_flags, open_discard && x == 0))
              kept_flags.push_back(open_discard && x == 0);
          end
        if (kept_flags.size() == 0) begin
          fail($sformatf("status frame %0d (%0d skipped) has the discarded-packet flag %0d, expected %s", item.frame,
                         item.skipped, item.discarded, options));
          kept_flags.push_back(0);
        end
        discard_carry = kept_flags;
        while (discards.size() > 0 && discards[0].accepted <= last)
          void'(discards.pop_front());
        report.frame = item.frame;
        report.through = last;
        report.flag = item.discarded;
        discard_reports.push_back(report);
        discard_flags_checked++;
        if (item.discarded)
          discard_flags_set++;
        if (debug || !found)
          $display("%t status frame %0d counts %0d %0d %0d SLVERR or DECERR beats, discarded-packet flag %0d (event cycle ends %t to %t%0s)",
                   $realtime, item.frame, item.counts[0], item.counts[1], item.counts[2], item.discarded, first, last,
                   found ? "" : ", placed from the model");
        while (error_beats.size() > 0 && error_beats[0].accepted <= last)
          void'(error_beats.pop_front());
        counted_through = last;
        if (item.frame == 1)
          first_packet_checked = 1;
        error_packets_checked++;
      end
    endfunction

    function bit owed_already(int kept [$], int value);
      foreach (kept[i])
        if (kept[i] == value)
          return 1;
      return 0;
    endfunction

    function bit flag_kept(bit kept [$], bit value);
      foreach (kept[i])
        if (kept[i] == value)
          return 1;
      return 0;
    endfunction

    // Find the first checked packet whose event cycle can end at or after a discard's tlast.
    function bit discard_report_of(realtime accepted, output discard_report_t report);
      foreach (discard_reports[i])
        if (discard_reports[i].through >= accepted) begin
          report = discard_reports[i];
          return 1;
        end
      return 0;
    endfunction

    // The bench has a later vsync event than frame, so it will never place frame's own.
    function bit event_passed(int frame);
      int last_frame;
      if (event_times.num() == 0)
        return 0;
      void'(event_times.last(last_frame));
      return last_frame > frame;
    endfunction

    function string plane_name(int plane);
      return (plane == PLANE_MAIN) ? "main" : (plane == PLANE_INSET) ? "inset" : "graphics";
    endfunction

    // Find the last packet sent on a frame since rst_fab_n.
    function bit status_of(int frame, output status_figures_t figures);
      for (int i = status_log.size() - 1; i >= 0; i--)
        if (status_log[i].frame == frame) begin
          figures = status_log[i];
          return 1;
        end
      return 0;
    endfunction

    // status packets
    function void status_packet(logic [63:0] beat [7]);
      int frame_number;
      int skipped;
      frame_record_t record;
      logic [15:0] counts [4];
      logic [15:0] earlier [4];
      logic [15:0] later [4];
      longint active_cycles;
      int pixels;
      bit restarted;
      bit underflow;
      error_packet_t error_packet;
      status_figures_t figures;

      status_packets++;
      frame_number = int'(beat[0][31:0]);
      skipped = int'(beat[0][47:32]);
      pixels = int'(beat[5][31:0]);
      active_cycles = longint'(beat[6][31:0]);
      underflow = beat[6][32];
      restarted = beat[6][33];
      for (int i = 0; i < 4; i++)
        counts[i] = beat[4][16 * i +: 16];
      if (debug)
        $display("%t status frame %0d skipped %0d bases %h %h %h counts %h pixels %0d active %0d flags %0d%0d%0d",
                 $realtime, frame_number, skipped, beat[1][39:0], beat[2][39:0], beat[3][39:0], beat[4], pixels,
                 active_cycles, beat[6][34], beat[6][33], beat[6][32]);

      figures.frame = frame_number;
      figures.skipped = skipped;
      figures.gfx_base = beat[3][39:0];
      figures.pixels = pixels;
      figures.active = active_cycles;
      figures.underflow = underflow;
      figures.restarted = restarted;
      status_log.push_back(figures);
      if (status_log.size() > STATUS_LOG_DEPTH)
        void'(status_log.pop_front());
      packets_skipped += skipped;

      if (skipped != 0 && !skips_allowed)
        fail($sformatf("status frame %0d reports %0d skipped packets while the bench always took them",
                       frame_number, skipped));
      if (last_frame_number != 0 && frame_number != last_frame_number + 1 + skipped)
        fail($sformatf("status frame number %0d with %0d skipped follows %0d", frame_number, skipped,
                       last_frame_number));

      error_packet.frame = frame_number;
      error_packet.skipped = skipped;
      for (int p = 0; p < 3; p++)
        error_packet.counts[p] = int'(beat[1 + p][47:40]);
      error_packet.discarded = beat[6][34];
      error_packets.push_back(error_packet);
      settle_error_counts(0);
      if (last_frame_number == 0 && frame_number != 1 && vsync_count <= 2)
        fail($sformatf("first status packet after reset has frame number %0d", frame_number));
      last_frame_number = frame_number;

      if (restarted) begin
        restart_flags_seen++;
        if ((frame_number < restart_window_start || frame_number > restart_window_end)
            && frame_number > restart_allowed_until)
          fail($sformatf("status frame %0d has the restart flag without a restart", frame_number));
      end
      if (frame_number == restart_window_end && restart_window_start >= 0 && restart_flags_seen == 0
          && !fab_in_reset) begin
        fail($sformatf("no status packet of frames %0d to %0d has the restart flag", restart_window_start,
                       restart_window_end));
        restart_window_start = -1;
      end

      if (!records.exists(frame_number))
        return;
      record = records[frame_number];

      for (int d = 0; d < 2; d++)
        if (record.shown[d] && beat[1 + d][39:0] != record.base[d])
          fail($sformatf("status frame %0d plane %0d base %h, expected %h", frame_number, d,
                         beat[1 + d][39:0], record.base[d]));
      if (beat[3][39:0] != record.base[PLANE_GFX])
        fail($sformatf("status frame %0d graphics base %h, expected %h", frame_number, beat[3][39:0],
                       record.base[PLANE_GFX]));

      // The packet may count the selection of its own vsync event or not, so both totals are accepted.
      if (records.exists(frame_number + 1) && record.mode == CHECK_STRICT) begin
        earlier = record.counts_at_start;
        later = records[frame_number + 1].counts_at_start;
        if (counts != earlier && counts != later)
          fail($sformatf("status frame %0d repeats and drops %h, expected %h or %h", frame_number,
                         {counts[3], counts[2], counts[1], counts[0]},
                         {earlier[3], earlier[2], earlier[1], earlier[0]}, {later[3], later[2], later[1], later[0]}));
      end

      // A core reset just after the event may lose the figures of the frame that ended, but not one of the two alone,
      // because both cross to the fabric as one bundle.
      if (record.cut_by_core_reset && record.lines_checked && record.stable && !record.underflow_seen) begin
        if (pixels == 0 && active_cycles == 0)
          cut_figures_lost++;
        else if (pixels == record.pixels && active_cycles >= pixels)
          cut_figures_kept++;
        else
          fail($sformatf("status frame %0d, ended before rst_core_n, issued %0d pixels in %0d active cycles%0s",
                         frame_number, pixels, active_cycles,
                         $sformatf(", expected %0d pixels or neither figure", record.pixels)));
      end

      if (record.lines_checked && record.mode != CHECK_RESTART) begin
        if (underflow != record.underflow_seen)
          fail($sformatf("status frame %0d underflow flag %0d, but the output %s the fill colour",
                         frame_number, underflow, record.underflow_seen ? "showed" : "never showed"));
        if (record.stable && !record.underflow_seen && !record.late_tail) begin
          if (pixels != record.pixels)
            fail($sformatf("status frame %0d issued %0d pixels, expected %0d", frame_number, pixels, record.pixels));
          if (active_cycles < pixels)
            fail($sformatf("status frame %0d counts %0d active cycles for %0d pixels", frame_number,
                           active_cycles, pixels));
          active_cycles_seen.push_back(active_cycles);
        end
      end
    endfunction

  endclass

  scoreboard board;

  function automatic scoreboard get_board();
    if (board == null)
      board = new();
    return board;
  endfunction

endpackage
