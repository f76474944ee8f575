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
  } frame_record_t;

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
    int status_packets;
    longint active_cycles_seen [$];

    int pushes_waited;
    bit underflow_allowed;
    bit fab_in_reset;
    bit tracker_locked;
    timing_t expected_timing;
    bit timing_change_pending;

    function new();
      errors = 0;
      notes = 0;
      pushes_waited = 0;
      debug = $test$plusargs("debug");
      decoder[0] = new();
      decoder[1] = new();
      current = new();
      alternative = new();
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
      status_packets = 0;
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
    function void reset_fabric_state();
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
        else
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
      if (frame_level && restart_window_start != vsync_count + 1)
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

    function void domain_reset(string name, bit near_event);
      int first;
      first = near_event ? vsync_count : vsync_count + 1;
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

      if (fab_in_reset)
        return;

      resolve_hypotheses();

      if (fetch_strict)
        for (int p = 0; p < 3; p++)
          if (fetch_index[p] != fetch_total[p])
            fail($sformatf("plane %0d fetched %0d of the %0d beats of frame %0d", p, fetch_index[p],
                           fetch_total[p], vsync_count));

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
        $display("%t status frame %0d skipped %0d bases %h %h %h counts %h pixels %0d active %0d flags %0d%0d",
                 $realtime, frame_number, skipped, beat[1][39:0], beat[2][39:0], beat[3][39:0], beat[4], pixels,
                 active_cycles, beat[6][33], beat[6][32]);

      if (skipped != 0)
        fail($sformatf("status frame %0d reports %0d skipped packets while the bench always took them",
                       frame_number, skipped));
      if (last_frame_number != 0 && frame_number != last_frame_number + 1)
        fail($sformatf("status frame number %0d follows %0d", frame_number, last_frame_number));
      if (last_frame_number == 0 && frame_number != 1 && vsync_count <= 2)
        fail($sformatf("first status packet after reset has frame number %0d", frame_number));
      last_frame_number = frame_number;

      if (restarted) begin
        restart_flags_seen++;
        if (frame_number < restart_window_start || frame_number > restart_window_end)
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

      if (record.lines_checked && record.mode != CHECK_RESTART) begin
        if (underflow != record.underflow_seen)
          fail($sformatf("status frame %0d underflow flag %0d, but the output %s the fill colour",
                         frame_number, underflow, record.underflow_seen ? "showed" : "never showed"));
        if (record.stable && !record.underflow_seen) begin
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
