// Graphics color converter

module rgb2ycc
  import echizen_pip_pkg::*;
(
  input  logic      clk_core,
  input  gfx_px_t   pixel_in,
  input  csc_row_t  csc_y,
  input  csc_row_t  csc_cb,
  input  csc_row_t  csc_cr,
  output gfx_ycc_t  pixel_out
);

  // Widths follow the operand ranges. The sum keeps only its bits above the rounding
  // point, because bits 7 to 0 are never read.
  localparam int PRODUCT_BITS = 20;
  localparam int OFFSET_BITS = 19;
  localparam int SUM_BITS = 22;
  localparam int SCALED_BITS = SUM_BITS - 8;

  typedef logic signed [PRODUCT_BITS-1:0] product_t;
  typedef logic signed [OFFSET_BITS-1:0] offset_product_t;
  typedef logic signed [SUM_BITS-1:0] sum_t;
  typedef logic signed [SCALED_BITS-1:0] scaled_t;

  csc_row_t rows [3];

  product_t red_products [3];
  product_t green_products [3];
  product_t blue_products [3];
  offset_product_t offset_products [3];
  sum_t     sums [3];
  scaled_t  scaled [3];
  logic [7:0] alpha_delayed;
  logic [7:0] alpha_aligned;

  assign rows[0] = csc_y;
  assign rows[1] = csc_cb;
  assign rows[2] = csc_cr;

  // multiply each component by its coefficient
  always_ff @(posedge clk_core) begin
    for (int row = 0; row < 3; row++) begin
      red_products[row] <= PRODUCT_BITS'(rows[row].coef_r * $signed({1'b0, pixel_in.r}));
      green_products[row] <= PRODUCT_BITS'(rows[row].coef_g * $signed({1'b0, pixel_in.g}));
      blue_products[row] <= PRODUCT_BITS'(rows[row].coef_b * $signed({1'b0, pixel_in.b}));
      offset_products[row] <= OFFSET_BITS'(rows[row].offset * $signed({1'b0, pixel_in.a}));
    end
    alpha_delayed <= pixel_in.a;
  end

  // add the products with the rounding constant, and keep the bits above it
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      sums[row] = SUM_BITS'(red_products[row])
                + SUM_BITS'(green_products[row])
                + SUM_BITS'(blue_products[row])
                + SUM_BITS'(offset_products[row])
                + SUM_BITS'(128);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int row = 0; row < 3; row++) begin
      scaled[row] <= sums[row][SUM_BITS-1:8];
    end
    alpha_aligned <= alpha_delayed;
  end

  // clamp
  always_ff @(posedge clk_core) begin
    if (scaled[0] < 0) begin
      pixel_out.y <= '0;
    end else if (scaled[0] > 1023) begin
      pixel_out.y <= 10'd1023;
    end else begin
      pixel_out.y <= scaled[0][9:0];
    end

    if (scaled[1] < -512) begin
      pixel_out.cb <= -10'sd512;
    end else if (scaled[1] > 511) begin
      pixel_out.cb <= 10'sd511;
    end else begin
      pixel_out.cb <= scaled[1][9:0];
    end

    if (scaled[2] < -512) begin
      pixel_out.cr <= -10'sd512;
    end else if (scaled[2] > 511) begin
      pixel_out.cr <= 10'sd511;
    end else begin
      pixel_out.cr <= scaled[2][9:0];
    end

    pixel_out.a <= alpha_aligned;
  end

endmodule
