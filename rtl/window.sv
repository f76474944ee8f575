// Inset window coverage

module window
  import echizen_pip_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  core_cfg_t   core_cfg,
  input  pix_tag_t    tag_in,
  output pix_tag_t    tag_out,
  output logic [8:0]  co,
  output logic [8:0]  ci
);

  localparam int POS_BITS = COORD_BITS + 3;
  localparam int TERM_BITS = 20;
  localparam int SCALED_BITS = TERM_BITS + 17;

  typedef logic signed [POS_BITS-1:0] pos_t;
  typedef logic signed [TERM_BITS-1:0] term_t;

  plane_geom_t geom;
  logic [COORD_BITS-1:0] win_x;
  logic [COORD_BITS-1:0] win_w;
  logic [7:0] radius;
  logic [7:0] border;
  logic [7:0] inner_radius;

  // Window limits and radius terms
  pos_t left_corner;
  pos_t right_corner;
  pos_t top_corner;
  pos_t bottom_corner;
  pos_t left_border;
  pos_t right_border;
  pos_t top_border;
  pos_t bottom_border;
  pos_t left_distance;
  pos_t right_distance;
  pos_t top_distance;
  pos_t bottom_distance;
  term_t outer_radius_sq;
  term_t inner_radius_sq;
  logic inner_round;

  // Stage 1: corner flags and distances
  pix_tag_t tag_1;
  logic valid_1;
  logic inside_1;
  logic corner_1;
  logic on_border_1;
  logic [8:0] dx_1;
  logic [8:0] dy_1;

  // Stage 2: radius terms less the squared distance
  pix_tag_t tag_2;
  logic valid_2;
  logic inside_2;
  logic corner_2;
  logic on_border_2;
  term_t outer_term_2;
  term_t inner_term_2;

  pos_t x_pos;
  pos_t y_pos;
  logic near_left;
  logic near_right;
  logic near_top;
  logic near_bottom;
  pos_t dx_wide;
  pos_t dy_wide;

  logic signed [SCALED_BITS-1:0] outer_scaled;
  logic signed [SCALED_BITS-1:0] inner_scaled;
  logic signed [SCALED_BITS-13:0] outer_shifted;
  logic signed [SCALED_BITS-13:0] inner_shifted;

  assign geom = core_cfg.geom[PLANE_INSET];

  // bit 0 of win_x and win_w ignored
  assign win_x = {geom.win_x[COORD_BITS-1:1], 1'b0};
  assign win_w = {geom.win_w[COORD_BITS-1:1], 1'b0};

  assign radius = core_cfg.corner_radius;
  assign border = core_cfg.border_width;
  assign inner_radius = radius - border;

  // Register the limits, because the settings only change in blanking.
  always_ff @(posedge clk_core) begin
    left_corner <= pos_t'(win_x) + pos_t'(radius);
    right_corner <= pos_t'(win_x) + pos_t'(win_w) - pos_t'(radius);
    top_corner <= pos_t'(geom.win_y) + pos_t'(radius);
    bottom_corner <= pos_t'(geom.win_y) + pos_t'(geom.win_h) - pos_t'(radius);
    left_border <= pos_t'(win_x) + pos_t'(border);
    right_border <= pos_t'(win_x) + pos_t'(win_w) - pos_t'(border);
    top_border <= pos_t'(geom.win_y) + pos_t'(border);
    bottom_border <= pos_t'(geom.win_y) + pos_t'(geom.win_h) - pos_t'(border);
    left_distance <= pos_t'(2 * win_x) + pos_t'(2 * radius) - pos_t'(1);
    right_distance <= pos_t'(2 * win_x) + pos_t'(2 * win_w) - pos_t'(2 * radius) - pos_t'(1);
    top_distance <= pos_t'(2 * geom.win_y) + pos_t'(2 * radius) - pos_t'(1);
    bottom_distance <= pos_t'(2 * geom.win_y) + pos_t'(2 * geom.win_h) - pos_t'(2 * radius) - pos_t'(1);
    outer_radius_sq <= term_t'(4 * radius * radius);
    inner_radius_sq <= term_t'(4 * inner_radius * inner_radius);
    inner_round <= radius > border;
  end

  // Find the corner and border zones
  assign x_pos = pos_t'(tag_in.x);
  assign y_pos = pos_t'(tag_in.y);
  assign near_left = x_pos < left_corner;
  assign near_right = x_pos >= right_corner;
  assign near_top = y_pos < top_corner;
  assign near_bottom = y_pos >= bottom_corner;

  // Measure from the corner circle in half pixels
  always_comb begin
    if (near_left) begin
      dx_wide = left_distance - 2 * x_pos;
    end else begin
      dx_wide = 2 * x_pos - right_distance;
    end
    if (near_top) begin
      dy_wide = top_distance - 2 * y_pos;
    end else begin
      dy_wide = 2 * y_pos - bottom_distance;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= tag_in.valid;
    end
  end

  always_ff @(posedge clk_core) begin
    tag_1 <= tag_in;
    inside_1 <= tag_in.inset_on;
    corner_1 <= (near_left || near_right) && (near_top || near_bottom);
    on_border_1 <= x_pos < left_border || x_pos >= right_border || y_pos < top_border || y_pos >= bottom_border;
    dx_1 <= dx_wide[8:0];
    dy_1 <= dy_wide[8:0];
  end

  // Subtract the squared distance from both radii
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk_core) begin
    tag_2 <= tag_1;
    inside_2 <= inside_1;
    corner_2 <= corner_1;
    on_border_2 <= on_border_1;
    outer_term_2 <= outer_radius_sq - term_t'(dx_1 * dx_1) - term_t'(dy_1 * dy_1);
    inner_term_2 <= inner_radius_sq - term_t'(dx_1 * dx_1) - term_t'(dy_1 * dy_1);
  end

  // Scale the edge distance into coverage
  assign outer_scaled = SCALED_BITS'(outer_term_2) * $signed({1'b0, core_cfg.aa_scale});
  assign inner_scaled = SCALED_BITS'(inner_term_2) * $signed({1'b0, core_cfg.aa_scale});
  assign outer_shifted = outer_scaled[SCALED_BITS-1:12];
  assign inner_shifted = inner_scaled[SCALED_BITS-1:12];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tag_out.valid <= 1'b0;
    end else begin
      tag_out.valid <= valid_2;
    end
  end

  always_ff @(posedge clk_core) begin
    tag_out.odd <= tag_2.odd;
    tag_out.x <= tag_2.x;
    tag_out.y <= tag_2.y;
    tag_out.main_on <= tag_2.main_on;
    tag_out.inset_on <= tag_2.inset_on;
    tag_out.gfx_on <= tag_2.gfx_on;
    tag_out.line_start <= tag_2.line_start;
    tag_out.frame_start <= tag_2.frame_start;
    tag_out.line_end <= tag_2.line_end;

    if (!inside_2) begin
      co <= '0;
    end else if (!corner_2) begin
      co <= 9'd256;
    end else if (outer_shifted < -128) begin
      co <= '0;
    end else if (outer_shifted > 128) begin
      co <= 9'd256;
    end else begin
      co <= 9'(outer_shifted + 128);
    end

    if (!inside_2) begin
      ci <= '0;
    end else if (!corner_2) begin
      ci <= on_border_2 ? 9'd0 : 9'd256;
    end else if (!inner_round) begin
      ci <= '0;
    end else if (inner_shifted < -128) begin
      ci <= '0;
    end else if (inner_shifted > 128) begin
      ci <= 9'd256;
    end else begin
      ci <= 9'(inner_shifted + 128);
    end
  end

endmodule
