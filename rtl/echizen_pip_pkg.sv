// ECHIZEN-PIP shared types

package echizen_pip_pkg;

  // plane numbers, also the AXI ARID of each plane
  localparam int PLANE_MAIN = 0;
  localparam int PLANE_INSET = 1;
  localparam int PLANE_GFX = 2;
  localparam int NUM_PLANES = 3;

  // fetch FIFO: 128 entries of one 256-bit beat over four 64-bit banks
  localparam int FIFO_DEPTH = 128;
  localparam int FIFO_ADDR_BITS = 7;
  localparam int FIFO_PTR_BITS = 8;
  localparam int BANKS = 4;

  // output FIFO: 64 entries of one pixel pair and its marks
  localparam int OUT_DEPTH = 64;
  localparam int OUT_ADDR_BITS = 6;
  localparam int OUT_PTR_BITS = 7;

  // output FIFO word marks
  localparam int MARK_LINE_START = 60;
  localparam int MARK_FRAME_START = 61;
  localparam int MARK_LINE_END = 62;

  // longest burst in beats; bursts never cross a 256-byte boundary
  localparam int BURST_BEATS = 8;

  localparam int COORD_BITS = 13;

  // configuration register indexes
  localparam logic [7:0] REG_PLANE_EN = 8'h00;
  localparam logic [7:0] REG_BG_COLOR = 8'h01;
  localparam logic [7:0] REG_FILL_COLOR = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_DTIME0 = 8'h04;
  localparam logic [7:0] REG_DTIME1 = 8'h05;
  localparam logic [7:0] REG_FRAME_DUR0 = 8'h06;
  localparam logic [7:0] REG_FRAME_DUR1 = 8'h07;
  localparam logic [7:0] REG_MAIN_CROP = 8'h08;
  localparam logic [7:0] REG_MAIN_WIN = 8'h09;
  localparam logic [7:0] REG_MAIN_STRIDE = 8'h0a;
  localparam logic [7:0] REG_INSET_CROP = 8'h0c;
  localparam logic [7:0] REG_INSET_WIN = 8'h0d;
  localparam logic [7:0] REG_INSET_STRIDE = 8'h0e;
  localparam logic [7:0] REG_GFX_CROP = 8'h10;
  localparam logic [7:0] REG_GFX_WIN = 8'h11;
  localparam logic [7:0] REG_GFX_STRIDE = 8'h12;
  localparam logic [7:0] REG_GFX_BASE = 8'h13;
  localparam logic [7:0] REG_INSET_STYLE = 8'h14;
  localparam logic [7:0] REG_BORDER_COLOR = 8'h15;
  localparam logic [7:0] REG_CSC_Y = 8'h16;
  localparam logic [7:0] REG_CSC_CB = 8'h17;
  localparam logic [7:0] REG_CSC_CR = 8'h18;
  localparam logic [7:0] REG_H_TIMING = 8'h19;
  localparam logic [7:0] REG_V_TIMING = 8'h1a;
  localparam logic [7:0] REG_LINE_LEAD = 8'h1b;
  localparam int NUM_REGS = 28;

  // geometry of one plane
  typedef struct packed {
    logic [COORD_BITS-1:0] crop_x;
    logic [COORD_BITS-1:0] crop_y;
    logic [COORD_BITS-1:0] win_x;
    logic [COORD_BITS-1:0] win_y;
    logic [COORD_BITS-1:0] win_w;
    logic [COORD_BITS-1:0] win_h;
    logic [15:0] stride;
  } plane_geom_t;

  // one row of the color-conversion matrix
  typedef struct packed {
    logic signed [11:0] coef_r;
    logic signed [11:0] coef_g;
    logic signed [11:0] coef_b;
    logic signed [10:0] offset;
  } csc_row_t;

  // fab-domain settings used by the fetch engines and the buffer selector
  typedef struct packed {
    logic [NUM_PLANES-1:0] plane_en;
    plane_geom_t [NUM_PLANES-1:0] geom;
    logic [39:0] gfx_base;
    logic [31:0] frame_dur0;
    logic [31:0] frame_dur1;
    logic [63:0] dtime0;
    logic [63:0] dtime1;
    logic [1:0] flush;
  } fab_cfg_t;

  // core-domain settings used by the pixel pipeline
  typedef struct packed {
    logic [NUM_PLANES-1:0] plane_en;
    plane_geom_t [NUM_PLANES-1:0] geom;
    logic [11:0] h_active;
    logic [29:0] bg_color;
    logic [7:0] inset_alpha;
    logic [7:0] border_width;
    logic [7:0] corner_radius;
    logic [15:0] aa_scale;
    logic [29:0] border_color;
    csc_row_t csc_y;
    csc_row_t csc_cb;
    csc_row_t csc_cr;
  } core_cfg_t;

  // pix-domain settings used by the timing generator and the output
  typedef struct packed {
    logic [11:0] h_total;
    logic [11:0] h_active;
    logic [11:0] h_sync_start;
    logic [11:0] h_sync_width;
    logic [11:0] v_total;
    logic [11:0] v_active;
    logic [11:0] v_sync_start;
    logic [11:0] v_sync_width;
    logic [11:0] line_lead;
    logic [29:0] fill_color;
  } pix_cfg_t;

  // one pixel on its way down the core pipeline
  typedef struct packed {
    logic valid;
    logic odd;
    logic [11:0] x;
    logic [11:0] y;
    logic main_on;
    logic inset_on;
    logic gfx_on;
    logic line_start;
    logic frame_start;
    logic line_end;
  } pix_tag_t;

  // a video pixel before chroma interpolation
  typedef struct packed {
    logic [9:0] y;
    logic [9:0] cb_a;
    logic [9:0] cr_a;
    logic [9:0] cb_b;
    logic [9:0] cr_b;
    logic interp;
  } video_px_t;

  // a graphics pixel as stored
  typedef struct packed {
    logic [7:0] a;
    logic [7:0] r;
    logic [7:0] g;
    logic [7:0] b;
  } gfx_px_t;

  // a 4:4:4 pixel
  typedef struct packed {
    logic [9:0] cr;
    logic [9:0] cb;
    logic [9:0] y;
  } ycc_px_t;

  // a converted graphics pixel, chroma signed
  typedef struct packed {
    logic [7:0] a;
    logic signed [9:0] cr;
    logic signed [9:0] cb;
    logic [9:0] y;
  } gfx_ycc_t;

endpackage
