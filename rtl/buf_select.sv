// Frame buffer selector

module buf_select #(
  parameter int TABLE_DEPTH = 8
) (
  input  logic        clk_fab,
  input  logic        fab_rst_n,

  // frame settings
  input  logic        vsync_event,
  input  logic        frame_start,
  input  logic [1:0]  flush,
  input  logic [63:0] dtime0,
  input  logic [63:0] dtime1,
  input  logic [31:0] frame_dur0,
  input  logic [31:0] frame_dur1,

  // selection result
  output logic        select_done,
  output logic [39:0] shown_base [2],
  output logic [1:0]  shown_valid,
  output logic [15:0] repeat_count [2],
  output logic [15:0] drop_count [2],

  // pushes from the decoder ports
  input  logic [1:0]  push_valid,
  input  logic [39:0] push_base [2],
  input  logic [63:0] push_ts [2],
  output logic [1:0]  push_taken,

  // releases to the decoder ports
  output logic [1:0]  rel_valid,
  output logic [39:0] rel_base [2],
  input  logic [1:0]  rel_done,

  // the shown frame's fetch has begun, or it will not be fetched
  input  logic [1:0]  replace_ok
);

  localparam int INDEX_BITS = $clog2(TABLE_DEPTH);
  localparam int COUNT_BITS = $clog2(TABLE_DEPTH + 1);
  localparam int PAIRS = TABLE_DEPTH * (TABLE_DEPTH - 1) / 2;

  // bit of the age matrix that holds "entry i was pushed after entry j", for i < j
  function automatic int pair_bit(int i, int j);
    return i * TABLE_DEPTH - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic                   carry_step;
  logic                   scan_run;
  logic                   scan_phase;
  logic                   scan_last;
  logic [INDEX_BITS-1:0]  scan_index;
  logic [TABLE_DEPTH-1:0] scan_onehot;
  logic                   update_run;
  logic                   update_last;
  logic                   commit;

  logic [63:0] dtime [2];
  logic [31:0] frame_dur [2];

  assign dtime[0] = dtime0;
  assign dtime[1] = dtime1;
  assign frame_dur[0] = frame_dur0;
  assign frame_dur[1] = frame_dur1;

  // Sequence the selection
  // Each entry takes two cycles: the read register loads it in the first, the compare register
  // takes its timestamp against the display time and the best so far in the second, and the best
  // is updated in the cycle after. Keeping the 64-bit compares out of the update loop is what
  // lets the scan close at the fabric clock. The scan waits for the upper half of the display
  // time, and the table, the shown frame and the counters all change in the commit cycle.
  assign scan_last = scan_index == INDEX_BITS'(TABLE_DEPTH - 1);

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      carry_step <= 1'b0;
      scan_run <= 1'b0;
      scan_phase <= 1'b0;
      scan_index <= '0;
      update_run <= 1'b0;
      update_last <= 1'b0;
      commit <= 1'b0;
      select_done <= 1'b0;
    end else begin
      carry_step <= frame_start;
      if (carry_step) begin
        scan_run <= 1'b1;
        scan_phase <= 1'b0;
        scan_index <= '0;
      end else if (scan_run) begin
        scan_phase <= ~scan_phase;
        if (scan_phase) begin
          if (scan_last) begin
            scan_run <= 1'b0;
          end else begin
            scan_index <= scan_index + 1'b1;
          end
        end
      end
      update_run <= scan_run & scan_phase;
      update_last <= scan_run & scan_phase & scan_last;
      commit <= update_last;
      select_done <= commit;
    end
  end

  // Decode the scanned entry
  always_ff @(posedge clk_fab) begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      scan_onehot[i] <= scan_index == INDEX_BITS'(i);
    end
  end

  for (genvar dec = 0; dec < 2; dec++) begin : table_gen

    logic [39:0]            entry_base [TABLE_DEPTH];
    logic [63:0]            entry_ts [TABLE_DEPTH];
    logic [TABLE_DEPTH-1:0] entry_used;
    logic [TABLE_DEPTH-1:0] entry_retire;
    logic [TABLE_DEPTH-1:0] entry_replaced;
    logic [TABLE_DEPTH-1:0] entry_fresh;
    logic [TABLE_DEPTH-1:0] entry_before;
    logic [PAIRS-1:0]       newer;
    logic [TABLE_DEPTH-1:0] newer_row [TABLE_DEPTH];

    logic [TABLE_DEPTH-1:0] free_slots;
    logic [TABLE_DEPTH-1:0] push_slot;
    logic [TABLE_DEPTH-1:0] push_write;
    logic [TABLE_DEPTH-1:0] drop_waiting;
    logic [TABLE_DEPTH-1:0] replaced_waiting;
    logic [TABLE_DEPTH-1:0] release_slot;
    logic [TABLE_DEPTH-1:0] release_free;
    logic [TABLE_DEPTH-1:0] pending;
    logic [TABLE_DEPTH-1:0] flush_mark;

    logic [63:0]            display_time;
    logic                   time_carry;
    logic [TABLE_DEPTH-1:0] candidate;

    logic [63:0]            scan_ts;
    logic                   scan_candidate;
    logic [TABLE_DEPTH-1:0] scan_newer;

    logic                   upper_below;
    logic                   upper_same;
    logic                   lower_not_above;
    logic                   upper_greater;
    logic                   upper_equal;
    logic                   lower_greater;
    logic                   lower_equal;
    logic                   check_due;
    logic                   check_greater;
    logic                   check_equal;
    logic                   newer_than_best;
    logic                   hit;
    logic                   better;
    logic                   best_valid;
    logic [TABLE_DEPTH-1:0] best_onehot;
    logic [63:0]            best_ts;
    logic [TABLE_DEPTH-1:0] due;
    logic [COUNT_BITS-1:0]  due_count;

    logic [39:0]            best_base;
    logic [TABLE_DEPTH-1:0] commit_drop;
    logic [TABLE_DEPTH-1:0] commit_replace;
    logic [TABLE_DEPTH-1:0] commit_free;

    // Pick the lowest free entry for a push
    assign free_slots = ~entry_used;
    assign push_slot = free_slots & (~free_slots + 1'b1);
    assign push_taken[dec] = push_valid[dec] & (|free_slots);
    assign push_write = push_taken[dec] ? push_slot : '0;

    // Pick the next release, drops in table order ahead of a replaced frame
    assign drop_waiting = entry_retire & ~entry_replaced;
    assign replaced_waiting = entry_retire & entry_replaced & {TABLE_DEPTH{replace_ok[dec]}};
    always_comb begin
      if (|drop_waiting) begin
        release_slot = drop_waiting & (~drop_waiting + 1'b1);
      end else begin
        release_slot = replaced_waiting & (~replaced_waiting + 1'b1);
      end
    end
    assign rel_valid[dec] = (|drop_waiting) || (|replaced_waiting);
    assign release_free = rel_done[dec] ? release_slot : '0;

    always_comb begin
      rel_base[dec] = '0;
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        rel_base[dec] = rel_base[dec] | (release_slot[i] ? entry_base[i] : 40'd0);
      end
    end

    // Note the entries written before the vsync event's own cycle
    // vsync_event is high in the cycle after that one, so the entry written in it is still
    // fresh then. A slot written again before frame_start leaves the set.
    always_ff @(posedge clk_fab) begin
      if (!fab_rst_n) begin
        entry_before <= '0;
      end else if (vsync_event) begin
        entry_before <= entry_used & ~entry_fresh;
      end else begin
        entry_before <= entry_before & ~push_write;
      end
    end

    // Mark a flush and snapshot the candidates
    // Only entries from before the event are flushed or due, so that a push acknowledged in
    // the event's cycle or later stays in the table and is not yet due.
    assign pending = entry_used & ~entry_retire & entry_before;
    assign flush_mark = (frame_start && flush[dec]) ? pending : '0;

    always_ff @(posedge clk_fab) begin
      if (frame_start) begin
        candidate <= flush[dec] ? '0 : pending;
      end
    end

    // Update the entry states
    always_ff @(posedge clk_fab) begin
      if (!fab_rst_n) begin
        entry_used <= '0;
        entry_retire <= '0;
        entry_replaced <= '0;
        entry_fresh <= '0;
      end else begin
        entry_used <= (entry_used & ~release_free & ~commit_free) | push_write;
        entry_retire <= (entry_retire & ~release_free) | flush_mark | commit_drop | commit_replace;
        entry_replaced <= (entry_replaced & ~release_free) | commit_replace;
        entry_fresh <= push_write;
      end
    end

    // Write the entry data
    // The frame that a commit replaces takes over the slot of the frame that replaces it, so the
    // table never needs more than its own entries.
    for (genvar i = 0; i < TABLE_DEPTH; i++) begin : entry_gen
      always_ff @(posedge clk_fab) begin
        if (push_write[i]) begin
          entry_base[i] <= push_base[dec];
          entry_ts[i] <= push_ts[dec];
        end else if (commit_replace[i]) begin
          entry_base[i] <= shown_base[dec];
        end
      end
    end

    // Record the push order
    for (genvar i = 0; i < TABLE_DEPTH; i++) begin : order_gen
      for (genvar j = i + 1; j < TABLE_DEPTH; j++) begin : pair_gen
        always_ff @(posedge clk_fab) begin
          if (push_write[i]) begin
            newer[pair_bit(i, j)] <= 1'b1;
          end else if (push_write[j]) begin
            newer[pair_bit(i, j)] <= 1'b0;
          end
        end
      end
    end

    // Expand the order into one row per entry
    always_comb begin
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        for (int j = 0; j < TABLE_DEPTH; j++) begin
          if (j < i) begin
            newer_row[i][j] = ~newer[pair_bit(j, i)];
          end else if (j > i) begin
            newer_row[i][j] = newer[pair_bit(i, j)];
          end else begin
            newer_row[i][j] = 1'b0;
          end
        end
      end
    end

    // Step the display time
    // The 64-bit sum is split at bit 32, and the upper half takes the carry one cycle later.
    always_ff @(posedge clk_fab) begin
      if (!fab_rst_n) begin
        display_time <= '0;
        time_carry <= 1'b0;
      end else if (frame_start) begin
        if (flush[dec]) begin
          display_time <= dtime[dec];
          time_carry <= 1'b0;
        end else begin
          {time_carry, display_time[31:0]} <= {1'b0, display_time[31:0]} + {1'b0, frame_dur[dec]};
        end
      end else if (carry_step) begin
        display_time[63:32] <= display_time[63:32] + {31'd0, time_carry};
      end
    end

    // Read the scanned entry
    // Select by comparing the index with each entry, so that no read can pass the end of a
    // table whose depth is not a power of two.
    logic [63:0]            read_ts;
    logic                   read_candidate;
    logic [TABLE_DEPTH-1:0] read_newer;

    always_comb begin
      read_ts = '0;
      read_candidate = 1'b0;
      read_newer = '0;
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        if (scan_index == INDEX_BITS'(i)) begin
          read_ts = entry_ts[i];
          read_candidate = candidate[i];
          read_newer = newer_row[i];
        end
      end
    end

    always_ff @(posedge clk_fab) begin
      scan_ts <= read_ts;
      scan_candidate <= read_candidate;
      scan_newer <= read_newer;
    end

    // Compare the timestamp in two halves
    assign upper_below = scan_ts[63:32] < display_time[63:32];
    assign upper_same = scan_ts[63:32] == display_time[63:32];
    assign lower_not_above = scan_ts[31:0] <= display_time[31:0];
    assign upper_greater = scan_ts[63:32] > best_ts[63:32];
    assign upper_equal = scan_ts[63:32] == best_ts[63:32];
    assign lower_greater = scan_ts[31:0] > best_ts[31:0];
    assign lower_equal = scan_ts[31:0] == best_ts[31:0];

    always_ff @(posedge clk_fab) begin
      check_due <= scan_candidate & (upper_below | (upper_same & lower_not_above));
      check_greater <= upper_greater | (upper_equal & lower_greater);
      check_equal <= upper_equal & lower_equal;
    end

    // Update the best so far
    assign newer_than_best = |(scan_newer & best_onehot);
    assign hit = update_run & check_due;
    assign better = ~best_valid | check_greater | (check_equal & newer_than_best);

    always_ff @(posedge clk_fab) begin
      if (!fab_rst_n || frame_start) begin
        best_valid <= 1'b0;
        due <= '0;
        due_count <= '0;
      end else if (hit) begin
        due <= due | scan_onehot;
        due_count <= due_count + 1'b1;
        if (better) begin
          best_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_fab) begin
      if (hit && better) begin
        best_onehot <= scan_onehot;
        best_ts <= scan_ts;
      end
    end

    // Resolve the commit
    always_comb begin
      best_base = '0;
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        best_base = best_base | (best_onehot[i] ? entry_base[i] : 40'd0);
      end
    end

    assign commit_drop = (commit && best_valid) ? due & ~best_onehot : '0;
    assign commit_replace = (commit && best_valid && shown_valid[dec]) ? best_onehot : '0;
    assign commit_free = (commit && best_valid && !shown_valid[dec]) ? best_onehot : '0;

    // Show the chosen frame
    always_ff @(posedge clk_fab) begin
      if (commit && best_valid) begin
        shown_base[dec] <= best_base;
      end
    end

    // Count repeats and drops
    always_ff @(posedge clk_fab) begin
      if (!fab_rst_n) begin
        shown_valid[dec] <= 1'b0;
        repeat_count[dec] <= '0;
        drop_count[dec] <= '0;
      end else if (commit) begin
        if (best_valid) begin
          shown_valid[dec] <= 1'b1;
          drop_count[dec] <= drop_count[dec] + 16'(due_count) - 16'd1;
        end else if (shown_valid[dec]) begin
          repeat_count[dec] <= repeat_count[dec] + 1'b1;
        end
      end
    end

  end

endmodule
