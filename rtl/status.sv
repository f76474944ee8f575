// Status packet sender

module status
  import echizen_pip_pkg::*;
(
  input  logic                clk_fab,
  input  logic                fab_rst_n,

  // frame events
  input  logic                frame_start,
  input  logic                frame_apply,
  input  logic                select_done,
  input  logic                frame_restarted,

  // buffer selection
  input  logic [1:0][39:0]    shown_base,
  input  logic [1:0]          shown_valid,
  input  logic [1:0][15:0]    repeat_count,
  input  logic [1:0][15:0]    drop_count,
  input  logic [39:0]         gfx_base,

  // core and pix figures
  input  logic [31:0]         core_frame_pixels,
  input  logic [31:0]         core_frame_active,
  input  logic                core_stat_toggle,
  input  logic                core_running,
  input  logic                pix_frame_underflow,

  // read errors
  input  logic [NUM_PLANES-1:0] error_beat,

  // discarded configuration packets
  input  logic                cfg_discard,

  // status stream
  output logic                m_axis_stat_tvalid,
  input  logic                m_axis_stat_tready,
  output logic [63:0]         m_axis_stat_tdata,
  output logic                m_axis_stat_tlast,

  // test
  input  logic                scan_en
);

  localparam int PACKET_BEATS = 7;
  localparam int CORE_WAIT = 4096;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SELECT,
    WAIT_CORE,
    SEND
  } state_t;

  state_t state;
  logic [31:0] frame_count;
  logic [15:0] skip_count;
  logic [2:0] beat;
  logic [12:0] wait_count;

  // fields of the packet being built
  logic [31:0] packet_frame;
  logic [15:0] packet_skips;
  logic [1:0][39:0] packet_base;
  logic [39:0] packet_gfx_base;
  logic [1:0][15:0] packet_repeats;
  logic [1:0][15:0] packet_drops;
  logic [31:0] packet_pixels;
  logic [31:0] packet_active;
  logic packet_underflow;
  logic packet_restarted;
  logic [NUM_PLANES-1:0][7:0] packet_errors;
  logic packet_discarded;

  // settings of the frame in progress
  logic [39:0] current_gfx_base;
  logic current_restarted;

  // ------------------------------------------------------------------
  // core figures

  logic core_toggle_sync;
  logic core_toggle_seen;
  logic core_fresh;
  logic [7:0] core_age;
  logic [31:0] core_pixels;
  logic [31:0] core_active;
  logic core_arrived;
  logic core_taken;
  logic [5:0] core_run_age;
  logic core_cut;

  sync_2ff u_core_toggle_sync (
    .clk     (clk_fab),
    .async_in(core_stat_toggle),
    .sync_out(core_toggle_sync)
  );

  // A reset of the core returns its toggle to 0, which is not new figures. The core's reset
  // flag arrives here no later than that change, so take nothing while it is low.
  assign core_arrived = (core_toggle_sync != core_toggle_seen) && core_running;

  // take the held figures once their toggle is seen
  always_ff @(posedge clk_fab) begin
    if (core_arrived) begin
      core_pixels <= core_frame_pixels;
      core_active <= core_frame_active;
    end
  end

  // Keep figures that arrive shortly before frame_start for this frame, but drop any that
  // are older than 255 cycles, which belong to a frame whose packet was skipped.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      core_toggle_seen <= core_toggle_sync;
      core_fresh <= 1'b0;
      core_age <= '0;
    end else begin
      core_toggle_seen <= core_toggle_sync;
      if (core_age != 8'hff) begin
        core_age <= core_age + 8'd1;
      end
      if (core_arrived) begin
        core_fresh <= 1'b1;
        core_age <= '0;
      end else if (core_taken || (frame_start && core_age == 8'hff)) begin
        core_fresh <= 1'b0;
      end
    end
  end

  // Count the cycles since the core was last seen in reset
  // A core in reset sends no figures, and one that leaves its reset as the event reaches it
  // sends none for that event. Up to 63 cycles after its reset, which covers the selection,
  // the packet takes 0 and 0 at once rather than wait for them.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n || !core_running) begin
      core_run_age <= '0;
    end else if (core_run_age != '1) begin
      core_run_age <= core_run_age + 6'd1;
    end
  end

  assign core_cut = (core_run_age != '1);

  // ------------------------------------------------------------------
  // packet sequence

  assign core_taken = (state == WAIT_CORE)
                   && (core_fresh || core_cut || wait_count == 13'(CORE_WAIT - 1));

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      state <= IDLE;
      frame_count <= '0;
      skip_count <= '0;
      beat <= '0;
      wait_count <= '0;
      current_restarted <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_count <= frame_count + 32'd1;
        current_restarted <= frame_restarted;
        if (state != IDLE) begin
          skip_count <= skip_count + 16'd1;
        end else begin
          skip_count <= '0;
        end
      end
      unique case (state)
        IDLE: begin
          if (frame_start) begin
            state <= WAIT_SELECT;
          end
        end
        WAIT_SELECT: begin
          wait_count <= '0;
          if (select_done) begin
            state <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          wait_count <= wait_count + 13'd1;
          if (core_taken) begin
            beat <= '0;
            state <= SEND;
          end
        end
        SEND: begin
          if (m_axis_stat_tready) begin
            beat <= beat + 3'd1;
            if (beat == 3'(PACKET_BEATS - 1)) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Gate the packet registers' clocks
  // They load once a frame. The graphics base also loads in reset, so its clock runs then.
  logic capture;
  logic gfx_base_clk;
  logic packet_clk;
  logic figures_clk;

  assign capture = frame_start && state == IDLE;

  clock_gate u_gfx_base_gate (
    .clk        (clk_fab),
    .enable     (!fab_rst_n || frame_start),
    .test_enable(scan_en),
    .gated_clk  (gfx_base_clk)
  );

  clock_gate u_packet_gate (
    .clk        (clk_fab),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (packet_clk)
  );

  clock_gate u_figures_gate (
    .clk        (clk_fab),
    .enable     (core_taken),
    .test_enable(scan_en),
    .gated_clk  (figures_clk)
  );

  // capture the frame that ended at frame_start
  always_ff @(posedge gfx_base_clk) begin
    current_gfx_base <= gfx_base;
  end

  always_ff @(posedge packet_clk) begin
    packet_frame <= frame_count + 32'd1;
    packet_skips <= skip_count;
    for (int p = 0; p < 2; p++) begin
      packet_base[p] <= shown_valid[p] ? shown_base[p] : 40'd0;
      packet_repeats[p] <= repeat_count[p];
      packet_drops[p] <= drop_count[p];
    end
    packet_gfx_base <= current_gfx_base;
    packet_restarted <= current_restarted;
  end

  // The underflow flag crosses from the display clock, qualified by this load enable, so
  // its flop keeps the free clock and its multiplexer.
  always_ff @(posedge clk_fab) begin
    if (capture) begin
      packet_underflow <= pix_frame_underflow;
    end
  end

  always_ff @(posedge figures_clk) begin
    packet_pixels <= core_fresh ? core_pixels : 32'd0;
    packet_active <= core_fresh ? core_active : 32'd0;
  end

  // ------------------------------------------------------------------
  // read errors

  // Count error beats up to the vsync event's own cycle, the cycle in which a configuration
  // packet's tlast already waits for the next event. apply comes two cycles after it, so
  // the count is taken at apply, one cycle ahead of frame_start. A packet is sent for the
  // event if the stream is idle then or sends its last beat. A skipped packet leaves the
  // count running into the next one.
  logic error_capture;
  logic [NUM_PLANES-1:0][7:0] error_count;
  logic [NUM_PLANES-1:0][7:0] error_total;

  assign error_capture = frame_apply
                      && (state == IDLE || (state == SEND && m_axis_stat_tready && m_axis_stat_tlast));

  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      error_total[p] = (error_count[p] == 8'hff) ? 8'hff : error_count[p] + 8'(error_beat[p]);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      error_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (error_capture) begin
          error_count[p] <= 8'(error_beat[p]);
        end else begin
          error_count[p] <= error_total[p];
        end
      end
    end
  end

  logic errors_clk;

  clock_gate u_errors_gate (
    .clk        (clk_fab),
    .enable     (error_capture),
    .test_enable(scan_en),
    .gated_clk  (errors_clk)
  );

  always_ff @(posedge errors_clk) begin
    packet_errors <= error_count;
  end

  // ------------------------------------------------------------------
  // discarded configuration packets

  // A discard counts at the tlast that ends the discarded packet, by the same rule as an error
  // beat: in the packet of the event whose cycle is that beat's own or a later one. The flag is
  // taken into the packet at apply with the error counts, and a skipped packet leaves it
  // pending for the next one.
  logic discard_pending;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      discard_pending <= 1'b0;
    end else if (error_capture) begin
      discard_pending <= cfg_discard;
    end else begin
      discard_pending <= discard_pending || cfg_discard;
    end
  end

  always_ff @(posedge errors_clk) begin
    packet_discarded <= discard_pending;
  end

  // drive the beats
  assign m_axis_stat_tvalid = (state == SEND);
  assign m_axis_stat_tlast = (beat == 3'(PACKET_BEATS - 1));

  always_comb begin
    unique case (beat)
      3'd0: m_axis_stat_tdata = {16'd0, packet_skips, packet_frame};
      3'd1: m_axis_stat_tdata = {16'd0, packet_errors[0], packet_base[0]};
      3'd2: m_axis_stat_tdata = {16'd0, packet_errors[1], packet_base[1]};
      3'd3: m_axis_stat_tdata = {16'd0, packet_errors[2], packet_gfx_base};
      3'd4: m_axis_stat_tdata = {packet_drops[1], packet_repeats[1], packet_drops[0], packet_repeats[0]};
      3'd5: m_axis_stat_tdata = {32'd0, packet_pixels};
      3'd6: m_axis_stat_tdata = {30'd0, packet_restarted, packet_underflow, packet_active};
      default: m_axis_stat_tdata = '0;
    endcase

    // Add the discard flag behind the beat select, whose logic then stays as it was
    m_axis_stat_tdata[34] = m_axis_stat_tdata[34] | (m_axis_stat_tlast && packet_discarded);
  end

endmodule
