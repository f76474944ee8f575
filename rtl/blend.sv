// Plane blender

module blend
  import echizen_pip_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  core_cfg_t   core_cfg,
  input  pix_tag_t    tag,
  input  ycc_px_t     main_pixel,
  input  ycc_px_t     inset_pixel,
  input  gfx_ycc_t    gfx_pixel,
  input  logic [8:0]  co,
  input  logic [8:0]  ci,
  output logic        out_wr_en,
  output logic [63:0] out_wr_data
);

  // Each weighted sum is formed in SUM_BITS and registered from its rounding point,
  // bit 8, up to its highest bit that can change.
  localparam int SUM_BITS = 21;

  typedef logic signed [SUM_BITS-1:0] sum_t;
  typedef logic [2:0] marks_t;

  logic [29:0] main_color;
  logic [29:0] inset_color;
  logic [29:0] gfx_color;
  logic [7:0] gfx_alpha;
  logic [8:0] plane_alpha;

  // Stage 1: inset color, inset weight, main color
  logic valid_1;
  logic odd_1;
  marks_t marks_1;
  sum_t inset_sum [3];
  logic [16:0] weight_sum;
  logic [9:0] inset_color_1 [3];
  logic [8:0] weight_1;
  logic [29:0] main_1;
  logic [29:0] gfx_1;
  logic [8:0] gfx_weight_1;

  // Stage 2: inset over main
  logic valid_2;
  logic odd_2;
  marks_t marks_2;
  sum_t mixed_sum [3];
  logic [9:0] mixed_color_2 [3];
  logic [29:0] gfx_2;
  logic [8:0] gfx_weight_2;

  // Stage 3: graphics over both
  logic valid_3;
  logic odd_3;
  marks_t marks_3;
  sum_t final_sum [3];
  logic [10:0] luma_sum_3;
  logic signed [11:0] chroma_sum_3 [2];

  // Pair assembly
  logic [29:0] low_half;
  marks_t low_marks;

  logic signed [11:0] gfx_offset [3];
  logic [9:0] result [3];
  logic [29:0] result_pixel;

  // Substitute the plane defaults
  assign main_color = tag.main_on ? main_pixel : core_cfg.bg_color;
  assign inset_color = tag.inset_on ? inset_pixel : core_cfg.border_color;
  assign gfx_color = tag.gfx_on ? {gfx_pixel.cr, gfx_pixel.cb, gfx_pixel.y} : '0;
  assign gfx_alpha = tag.gfx_on ? gfx_pixel.a : 8'd0;
  assign plane_alpha = {1'b0, core_cfg.inset_alpha} + 9'(core_cfg.inset_alpha[7]);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= tag.valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // Mix the inset with its border and weigh it
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      inset_sum[c] = $signed({1'b0, ci}) * (sum_t'(inset_color[10*c +: 10]) - sum_t'(core_cfg.border_color[10*c +: 10]))
                   + sum_t'({core_cfg.border_color[10*c +: 10], 8'd0})
                   + sum_t'(128);
    end
    weight_sum = 17'(co * plane_alpha) + 17'd128;
  end

  always_ff @(posedge clk_core) begin
    odd_1 <= tag.odd;
    marks_1 <= {tag.line_end, tag.frame_start, tag.line_start};
    for (int c = 0; c < 3; c++) begin
      inset_color_1[c] <= inset_sum[c][17:8];
    end
    if (tag.inset_on) begin
      weight_1 <= weight_sum[16:8];
    end else begin
      weight_1 <= '0;
    end
    main_1 <= main_color;
    gfx_1 <= gfx_color;
    gfx_weight_1 <= 9'd256 - ({1'b0, gfx_alpha} + 9'(gfx_alpha[7]));
  end

  // Lay the inset over main
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      mixed_sum[c] = $signed({1'b0, weight_1}) * (sum_t'(inset_color_1[c]) - sum_t'(main_1[10*c +: 10]))
                   + sum_t'({main_1[10*c +: 10], 8'd0})
                   + sum_t'(128);
    end
  end

  always_ff @(posedge clk_core) begin
    odd_2 <= odd_1;
    marks_2 <= marks_1;
    for (int c = 0; c < 3; c++) begin
      mixed_color_2[c] <= mixed_sum[c][17:8];
    end
    gfx_2 <= gfx_1;
    gfx_weight_2 <= gfx_weight_1;
  end

  // Lay graphics over both
  always_comb begin
    gfx_offset[0] = 12'(gfx_2[9:0]);
    for (int c = 1; c < 3; c++) begin
      gfx_offset[c] = 12'($signed(gfx_2[10*c +: 10])) + 12'sd512;
    end
    final_sum[0] = sum_t'(mixed_color_2[0] * gfx_weight_2)
                 + sum_t'({gfx_offset[0], 8'd0})
                 + sum_t'(128);
    for (int c = 1; c < 3; c++) begin
      final_sum[c] = $signed({1'b0, gfx_weight_2}) * sum_t'($signed({~mixed_color_2[c][9], mixed_color_2[c][8:0]}))
                   + sum_t'({gfx_offset[c], 8'd0})
                   + sum_t'(128);
    end
  end

  always_ff @(posedge clk_core) begin
    odd_3 <= odd_2;
    marks_3 <= marks_2;
    luma_sum_3 <= final_sum[0][18:8];
    for (int c = 1; c < 3; c++) begin
      chroma_sum_3[c-1] <= final_sum[c][19:8];
    end
  end

  // Clamp
  always_comb begin
    if (luma_sum_3[10]) begin
      result[0] = 10'd1023;
    end else begin
      result[0] = luma_sum_3[9:0];
    end
    for (int c = 1; c < 3; c++) begin
      if (chroma_sum_3[c-1] < 0) begin
        result[c] = '0;
      end else if (chroma_sum_3[c-1][10]) begin
        result[c] = 10'd1023;
      end else begin
        result[c] = chroma_sum_3[c-1][9:0];
      end
    end
  end

  assign result_pixel = {result[2], result[1], result[0]};

  // Hold the even pixel for its pair
  always_ff @(posedge clk_core) begin
    if (valid_3 && !odd_3) begin
      low_half <= result_pixel;
      low_marks <= marks_3;
    end
  end

  // Write the pair when the odd pixel lands
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      out_wr_en <= 1'b0;
    end else begin
      out_wr_en <= valid_3 && odd_3;
    end
  end

  always_ff @(posedge clk_core) begin
    if (valid_3 && odd_3) begin
      out_wr_data <= {1'b0, low_marks | marks_3, result_pixel, low_half};
    end
  end

endmodule
