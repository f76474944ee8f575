// Pixel pair issue

module pix_issue
  import echizen_pip_pkg::*;
(
  input  logic                                           clk_core,
  input  logic                                           core_rst_n,
  input  logic                                           pix_rst_n,
  input  core_cfg_t                                      core_cfg,

  // line requests and vsync from the display side
  input  logic                                           line_req_toggle,
  input  logic                                           line_req_first,
  input  logic                                           vsync_toggle,

  // frame restart
  input  logic                                           core_hold,
  output logic                                           core_fifo_clear,
  output logic                                           core_held,

  // fetch FIFO read sides
  input  logic [NUM_PLANES-1:0][FIFO_PTR_BITS-1:0]       fifo_wr_ptr,
  input  logic [NUM_PLANES-1:0]                          frame_seen,
  input  logic [NUM_PLANES-1:0][FIFO_PTR_BITS-1:0]       frame_ptr,
  output logic [NUM_PLANES-1:0][FIFO_PTR_BITS-1:0]       fifo_rd_ptr,
  output logic [NUM_PLANES-1:0][FIFO_ADDR_BITS-1:0]      fifo_rd_addr,
  output logic [NUM_PLANES-1:0][BANKS-1:0]               fifo_rd_en,

  // unpack controls at E2
  output logic [NUM_PLANES-1:0]                          unpack_load,
  output logic [NUM_PLANES-1:0][1:0]                     unpack_phase,
  output logic [NUM_PLANES-1:0]                          unpack_last,

  // pixel tag at E4 (even) and E5 (odd)
  output pix_tag_t                                       tag,

  // output FIFO credit
  input  logic [OUT_PTR_BITS-1:0]                        core_rd_ptr,
  output logic                                           pair_issue,

  // frame counters
  output logic [31:0]                                    core_frame_pixels,
  output logic [31:0]                                    core_frame_active,
  output logic                                           core_stat_toggle
);

  localparam int PAIR_BITS = 12;
  localparam int TAG_DELAY = 4;
  localparam int CTL_DELAY = 3;
  localparam logic [4:0] FLIGHT_CYCLES = 5'd16;

  typedef struct packed {
    logic odd;
    logic [11:0] x;
    logic [11:0] y;
    logic main_on;
    logic inset_on;
    logic gfx_on;
    logic line_start;
    logic frame_start;
    logic line_end;
  } tag_payload_t;

  // Plane constants from the settings
  logic [NUM_PLANES-1:0][4:0]            digit_sum;
  logic [NUM_PLANES-1:0]                 crop_odd_pair;
  logic [NUM_PLANES-1:0][1:0]            start_phase;
  logic [NUM_PLANES-1:0][1:0]            start_bank;
  logic [NUM_PLANES-1:0][PAIR_BITS:0]    first_pair;
  logic [NUM_PLANES-1:0][PAIR_BITS:0]    last_pair;
  logic [NUM_PLANES-1:0][COORD_BITS:0]   first_line;
  logic [NUM_PLANES-1:0][COORD_BITS:0]   last_line;
  logic [PAIR_BITS-1:0]                  line_last_pair;

  // Line walking state
  logic                                  req_sync;
  logic                                  req_seen;
  logic                                  pending;
  logic                                  pending_first;
  logic                                  line_active;
  logic                                  line_first;
  logic                                  setup;
  logic                                  setup_first;
  logic [11:0]                           line_y;
  logic [11:0]                           next_y;
  logic [PAIR_BITS-1:0]                  pair_index;
  logic                                  stale;
  logic                                  req_wait;
  logic [NUM_PLANES-1:0]                 mark_fresh;
  logic                                  mark_ready;
  logic [NUM_PLANES-1:0]                 skip_ok;
  logic                                  skip_early;

  // Per-plane read state
  logic [NUM_PLANES-1:0]                 line_cover;
  logic [NUM_PLANES-1:0][FIFO_PTR_BITS-1:0] rd_ptr;
  logic [NUM_PLANES-1:0][1:0]            bank;
  logic [NUM_PLANES-1:0][1:0]            phase;

  // Pair plan, one cycle behind the state
  logic [NUM_PLANES-1:0]                 covers;
  logic [NUM_PLANES-1:0]                 last;
  logic [NUM_PLANES-1:0]                 need_two;
  logic [NUM_PLANES-1:0]                 advance;
  logic [NUM_PLANES-1:0][1:0]            next_bank;
  logic [NUM_PLANES-1:0][1:0]            next_phase;
  logic [NUM_PLANES-1:0][FIFO_ADDR_BITS-1:0] addr_a;
  logic [NUM_PLANES-1:0][FIFO_ADDR_BITS-1:0] addr_b;
  logic [NUM_PLANES-1:0][BANKS-1:0]      en_a;
  logic [NUM_PLANES-1:0][BANKS-1:0]      en_b;
  logic                                  line_last;

  // Decision
  logic [NUM_PLANES-1:0][FIFO_PTR_BITS-1:0] occupancy;
  logic [NUM_PLANES-1:0]                 ready;
  logic [OUT_PTR_BITS-1:0]               issued;
  logic [OUT_PTR_BITS-1:0]               in_flight;
  logic                                  credit_ok;
  logic                                  go;

  // Pipelines behind the decision
  logic [CTL_DELAY-1:0][NUM_PLANES-1:0]      ctl_load;
  logic [CTL_DELAY-1:0][NUM_PLANES-1:0][1:0] ctl_phase;
  logic [CTL_DELAY-1:0][NUM_PLANES-1:0]      ctl_last;
  logic [TAG_DELAY:0]                    tag_valid;
  tag_payload_t                          tag_pipe [TAG_DELAY+1];

  // Restart and counters
  logic [4:0]                            flight_wait;
  logic                                  vsync_sync;
  logic                                  vsync_last;
  logic [31:0]                           pixel_count;
  logic [31:0]                           active_count;
  logic                                  active_cycle;

  // Derive each plane's start and window bounds
  for (genvar k = 0; k < NUM_PLANES; k++) begin : g_const
    logic [PAIR_BITS-1:0] crop_pair;
    logic [1:0]           phase_mod;

    assign crop_pair = core_cfg.geom[k].crop_x[COORD_BITS-1:1];

    // Split the crop pair into group phase and bank in two steps, base-4 digit sum first.
    always_ff @(posedge clk_core) begin
      digit_sum[k] <= 5'(crop_pair[1:0]) + 5'(crop_pair[3:2]) + 5'(crop_pair[5:4])
                    + 5'(crop_pair[7:6]) + 5'(crop_pair[9:8]) + 5'(crop_pair[11:10]);
      crop_odd_pair[k] <= crop_pair[0];
    end

    assign phase_mod = 2'(digit_sum[k] % 5'd3);

    always_ff @(posedge clk_core) begin
      if (k == PLANE_GFX) begin
        start_phase[k] <= 2'd0;
        start_bank[k] <= crop_pair[1:0];
      end else begin
        start_phase[k] <= phase_mod;
        start_bank[k] <= {(phase_mod == 2'd1) ? !crop_odd_pair[k] : crop_odd_pair[k], 1'b0};
      end
    end

    always_ff @(posedge clk_core) begin
      first_pair[k] <= {1'b0, core_cfg.geom[k].win_x[COORD_BITS-1:1]};
      last_pair[k] <= {1'b0, core_cfg.geom[k].win_x[COORD_BITS-1:1]}
                    + {1'b0, core_cfg.geom[k].win_w[COORD_BITS-1:1]} - 1'b1;
      first_line[k] <= {1'b0, core_cfg.geom[k].win_y};
      last_line[k] <= {1'b0, core_cfg.geom[k].win_y} + {1'b0, core_cfg.geom[k].win_h} - 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    line_last_pair <= core_cfg.h_active - 1'b1;
  end

  // Catch line requests
  // The display side's reset returns its toggles to 0, which is neither a line request nor a
  // vsync event. Its reset flag arrives here a clk_pix cycle ahead of the toggles, so take
  // neither while it is low.
  logic pix_run_sync;

  sync_2ff u_sync_pix_run (
    .clk     (clk_core),
    .async_in(pix_rst_n),
    .sync_out(pix_run_sync)
  );

  sync_2ff u_sync_req (
    .clk     (clk_core),
    .async_in(line_req_toggle),
    .sync_out(req_sync)
  );

  logic req_last;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      req_last <= 1'b0;
    end else begin
      req_last <= req_sync;
    end
  end

  assign req_seen = (req_sync != req_last) && !core_hold && pix_run_sync;

  // Note each plane's first entry of the next frame
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || core_fifo_clear) begin
      mark_fresh <= '0;
    end else begin
      for (int k = 0; k < NUM_PLANES; k++) begin
        if (frame_seen[k]) begin
          mark_fresh[k] <= 1'b1;
        end else if (setup && setup_first) begin
          mark_fresh[k] <= 1'b0;
        end
      end
    end
  end

  assign mark_ready = (&mark_fresh) && !(|frame_seen);

  // Start a line in the cycle its request is seen, unless one is still issuing.
  // A frame's first line also waits until every plane has marked the frame's first entry.
  // The first-line flag is held with the toggle, so it is stable once the toggle is seen.
  assign setup_first = pending ? pending_first : line_req_first;
  assign setup = (pending || req_seen) && !line_active && !core_hold && (!setup_first || mark_ready);
  assign req_wait = req_seen && (line_active || pending || !setup);
  assign next_y = setup_first ? 12'd0 : line_y + 1'b1;

  always_ff @(posedge clk_core) begin
    if (req_wait) begin
      pending_first <= line_req_first;
    end
  end

  // Walk lines
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || core_hold) begin
      pending <= 1'b0;
      line_active <= 1'b0;
    end else begin
      if (req_wait) begin
        pending <= 1'b1;
      end else if (setup) begin
        pending <= 1'b0;
      end
      if (setup) begin
        line_active <= 1'b1;
      end else if (go && line_last) begin
        line_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      line_y <= '0;
      line_first <= 1'b0;
      line_cover <= '0;
    end else if (setup) begin
      line_y <= next_y;
      line_first <= setup_first;
      for (int k = 0; k < NUM_PLANES; k++) begin
        line_cover[k] <= core_cfg.plane_en[k]
                       && ({2'b0, next_y} >= first_line[k])
                       && ({2'b0, next_y} <= last_line[k]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pair_index <= '0;
    end else if (setup) begin
      pair_index <= '0;
    end else if (go) begin
      pair_index <= pair_index + 1'b1;
    end
  end

  // The pair plan below is one cycle behind the state, so block the cycle after a change.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stale <= 1'b1;
    end else begin
      stale <= go || setup;
    end
  end

  // Plan the next pair of each plane
  for (genvar k = 0; k < NUM_PLANES; k++) begin : g_plan
    logic [PAIR_BITS:0]  index;
    logic                plane_last;
    logic                wrap;
    logic [1:0]          bank_a;
    logic [2:0]          bank_b;

    assign index = {1'b0, pair_index};
    assign plane_last = (index == last_pair[k]);

    if (k == PLANE_GFX) begin : g_gfx
      assign wrap = (bank[k] == 2'd3);
      assign bank_a = bank[k];
      assign bank_b = 3'd0;
    end else begin : g_video
      assign wrap = (phase[k] == 2'd2) && (bank[k] == 2'd2);
      assign bank_a = bank[k] + {1'b0, phase[k] == 2'd2};
      assign bank_b = {1'b0, bank_a} + 3'd1;
    end

    always_ff @(posedge clk_core) begin
      covers[k] <= line_cover[k] && (index >= first_pair[k]) && (index <= last_pair[k]);
      last[k] <= plane_last;
      advance[k] <= plane_last || wrap;
      addr_a[k] <= rd_ptr[k][FIFO_ADDR_BITS-1:0];
      en_a[k] <= BANKS'(1) << bank_a;
      if (k == PLANE_GFX) begin
        need_two[k] <= 1'b0;
        next_bank[k] <= bank[k] + 2'd1;
        next_phase[k] <= 2'd0;
        en_b[k] <= '0;
        addr_b[k] <= rd_ptr[k][FIFO_ADDR_BITS-1:0];
      end else begin
        need_two[k] <= wrap && !plane_last;
        next_bank[k] <= (phase[k] == 2'd2) ? bank[k] + 2'd2 : bank[k];
        next_phase[k] <= (phase[k] == 2'd2) ? 2'd0 : phase[k] + 2'd1;
        en_b[k] <= (wrap && plane_last) ? '0 : BANKS'(1) << bank_b[1:0];
        addr_b[k] <= rd_ptr[k][FIFO_ADDR_BITS-1:0] + FIFO_ADDR_BITS'(bank_b[2]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    line_last <= (pair_index == line_last_pair);
  end

  // Check data and output credit
  for (genvar k = 0; k < NUM_PLANES; k++) begin : g_ready
    assign occupancy[k] = fifo_wr_ptr[k] - rd_ptr[k];
    assign ready[k] = !covers[k] || (need_two[k] ? (occupancy[k] >= 8'd2) : (occupancy[k] != 8'd0));
  end

  assign in_flight = issued - core_rd_ptr;
  assign credit_ok = !in_flight[OUT_PTR_BITS-1];

  // Decide a pair
  assign go = line_active && !stale && !core_hold && credit_ok && (&ready);

  // Advance read pointers
  // Skip the beats left unread by the frames before, as soon as every plane has marked the
  // next frame and no line is in progress, and again at the frame's first line. Done only at
  // the first line, a frame after one that issued nothing would find its FIFO still full and
  // could not fetch ahead. A mark behind the read pointer is not taken, so the pointer never
  // moves back.
  assign skip_early = mark_ready && !line_active && !pending && !req_seen;

  for (genvar k = 0; k < NUM_PLANES; k++) begin : g_advance
    assign skip_ok[k] = (frame_ptr[k] - rd_ptr[k]) <= occupancy[k];

    always_ff @(posedge clk_core) begin
      if (!core_rst_n || core_fifo_clear) begin
        rd_ptr[k] <= '0;
      end else if ((skip_early || (setup && setup_first)) && skip_ok[k]) begin
        rd_ptr[k] <= frame_ptr[k];
      end else if (go && covers[k]) begin
        rd_ptr[k] <= rd_ptr[k] + FIFO_PTR_BITS'(advance[k]);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        bank[k] <= '0;
        phase[k] <= '0;
      end else if (setup) begin
        bank[k] <= start_bank[k];
        phase[k] <= start_phase[k];
      end else if (go && covers[k]) begin
        bank[k] <= next_bank[k];
        phase[k] <= next_phase[k];
      end
    end
  end

  assign fifo_rd_ptr = rd_ptr;

  // Count pairs owed to the output FIFO
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || core_fifo_clear) begin
      issued <= '0;
    end else if (go) begin
      issued <= issued + 1'b1;
    end
  end

  // Launch word A, then word B
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pair_issue <= 1'b0;
      fifo_rd_en <= '0;
    end else begin
      pair_issue <= go;
      for (int k = 0; k < NUM_PLANES; k++) begin
        if (go) begin
          fifo_rd_en[k] <= covers[k] ? en_a[k] : '0;
        end else if (pair_issue) begin
          fifo_rd_en[k] <= covers[k] ? en_b[k] : '0;
        end else begin
          fifo_rd_en[k] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < NUM_PLANES; k++) begin
      if (go) begin
        fifo_rd_addr[k] <= addr_a[k];
      end else if (pair_issue) begin
        fifo_rd_addr[k] <= addr_b[k];
      end
    end
  end

  // Delay the unpack controls to E2
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ctl_load <= '0;
    end else begin
      ctl_load[0] <= go ? covers : '0;
      for (int s = 1; s < CTL_DELAY; s++) begin
        ctl_load[s] <= ctl_load[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < NUM_PLANES; k++) begin
      ctl_phase[0][k] <= phase[k];
    end
    ctl_last[0] <= last;
    for (int s = 1; s < CTL_DELAY; s++) begin
      ctl_phase[s] <= ctl_phase[s-1];
      ctl_last[s] <= ctl_last[s-1];
    end
  end

  assign unpack_load = ctl_load[CTL_DELAY-1];
  assign unpack_phase = ctl_phase[CTL_DELAY-1];
  assign unpack_last = ctl_last[CTL_DELAY-1];

  // Build the pixel tags
  // Both pixels of a pair carry the pair's marks, so the output word can take them from either.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[0] <= go || pair_issue;
      for (int s = 1; s <= TAG_DELAY; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (go) begin
      tag_pipe[0].odd <= 1'b0;
      tag_pipe[0].x <= {pair_index[10:0], 1'b0};
      tag_pipe[0].y <= line_y;
      tag_pipe[0].main_on <= covers[PLANE_MAIN];
      tag_pipe[0].inset_on <= covers[PLANE_INSET];
      tag_pipe[0].gfx_on <= covers[PLANE_GFX];
      tag_pipe[0].line_start <= (pair_index == '0);
      tag_pipe[0].frame_start <= (pair_index == '0) && line_first;
      tag_pipe[0].line_end <= line_last;
    end else if (pair_issue) begin
      tag_pipe[0].odd <= 1'b1;
      tag_pipe[0].x[0] <= 1'b1;
    end
    for (int s = 1; s <= TAG_DELAY; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  assign tag = {tag_valid[TAG_DELAY], tag_pipe[TAG_DELAY]};

  // Stop, drain and clear on hold
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !core_hold) begin
      flight_wait <= '0;
      core_fifo_clear <= 1'b0;
      core_held <= 1'b0;
    end else begin
      if (flight_wait != FLIGHT_CYCLES) begin
        flight_wait <= flight_wait + 1'b1;
      end
      core_fifo_clear <= (flight_wait == FLIGHT_CYCLES);
      core_held <= core_fifo_clear;
    end
  end

  // Count pixels and active cycles
  sync_2ff u_sync_vsync (
    .clk     (clk_core),
    .async_in(vsync_toggle),
    .sync_out(vsync_sync)
  );

  // Take no vsync event while the display side or this domain is in reset
  logic vsync_seen;

  assign vsync_seen = (vsync_sync != vsync_last) && pix_run_sync;

  // The second cycle of a pair issues its odd pixel, so it is active even once the pair
  // has used the last credit.
  assign active_cycle = ((line_active || pending || req_seen) && credit_ok && !core_hold) || pair_issue;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      vsync_last <= vsync_sync;
      pixel_count <= '0;
      active_count <= '0;
    end else if (vsync_seen) begin
      vsync_last <= vsync_sync;
      pixel_count <= go ? 32'd2 : 32'd0;
      active_count <= 32'(active_cycle);
    end else begin
      vsync_last <= pix_run_sync ? vsync_last : vsync_sync;
      pixel_count <= pixel_count + (go ? 32'd2 : 32'd0);
      active_count <= active_count + 32'(active_cycle);
    end
  end

  // Snapshot the frame's counts at the event, and send them with the toggle two cycles later
  // The snapshot changes only at an event, a frame after the fabric took the one before, so it
  // never changes while it crosses. A reset in the two cycles keeps the toggle, so a rst_core_n
  // that begins up to 2 ns after the event's clk_pix edge still clears the frame's figures
  // (ECHIZEN-PIP interface, Status stream). A reset returns the toggle to 0 and leaves the
  // snapshot as it is. The fabric takes no figures while it sees the core in reset, and its
  // flag of the reset changes ahead of the toggle, so that change is never taken.
  logic [1:0] stat_send;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stat_send <= '0;
      core_stat_toggle <= 1'b0;
    end else begin
      stat_send <= {stat_send[0], vsync_seen};
      if (stat_send[1]) begin
        core_stat_toggle <= !core_stat_toggle;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst_n && vsync_seen) begin
      core_frame_pixels <= pixel_count;
      core_frame_active <= active_count;
    end
  end

endmodule
