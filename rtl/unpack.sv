// Pixel unpack

module unpack
  import echizen_pip_pkg::*;
#(
  parameter bit VIDEO = 1'b1
) (
  input  logic        clk_core,
  input  logic        core_rst_n,

  // word A of a pair is on rd_data while load is high, word B in the next cycle
  input  logic        load,
  input  logic [1:0]  phase,
  input  logic        last,
  input  logic [63:0] rd_data,

  output video_px_t   video_px,
  output gfx_px_t     gfx_px
);

  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [1:0]  pair_phase;
  logic        pair_last;
  logic        even_step;
  logic        odd_step;

  // Hold word A and the pair's place
  always_ff @(posedge clk_core) begin
    if (load) begin
      word_a <= rd_data;
      pair_phase <= phase;
      pair_last <= last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (even_step) begin
      word_b <= rd_data;
    end
  end

  // Step through the two pixels
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      even_step <= 1'b0;
      odd_step <= 1'b0;
    end else begin
      even_step <= load;
      odd_step <= even_step;
    end
  end

  if (VIDEO) begin : g_video
    video_px_t even_px;
    video_px_t odd_px;
    logic [9:0] chroma_b_cb;
    logic [9:0] chroma_b_cr;

    // Pick the even pixel
    // Word B is still on rd_data here, and only the middle pair of a group needs it.
    always_comb begin
      case (pair_phase)
        2'd1: begin
          even_px.y = word_a[61:52];
          even_px.cb_a = word_a[51:42];
          even_px.cr_a = rd_data[9:0];
        end
        2'd2: begin
          even_px.y = word_a[41:32];
          even_px.cb_a = word_a[29:20];
          even_px.cr_a = word_a[51:42];
        end
        default: begin
          even_px.y = word_a[19:10];
          even_px.cb_a = word_a[9:0];
          even_px.cr_a = word_a[29:20];
        end
      endcase
      even_px.cb_b = even_px.cb_a;
      even_px.cr_b = even_px.cr_a;
      even_px.interp = 1'b0;
    end

    // Pick the odd pixel and its two chroma neighbours
    always_comb begin
      case (pair_phase)
        2'd1: begin
          odd_px.y = word_b[19:10];
          odd_px.cb_a = word_a[51:42];
          odd_px.cr_a = word_b[9:0];
          chroma_b_cb = word_b[29:20];
          chroma_b_cr = word_b[51:42];
        end
        2'd2: begin
          odd_px.y = word_a[61:52];
          odd_px.cb_a = word_a[29:20];
          odd_px.cr_a = word_a[51:42];
          chroma_b_cb = word_b[9:0];
          chroma_b_cr = word_b[29:20];
        end
        default: begin
          odd_px.y = word_a[41:32];
          odd_px.cb_a = word_a[9:0];
          odd_px.cr_a = word_a[29:20];
          chroma_b_cb = word_a[51:42];
          chroma_b_cr = word_b[9:0];
        end
      endcase

      // Repeat the left chroma on a window's last pixel
      odd_px.interp = !pair_last;
      odd_px.cb_b = pair_last ? odd_px.cb_a : chroma_b_cb;
      odd_px.cr_b = pair_last ? odd_px.cr_a : chroma_b_cr;
    end

    always_ff @(posedge clk_core) begin
      if (even_step) begin
        video_px <= even_px;
      end else if (odd_step) begin
        video_px <= odd_px;
      end
    end

    assign gfx_px = '0;
  end else begin : g_gfx
    // Take the low pixel of word A, then the high one
    always_ff @(posedge clk_core) begin
      if (even_step) begin
        gfx_px <= word_a[31:0];
      end else if (odd_step) begin
        gfx_px <= word_a[63:32];
      end
    end

    assign video_px = '0;
  end

endmodule
