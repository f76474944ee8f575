// Chroma upsampler

module chroma_up
  import echizen_pip_pkg::*;
(
  input  logic      clk_core,
  input  video_px_t pixel_in,
  output ycc_px_t   pixel_out
);

  ycc_px_t interpolated;
  ycc_px_t aligned;

  // average the neighbours' chroma for odd samples
  always_ff @(posedge clk_core) begin
    interpolated.y <= pixel_in.y;
    if (pixel_in.interp) begin
      interpolated.cb <= 10'((11'(pixel_in.cb_a) + 11'(pixel_in.cb_b) + 11'd1) >> 1);
      interpolated.cr <= 10'((11'(pixel_in.cr_a) + 11'(pixel_in.cr_b) + 11'd1) >> 1);
    end else begin
      interpolated.cb <= pixel_in.cb_a;
      interpolated.cr <= pixel_in.cr_a;
    end
  end

  // align with the color converter and window
  always_ff @(posedge clk_core) begin
    aligned <= interpolated;
    pixel_out <= aligned;
  end

endmodule
