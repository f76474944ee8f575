// Plane fetch engine

module fetch_engine
  import echizen_pip_pkg::*;
#(
  parameter int PLANE = PLANE_MAIN
) (
  input  logic        clk_fab,
  input  logic        fab_rst_n,

  // frame start and settings
  input  logic        frame_go,
  input  logic [39:0] base,
  input  plane_geom_t geom,
  input  logic        plane_on,
  input  logic        fetch_enable,

  // room and owed beats
  input  logic [7:0]  fifo_free,
  input  logic [7:0]  owed,

  // frame in progress
  output logic        busy,

  // first beat of the frame
  output logic        frame_mark,

  // burst request
  output logic        burst_req,
  output logic [39:0] burst_addr,
  output logic [2:0]  burst_len,
  input  logic        burst_grant,

  // test
  input  logic        scan_en
);

  localparam bit GRAPHICS = (PLANE == PLANE_GFX);
  localparam int SETUP_STEPS = COORD_BITS;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    ADDRESS,
    LINE_START,
    FETCH
  } state_t;

  state_t state;
  logic [3:0] step;
  logic [39:0] frame_base;
  logic [15:0] stride;
  logic [COORD_BITS-1:0] row_bits;
  logic [28:0] row_offset;
  logic [13:0] first_pixel;
  logic [13:0] last_pixel;
  logic [10:0] first_beat;
  logic [10:0] last_beat;
  logic [10:0] beats_per_line;
  logic [10:0] beats_left;
  logic [COORD_BITS-1:0] lines_left;
  logic [39:0] line_addr;
  logic [39:0] next_line_addr;
  logic [39:5] fetch_addr;
  logic [3:0] to_boundary;
  logic [3:0] burst_beats;
  logic [8:0] room_needed;
  logic [3:0] granted_beats;
  logic line_done;
  logic mark_wait;

  // Divide a pixel column by the pixels of a beat. For video, n * 2731 >> 13 equals n / 3
  // for every n below 4096, which covers the 14-bit column.
  function automatic logic [10:0] beat_of(input logic [13:0] pixel);
    logic [25:0] scaled;
    if (GRAPHICS) begin
      beat_of = 11'(pixel >> 3);
    end else begin
      scaled = 26'(pixel[13:2]) * 26'd2731;
      beat_of = scaled[23:13];
    end
  endfunction

  assign busy = (state != IDLE);

  // run the frame setup and line sequence
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      state <= IDLE;
      step <= '0;
      lines_left <= '0;
      beats_left <= '0;
    end else if (!fetch_enable) begin
      state <= IDLE;
    end else if (frame_go) begin
      state <= (plane_on && geom.win_h != '0 && geom.win_w[COORD_BITS-1:1] != '0) ? MULTIPLY : IDLE;
      step <= '0;
      lines_left <= geom.win_h;
    end else begin
      unique case (state)
        IDLE: begin
        end
        MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'(SETUP_STEPS - 1)) begin
            state <= ADDRESS;
          end
        end
        ADDRESS: begin
          state <= LINE_START;
        end
        LINE_START: begin
          beats_left <= beats_per_line;
          state <= FETCH;
        end
        FETCH: begin
          if (burst_grant) begin
            beats_left <= beats_left - 11'(granted_beats);
            if (line_done) begin
              beats_left <= beats_per_line;
              lines_left <= lines_left - 1'b1;
              if (lines_left == 1) begin
                state <= IDLE;
              end
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Mark the frame's first beat once the last frame's owed beats have landed
  // Bursts wait for the mark, so every beat written after it belongs to this frame.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n || !fetch_enable) begin
      mark_wait <= 1'b0;
    end else if (frame_go) begin
      mark_wait <= 1'b1;
    end else if (owed == '0) begin
      mark_wait <= 1'b0;
    end
  end

  assign frame_mark = mark_wait && !frame_go && (owed == '0);

  // Gate the frame settings' clocks
  // They load only in the few setup cycles of a frame.
  logic geometry_clk;
  logic row_clk;
  logic beat_clk;
  logic line_clk;

  clock_gate u_geometry_gate (
    .clk        (clk_fab),
    .enable     (frame_go),
    .test_enable(scan_en),
    .gated_clk  (geometry_clk)
  );

  clock_gate u_row_gate (
    .clk        (clk_fab),
    .enable     (frame_go || state == MULTIPLY),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  clock_gate u_beat_gate (
    .clk        (clk_fab),
    .enable     (state == MULTIPLY),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  clock_gate u_line_gate (
    .clk        (clk_fab),
    .enable     (state == ADDRESS),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  // capture the frame geometry
  always_ff @(posedge geometry_clk) begin
    frame_base <= base;
    stride <= geom.stride;
    first_pixel <= {1'b0, geom.crop_x[COORD_BITS-1:1], 1'b0};
    last_pixel <= {1'b0, geom.crop_x[COORD_BITS-1:1], 1'b0} + {1'b0, geom.win_w[COORD_BITS-1:1], 1'b0} - 14'd1;
  end

  // multiply the first row by the stride
  always_ff @(posedge row_clk) begin
    if (frame_go) begin
      row_bits <= geom.crop_y;
      row_offset <= '0;
    end else begin
      row_offset <= {row_offset[27:0], 1'b0} + (row_bits[COORD_BITS-1] ? 29'(stride) : 29'd0);
      row_bits <= {row_bits[COORD_BITS-2:0], 1'b0};
    end
  end

  // find the first and last beat of a line
  always_ff @(posedge beat_clk) begin
    first_beat <= beat_of(first_pixel);
    last_beat <= beat_of(last_pixel);
  end

  always_ff @(posedge line_clk) begin
    beats_per_line <= last_beat - first_beat + 11'd1;
    line_addr <= frame_base + 40'(row_offset) + {24'd0, first_beat, 5'd0};
  end

  // step the line and burst addresses
  assign granted_beats = 4'(burst_len) + 4'd1;
  assign line_done = (beats_left == 11'(granted_beats));

  always_ff @(posedge clk_fab) begin
    if (state == LINE_START) begin
      fetch_addr <= line_addr[39:5];
      next_line_addr <= line_addr + 40'(stride);
    end else if (state == FETCH && burst_grant) begin
      if (line_done) begin
        fetch_addr <= next_line_addr[39:5];
        next_line_addr <= next_line_addr + 40'(stride);
      end else begin
        fetch_addr <= fetch_addr + 35'(granted_beats);
      end
    end
  end

  // size the next burst
  assign to_boundary = 4'd8 - {1'b0, fetch_addr[7:5]};
  assign burst_beats = (beats_left < 11'(to_boundary)) ? beats_left[3:0] : to_boundary;
  assign room_needed = {1'b0, owed} + {5'd0, burst_beats};

  // Drop the request in the grant cycle, so that the next one is sized from the stepped
  // address and from the owed count that already holds the granted beats.
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      burst_req <= 1'b0;
    end else begin
      burst_req <= fetch_enable && !frame_go && !mark_wait && state == FETCH && !burst_grant
                && ({1'b0, fifo_free} >= room_needed);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!burst_req || burst_grant) begin
      burst_addr <= {fetch_addr, 5'd0};
      burst_len <= 3'(burst_beats - 4'd1);
    end
  end

endmodule
