// ECHIZEN-PIP reference model

package pip_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam int REGISTER_COUNT = 28;
  localparam int REG_PLANE_EN = 'h00;
  localparam int REG_BG_COLOR = 'h01;
  localparam int REG_FILL_COLOR = 'h02;
  localparam int REG_COMMAND = 'h03;
  localparam int REG_DTIME0 = 'h04;
  localparam int REG_DTIME1 = 'h05;
  localparam int REG_FRAME_DUR0 = 'h06;
  localparam int REG_FRAME_DUR1 = 'h07;
  localparam int REG_MAIN_CROP = 'h08;
  localparam int REG_MAIN_WIN = 'h09;
  localparam int REG_MAIN_STRIDE = 'h0a;
  localparam int REG_INSET_CROP = 'h0c;
  localparam int REG_INSET_WIN = 'h0d;
  localparam int REG_INSET_STRIDE = 'h0e;
  localparam int REG_GFX_CROP = 'h10;
  localparam int REG_GFX_WIN = 'h11;
  localparam int REG_GFX_STRIDE = 'h12;
  localparam int REG_GFX_BASE = 'h13;
  localparam int REG_INSET_STYLE = 'h14;
  localparam int REG_BORDER_COLOR = 'h15;
  localparam int REG_CSC_Y = 'h16;
  localparam int REG_CSC_CB = 'h17;
  localparam int REG_CSC_CR = 'h18;
  localparam int REG_H_TIMING = 'h19;
  localparam int REG_V_TIMING = 'h1a;
  localparam int REG_LINE_LEAD = 'h1b;

  localparam int PLANE_MAIN = 0;
  localparam int PLANE_INSET = 1;
  localparam int PLANE_GFX = 2;

  localparam int TABLE_DEPTH = 7;

  typedef logic [63:0] register_file_t [REGISTER_COUNT];

  typedef struct {
    int crop_x;
    int crop_y;
    int win_x;
    int win_y;
    int win_w;
    int win_h;
    int stride;
  } window_t;

  typedef struct {
    int h_total;
    int h_active;
    int h_sync_start;
    int h_sync_width;
    int v_total;
    int v_active;
    int v_sync_start;
    int v_sync_width;
    int line_lead;
  } timing_t;

  // field helpers
  function automatic logic [29:0] make_pixel(int y, int cb, int cr);
    return {cr[9:0], cb[9:0], y[9:0]};
  endfunction

  function automatic int field(logic [63:0] value, int lsb, int width);
    logic [63:0] shifted;
    shifted = value >> lsb;
    return int'(shifted & ((64'd1 << width) - 1));
  endfunction

  function automatic int signed_field(logic [63:0] value, int lsb, int width);
    int raw;
    raw = field(value, lsb, width);
    if (raw >= (1 << (width - 1)))
      raw -= (1 << width);
    return raw;
  endfunction

  function automatic int clamp(int low, int high, int value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int absolute(int a);
    return (a < 0) ? -a : a;
  endfunction

  function automatic logic [63:0] window_word(int x, int y, int w, int h);
    logic [63:0] word;
    word = '0;
    word[12:0] = x[12:0];
    word[28:16] = y[12:0];
    word[44:32] = w[12:0];
    word[60:48] = h[12:0];
    return word;
  endfunction

  function automatic logic [63:0] crop_word(int x, int y);
    logic [63:0] word;
    word = '0;
    word[12:0] = x[12:0];
    word[28:16] = y[12:0];
    return word;
  endfunction

  function automatic logic [63:0] timing_word(int total, int active, int sync_start, int sync_width);
    logic [63:0] word;
    word = '0;
    word[11:0] = total[11:0];
    word[27:16] = active[11:0];
    word[43:32] = sync_start[11:0];
    word[59:48] = sync_width[11:0];
    return word;
  endfunction

  function automatic logic [63:0] style_word(int alpha, int border, int radius, int aa_scale);
    logic [63:0] word;
    word = '0;
    word[7:0] = alpha[7:0];
    word[15:8] = border[7:0];
    word[23:16] = radius[7:0];
    word[47:32] = aa_scale[15:0];
    return word;
  endfunction

  function automatic logic [63:0] csc_word(int cr, int cg, int cb, int offset);
    logic [63:0] word;
    word = '0;
    word[11:0] = cr[11:0];
    word[27:16] = cg[11:0];
    word[43:32] = cb[11:0];
    word[58:48] = offset[10:0];
    return word;
  endfunction

  // reset values
  function automatic register_file_t reset_registers();
    register_file_t regs;
    foreach (regs[i])
      regs[i] = '0;
    regs[REG_BG_COLOR] = 64'(make_pixel(64, 512, 512));
    regs[REG_FILL_COLOR] = 64'(make_pixel(64, 512, 512));
    regs[REG_FRAME_DUR0] = 64'd1;
    regs[REG_FRAME_DUR1] = 64'd1;
    regs[REG_MAIN_WIN] = window_word(0, 0, 3840, 2160);
    regs[REG_MAIN_STRIDE] = 64'd10240;
    regs[REG_INSET_WIN] = window_word(0, 0, 960, 540);
    regs[REG_INSET_STRIDE] = 64'd2560;
    regs[REG_GFX_WIN] = window_word(0, 0, 3840, 2160);
    regs[REG_GFX_STRIDE] = 64'd15360;
    regs[REG_INSET_STYLE] = style_word(255, 0, 0, 0);
    regs[REG_BORDER_COLOR] = 64'(make_pixel(940, 512, 512));
    regs[REG_CSC_Y] = csc_word(187, 629, 63, 64);
    regs[REG_CSC_CB] = csc_word(-103, -347, 450, 0);
    regs[REG_CSC_CR] = csc_word(450, -409, -41, 0);
    regs[REG_H_TIMING] = timing_word(2200, 1920, 1964, 44);
    regs[REG_V_TIMING] = timing_word(2250, 2160, 2168, 10);
    regs[REG_LINE_LEAD] = 64'd64;
    return regs;
  endfunction

  // Keep only the bits that the register map names, so compares see what the block sees.
  function automatic logic [63:0] register_mask(int index);
    case (index)
      REG_PLANE_EN: return 64'h7;
      REG_BG_COLOR, REG_FILL_COLOR, REG_BORDER_COLOR: return 64'h3fff_ffff;
      REG_COMMAND: return 64'h3;
      REG_DTIME0, REG_DTIME1: return '1;
      REG_FRAME_DUR0, REG_FRAME_DUR1: return 64'hffff_ffff;
      REG_MAIN_CROP, REG_INSET_CROP, REG_GFX_CROP: return 64'h1fff_1fff;
      REG_MAIN_WIN, REG_INSET_WIN, REG_GFX_WIN: return 64'h1fff_1fff_1fff_1fff;
      REG_MAIN_STRIDE, REG_INSET_STRIDE, REG_GFX_STRIDE: return 64'hffff;
      REG_GFX_BASE: return 64'hff_ffff_ffff;
      REG_INSET_STYLE: return 64'hffff_00ff_ffff;
      REG_CSC_Y, REG_CSC_CB, REG_CSC_CR: return 64'h07ff_0fff_0fff_0fff;
      REG_H_TIMING, REG_V_TIMING: return 64'h0fff_0fff_0fff_0fff;
      REG_LINE_LEAD: return 64'hfff;
      default: return '0;
    endcase
  endfunction

  function automatic window_t plane_window(const ref register_file_t regs, int plane);
    window_t window;
    int first;
    first = (plane == PLANE_MAIN) ? REG_MAIN_CROP : (plane == PLANE_INSET) ? REG_INSET_CROP : REG_GFX_CROP;
    window.crop_x = field(regs[first], 0, 13) & ~1;
    window.crop_y = field(regs[first], 16, 13);
    window.win_x = field(regs[first + 1], 0, 13) & ~1;
    window.win_y = field(regs[first + 1], 16, 13);
    window.win_w = field(regs[first + 1], 32, 13) & ~1;
    window.win_h = field(regs[first + 1], 48, 13);
    window.stride = field(regs[first + 2], 0, 16);
    return window;
  endfunction

  function automatic timing_t display_timing(const ref register_file_t regs);
    timing_t timing;
    timing.h_total = field(regs[REG_H_TIMING], 0, 12);
    timing.h_active = field(regs[REG_H_TIMING], 16, 12);
    timing.h_sync_start = field(regs[REG_H_TIMING], 32, 12);
    timing.h_sync_width = field(regs[REG_H_TIMING], 48, 12);
    timing.v_total = field(regs[REG_V_TIMING], 0, 12);
    timing.v_active = field(regs[REG_V_TIMING], 16, 12);
    timing.v_sync_start = field(regs[REG_V_TIMING], 32, 12);
    timing.v_sync_width = field(regs[REG_V_TIMING], 48, 12);
    timing.line_lead = field(regs[REG_LINE_LEAD], 0, 12);
    return timing;
  endfunction

  function automatic bit same_timing(timing_t a, timing_t b);
    return a.h_total == b.h_total && a.h_active == b.h_active && a.h_sync_start == b.h_sync_start
        && a.h_sync_width == b.h_sync_width && a.v_total == b.v_total && a.v_active == b.v_active
        && a.v_sync_start == b.v_sync_start && a.v_sync_width == b.v_sync_width;
  endfunction

  // plane images
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] image_hash(int plane, logic [39:0] base, int generation, int row, int index);
    logic [31:0] h;
    h = mix(base[39:8] ^ (32'(plane) << 28) ^ 32'h5bd1e995);
    h = mix(h ^ 32'(generation) * 32'h9e3779b9);
    h = mix(h ^ 32'(row) * 32'h85ebca6b);
    h = mix(h ^ 32'(index));
    return h;
  endfunction

  // Component 0 is Y, 1 Cb, 2 Cr; chroma is defined at even indexes only.
  function automatic int video_sample(int plane, logic [39:0] base, int generation, int row, int index, int component);
    logic [31:0] h;
    h = image_hash(plane, base, generation, row, index * 4 + component);
    return int'(h[9:0]);
  endfunction

  // Premultiplied ARGB, with fully clear and fully opaque pixels common.
  function automatic logic [31:0] graphics_pixel(logic [39:0] base, int generation, int row, int x);
    logic [31:0] h;
    logic [31:0] g;
    int alpha;
    int red;
    int green;
    int blue;
    h = image_hash(PLANE_GFX, base, generation, row, x);
    g = mix(h);
    case (h[1:0])
      2'd0: alpha = 0;
      2'd1: alpha = 255;
      default: alpha = int'(h[9:2]);
    endcase
    red = (int'(g[7:0]) * (alpha + 1)) >> 8;
    green = (int'(g[15:8]) * (alpha + 1)) >> 8;
    blue = (int'(g[23:16]) * (alpha + 1)) >> 8;
    return {alpha[7:0], red[7:0], green[7:0], blue[7:0]};
  endfunction

  // V210 packing, twelve pixels a 32-byte beat
  function automatic logic [255:0] v210_beat(int plane, logic [39:0] base, int generation, int row, int beat);
    logic [255:0] data;
    int p;
    data = '0;
    for (int k = 0; k < 2; k++) begin
      p = 12 * beat + 6 * k;
      data[128 * k + 0 +: 32] = {2'b00,
        10'(video_sample(plane, base, generation, row, p, 2)),
        10'(video_sample(plane, base, generation, row, p, 0)),
        10'(video_sample(plane, base, generation, row, p, 1))};
      data[128 * k + 32 +: 32] = {2'b00,
        10'(video_sample(plane, base, generation, row, p + 2, 0)),
        10'(video_sample(plane, base, generation, row, p + 2, 1)),
        10'(video_sample(plane, base, generation, row, p + 1, 0))};
      data[128 * k + 64 +: 32] = {2'b00,
        10'(video_sample(plane, base, generation, row, p + 4, 1)),
        10'(video_sample(plane, base, generation, row, p + 3, 0)),
        10'(video_sample(plane, base, generation, row, p + 2, 2))};
      data[128 * k + 96 +: 32] = {2'b00,
        10'(video_sample(plane, base, generation, row, p + 5, 0)),
        10'(video_sample(plane, base, generation, row, p + 4, 2)),
        10'(video_sample(plane, base, generation, row, p + 4, 0))};
    end
    return data;
  endfunction

  // ARGB8888 packing, eight pixels a beat
  function automatic logic [255:0] argb_beat(logic [39:0] base, int generation, int row, int beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = graphics_pixel(base, generation, row, 8 * beat + i);
    return data;
  endfunction

  function automatic logic [255:0] plane_beat(int plane, logic [39:0] base, int generation, int row, int beat);
    if (plane == PLANE_GFX)
      return argb_beat(base, generation, row, beat);
    return v210_beat(plane, base, generation, row, beat);
  endfunction

  function automatic int pixels_per_beat(int plane);
    return (plane == PLANE_GFX) ? 8 : 12;
  endfunction

  // Find the row and index that hold pixel x of a source row. Pixels are read by byte address, so a cropped line
  // that runs past the end of its row goes on into the first bytes of the next one.
  function automatic void locate_pixel(int plane, int stride, int row, int x, output int at_row, output int at_x);
    int per_beat;
    longint offset;
    at_row = row;
    at_x = x;
    if (stride <= 0)
      return;
    per_beat = pixels_per_beat(plane);
    offset = longint'(row) * stride + 32 * (x / per_beat);
    at_row = int'(offset / stride);
    at_x = int'(offset % stride) / 32 * per_beat + x % per_beat;
  endfunction

  function automatic int video_at(int plane, logic [39:0] base, int generation, int stride, int row, int x,
                                  int component);
    int at_row;
    int at_x;
    locate_pixel(plane, stride, row, x, at_row, at_x);
    return video_sample(plane, base, generation, at_row, at_x, component);
  endfunction

  function automatic logic [31:0] graphics_at(logic [39:0] base, int generation, int stride, int row, int x);
    int at_row;
    int at_x;
    locate_pixel(PLANE_GFX, stride, row, x, at_row, at_x);
    return graphics_pixel(base, generation, at_row, at_x);
  endfunction

  // coverage and colour arithmetic
  function automatic bit inside_window(window_t window, int x, int y);
    return x >= window.win_x && x < window.win_x + window.win_w
        && y >= window.win_y && y < window.win_y + window.win_h;
  endfunction

  function automatic void inset_coverage(int u, int v, int w, int h, int b, int r, int aa_scale,
                                         output int co, output int ci);
    int dx;
    int dy;
    longint d2;
    longint outer;
    longint inner;
    if ((u < r || u >= w - r) && (v < r || v >= h - r)) begin
      dx = absolute(2 * min2(u, w - 1 - u) + 1 - 2 * r);
      dy = absolute(2 * min2(v, h - 1 - v) + 1 - 2 * r);
      d2 = longint'(dx) * dx + longint'(dy) * dy;
      outer = ((4 * longint'(r) * r - d2) * aa_scale) >>> 12;
      co = int'((outer + 128 < 0) ? 0 : (outer + 128 > 256) ? 256 : outer + 128);
      if (r > b) begin
        inner = ((4 * longint'(r - b) * (r - b) - d2) * aa_scale) >>> 12;
        ci = int'((inner + 128 < 0) ? 0 : (inner + 128 > 256) ? 256 : inner + 128);
      end else begin
        ci = 0;
      end
    end else begin
      co = 256;
      ci = (min2(u, w - 1 - u) < b || min2(v, h - 1 - v) < b) ? 0 : 256;
    end
  endfunction

  // One row of the conversion, from its CSC register, before the clamp
  function automatic int convert_row(logic [31:0] argb, logic [63:0] row);
    int sum;
    sum = signed_field(row, 0, 12) * int'(argb[23:16])
        + signed_field(row, 16, 12) * int'(argb[15:8])
        + signed_field(row, 32, 12) * int'(argb[7:0])
        + signed_field(row, 48, 11) * int'(argb[31:24]);
    return (sum + 128) >>> 8;
  endfunction

  function automatic void color_convert(logic [31:0] argb, const ref register_file_t regs,
                                        output int yp, output int cbp, output int crp);
    yp = clamp(0, 1023, convert_row(argb, regs[REG_CSC_Y]));
    cbp = clamp(-512, 511, convert_row(argb, regs[REG_CSC_CB]));
    crp = clamp(-512, 511, convert_row(argb, regs[REG_CSC_CR]));
  endfunction

  // One video pixel with its chroma interpolated to 4:4:4.
  function automatic void video_pixel(int plane, logic [39:0] base, int generation, window_t window,
                                      int x, int y, output int component [3]);
    int s;
    int row;
    s = window.crop_x + x - window.win_x;
    row = window.crop_y + y - window.win_y;
    component[0] = video_at(plane, base, generation, window.stride, row, s, 0);
    for (int c = 1; c < 3; c++) begin
      if ((s & 1) == 0)
        component[c] = video_at(plane, base, generation, window.stride, row, s, c);
      else if (x == window.win_x + window.win_w - 1)
        component[c] = video_at(plane, base, generation, window.stride, row, s - 1, c);
      else
        component[c] = (video_at(plane, base, generation, window.stride, row, s - 1, c)
                      + video_at(plane, base, generation, window.stride, row, s + 1, c) + 1) >> 1;
    end
  endfunction

  // What one frame shows
  class frame_model;
    register_file_t regs;
    bit enabled [3];
    bit shown [3];
    logic [39:0] base [3];
    int generation [3];
    window_t window [3];
    timing_t timing;
    int background [3];
    int fill [3];
    int border [3];
    int alpha;
    int border_width;
    int radius;
    int aa_scale;
    logic [29:0] fill_pixel;

    function new();
      regs = reset_registers();
      foreach (shown[i]) begin
        shown[i] = 0;
        base[i] = '0;
        generation[i] = 0;
      end
      decode();
    endfunction

    function void decode();
      for (int p = 0; p < 3; p++)
        window[p] = plane_window(regs, p);
      timing = display_timing(regs);
      for (int c = 0; c < 3; c++) begin
        background[c] = field(regs[REG_BG_COLOR], 10 * c, 10);
        fill[c] = field(regs[REG_FILL_COLOR], 10 * c, 10);
        border[c] = field(regs[REG_BORDER_COLOR], 10 * c, 10);
      end
      fill_pixel = 30'(regs[REG_FILL_COLOR]);
      alpha = field(regs[REG_INSET_STYLE], 0, 8);
      border_width = field(regs[REG_INSET_STYLE], 8, 8);
      radius = field(regs[REG_INSET_STYLE], 16, 8);
      aa_scale = field(regs[REG_INSET_STYLE], 32, 16);
      base[PLANE_GFX] = regs[REG_GFX_BASE][39:0];
      shown[PLANE_GFX] = 1;
      for (int p = 0; p < 3; p++)
        enabled[p] = regs[REG_PLANE_EN][p] && shown[p];
    endfunction

    // A plane is fetched when it is enabled and has a frame to show.
    function bit fetched(int plane);
      return enabled[plane];
    endfunction

    function bit covers(int plane, int x, int y);
      return enabled[plane] && inside_window(window[plane], x, y);
    endfunction

    function logic [29:0] pixel(int x, int y);
      int main [3];
      int video [3];
      int inset [3];
      int blended [3];
      int result [3];
      int co;
      int ci;
      int k;
      int g;
      int yp;
      int cbp;
      int crp;
      logic [31:0] argb;
      window_t w;

      if (covers(PLANE_MAIN, x, y))
        video_pixel(PLANE_MAIN, base[PLANE_MAIN], generation[PLANE_MAIN], window[PLANE_MAIN], x, y, main);
      else
        main = background;

      k = 0;
      inset = main;
      if (covers(PLANE_INSET, x, y)) begin
        w = window[PLANE_INSET];
        video_pixel(PLANE_INSET, base[PLANE_INSET], generation[PLANE_INSET], w, x, y, video);
        inset_coverage(x - w.win_x, y - w.win_y, w.win_w, w.win_h, border_width, radius, aa_scale, co, ci);
        for (int c = 0; c < 3; c++)
          inset[c] = (video[c] * ci + border[c] * (256 - ci) + 128) >> 8;
        k = (co * (alpha + (alpha >> 7)) + 128) >> 8;
      end
      for (int c = 0; c < 3; c++)
        blended[c] = (inset[c] * k + main[c] * (256 - k) + 128) >> 8;

      result = blended;
      if (covers(PLANE_GFX, x, y)) begin
        w = window[PLANE_GFX];
        argb = graphics_at(base[PLANE_GFX], generation[PLANE_GFX], w.stride, w.crop_y + y - w.win_y,
                           w.crop_x + x - w.win_x);
        color_convert(argb, regs, yp, cbp, crp);
        g = int'(argb[31:24]) + int'(argb[31]);
        result[0] = clamp(0, 1023, yp + ((blended[0] * (256 - g) + 128) >>> 8));
        result[1] = clamp(0, 1023, 512 + cbp + (((blended[1] - 512) * (256 - g) + 128) >>> 8));
        result[2] = clamp(0, 1023, 512 + crp + (((blended[2] - 512) * (256 - g) + 128) >>> 8));
      end
      return make_pixel(result[0], result[1], result[2]);
    endfunction

    // The inset's own video reaches (x, y), not only its border colour.
    function bit inset_video_shown(int x, int y);
      int co;
      int ci;
      window_t w;
      if (!covers(PLANE_INSET, x, y) || alpha == 0)
        return 0;
      w = window[PLANE_INSET];
      inset_coverage(x - w.win_x, y - w.win_y, w.win_w, w.win_h, border_width, radius, aa_scale, co, ci);
      return co > 0 && ci > 0;
    endfunction

    // frame fetch
    function int beats_per_line(int plane);
      int ppb;
      ppb = pixels_per_beat(plane);
      return (window[plane].crop_x + window[plane].win_w - 1) / ppb - window[plane].crop_x / ppb + 1;
    endfunction

    function int fetch_beats(int plane);
      if (!fetched(plane))
        return 0;
      return beats_per_line(plane) * window[plane].win_h;
    endfunction

    // Byte address of beat number index of the plane's frame fetch.
    function logic [39:0] fetch_address(int plane, int index);
      int per_line;
      int line;
      int beat;
      per_line = beats_per_line(plane);
      line = index / per_line;
      beat = window[plane].crop_x / pixels_per_beat(plane) + index % per_line;
      return base[plane] + 40'(longint'(window[plane].crop_y + line) * window[plane].stride) + 40'(beat * 32);
    endfunction
  endclass

  // Buffer selection of one decoder
  typedef struct {
    logic [39:0] base;
    logic [63:0] timestamp;
    int generation;
  } entry_t;

  typedef enum int {RELEASE_DROP, RELEASE_FLUSH, RELEASE_REPLACED} release_kind_e;

  typedef struct {
    logic [39:0] base;
    release_kind_e kind;
    logic [39:0] successor;
    int vsync_index;
  } release_t;

  class decoder_model;
    int depth;
    entry_t entries [$];
    logic [63:0] display_time;
    bit shown_valid;
    entry_t shown;
    logic [15:0] repeats;
    logic [15:0] drops;
    release_t releases [$];

    function new(int table_depth = TABLE_DEPTH);
      depth = table_depth;
      clear();
    endfunction

    function void clear();
      entries.delete();
      releases.delete();
      display_time = '0;
      shown_valid = 0;
      shown = '{default: '0};
      repeats = '0;
      drops = '0;
    endfunction

    function bit full();
      return entries.size() >= depth;
    endfunction

    function void push(entry_t entry);
      entries.push_back(entry);
    endfunction

    function bit holds(logic [39:0] base);
      foreach (entries[i])
        if (entries[i].base == base)
          return 1;
      return shown_valid && shown.base == base;
    endfunction

    // Apply one vsync event and queue its releases.
    function void vsync(bit flush, logic [63:0] load_time, logic [31:0] duration, int vsync_index);
      release_t item;
      int chosen;
      entry_t remaining [$];
      entry_t due [$];

      if (flush) begin
        foreach (entries[i]) begin
          item.base = entries[i].base;
          item.kind = RELEASE_FLUSH;
          item.successor = '0;
          item.vsync_index = vsync_index;
          releases.push_back(item);
        end
        entries.delete();
        display_time = load_time;
      end else begin
        display_time = display_time + 64'(duration);
      end

      chosen = -1;
      foreach (entries[i])
        if (entries[i].timestamp <= display_time)
          if (chosen < 0 || entries[i].timestamp >= entries[chosen].timestamp)
            chosen = i;

      if (chosen < 0) begin
        if (shown_valid)
          repeats = repeats + 16'd1;
        return;
      end

      foreach (entries[i]) begin
        if (i == chosen)
          continue;
        if (entries[i].timestamp <= display_time) begin
          item.base = entries[i].base;
          item.kind = RELEASE_DROP;
          item.successor = entries[chosen].base;
          item.vsync_index = vsync_index;
          releases.push_back(item);
          drops = drops + 16'd1;
        end else begin
          remaining.push_back(entries[i]);
        end
      end
      if (shown_valid) begin
        item.base = shown.base;
        item.kind = RELEASE_REPLACED;
        item.successor = entries[chosen].base;
        item.vsync_index = vsync_index;
        releases.push_back(item);
      end
      shown = entries[chosen];
      shown_valid = 1;
      entries = remaining;
    endfunction
  endclass

  // Configuration stream parser
  typedef enum int {DISCARD_NONE, DISCARD_HEADER_LAST, DISCARD_COUNT_ZERO, DISCARD_EARLY_LAST,
                    DISCARD_MISSING_LAST} discard_e;

  function automatic string discard_name(discard_e kind);
    case (kind)
      DISCARD_HEADER_LAST: return "header with tlast";
      DISCARD_COUNT_ZERO: return "header with count 0";
      DISCARD_EARLY_LAST: return "tlast before the last data beat";
      DISCARD_MISSING_LAST: return "last data beat without tlast";
      default: return "no discard";
    endcase
  endfunction

  class config_parser;
    typedef enum int {PARSE_HEADER, PARSE_DATA, PARSE_DISCARD} parse_e;

    parse_e state;
    int count;
    int taken;
    discard_e cause;

    function new();
      clear();
    endfunction

    function void clear();
      state = PARSE_HEADER;
      count = 0;
      taken = 0;
      cause = DISCARD_NONE;
    endfunction

    // Take one accepted beat and give the kind of discard that it ends.
    function discard_e take(logic [63:0] beat, bit last);
      case (state)
        PARSE_HEADER: begin
          count = int'(beat[15:8]);
          taken = 0;
          if (last)
            return DISCARD_HEADER_LAST;
          if (count == 0) begin
            cause = DISCARD_COUNT_ZERO;
            state = PARSE_DISCARD;
          end else begin
            state = PARSE_DATA;
          end
        end
        PARSE_DATA: begin
          taken++;
          if (last) begin
            state = PARSE_HEADER;
            return (taken == count) ? DISCARD_NONE : DISCARD_EARLY_LAST;
          end
          if (taken == count) begin
            cause = DISCARD_MISSING_LAST;
            state = PARSE_DISCARD;
          end
        end
        default: begin
          if (last) begin
            state = PARSE_HEADER;
            return cause;
          end
        end
      endcase
      return DISCARD_NONE;
    endfunction
  endclass

endpackage
