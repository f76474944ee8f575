diff -ru a/model/pip_model_pkg.sv b/model/pip_model_pkg.sv
--- a/model/pip_model_pkg.sv
+++ b/model/pip_model_pkg.sv
@@ -321,6 +321,36 @@
     return (plane == PLANE_GFX) ? 8 : 12;
   endfunction
 
+  // Find the row and index that hold pixel x of a source row. Pixels are read by byte address, so a cropped line
+  // that runs past the end of its row goes on into the first bytes of the next one.
+  function automatic void locate_pixel(int plane, int stride, int row, int x, output int at_row, output int at_x);
+    int per_beat;
+    longint offset;
+    at_row = row;
+    at_x = x;
+    if (stride <= 0)
+      return;
+    per_beat = pixels_per_beat(plane);
+    offset = longint'(row) * stride + 32 * (x / per_beat);
+    at_row = int'(offset / stride);
+    at_x = int'(offset % stride) / 32 * per_beat + x % per_beat;
+  endfunction
+
+  function automatic int video_at(int plane, logic [39:0] base, int generation, int stride, int row, int x,
+                                  int component);
+    int at_row;
+    int at_x;
+    locate_pixel(plane, stride, row, x, at_row, at_x);
+    return video_sample(plane, base, generation, at_row, at_x, component);
+  endfunction
+
+  function automatic logic [31:0] graphics_at(logic [39:0] base, int generation, int stride, int row, int x);
+    int at_row;
+    int at_x;
+    locate_pixel(PLANE_GFX, stride, row, x, at_row, at_x);
+    return graphics_pixel(base, generation, at_row, at_x);
+  endfunction
+
   // coverage and colour arithmetic
   function automatic bit inside_window(window_t window, int x, int y);
     return x >= window.win_x && x < window.win_x + window.win_w
@@ -376,15 +406,15 @@
     int row;
     s = window.crop_x + x - window.win_x;
     row = window.crop_y + y - window.win_y;
-    component[0] = video_sample(plane, base, generation, row, s, 0);
+    component[0] = video_at(plane, base, generation, window.stride, row, s, 0);
     for (int c = 1; c < 3; c++) begin
       if ((s & 1) == 0)
-        component[c] = video_sample(plane, base, generation, row, s, c);
+        component[c] = video_at(plane, base, generation, window.stride, row, s, c);
       else if (x == window.win_x + window.win_w - 1)
-        component[c] = video_sample(plane, base, generation, row, s - 1, c);
+        component[c] = video_at(plane, base, generation, window.stride, row, s - 1, c);
       else
-        component[c] = (video_sample(plane, base, generation, row, s - 1, c)
-                      + video_sample(plane, base, generation, row, s + 1, c) + 1) >> 1;
+        component[c] = (video_at(plane, base, generation, window.stride, row, s - 1, c)
+                      + video_at(plane, base, generation, window.stride, row, s + 1, c) + 1) >> 1;
     end
   endfunction
 
@@ -482,7 +512,8 @@
       result = blended;
       if (covers(PLANE_GFX, x, y)) begin
         w = window[PLANE_GFX];
-        argb = graphics_pixel(base[PLANE_GFX], generation[PLANE_GFX], w.crop_y + y - w.win_y, w.crop_x + x - w.win_x);
+        argb = graphics_at(base[PLANE_GFX], generation[PLANE_GFX], w.stride, w.crop_y + y - w.win_y,
+                           w.crop_x + x - w.win_x);
         color_convert(argb, regs, yp, cbp, crp);
         g = int'(argb[31:24]) + int'(argb[31]);
         result[0] = clamp(0, 1023, yp + ((blended[0] * (256 - g) + 128) >>> 8));
@@ -492,6 +523,18 @@
       return make_pixel(result[0], result[1], result[2]);
     endfunction
 
+    // The inset's own video reaches (x, y), not only its border colour.
+    function bit inset_video_shown(int x, int y);
+      int co;
+      int ci;
+      window_t w;
+      if (!covers(PLANE_INSET, x, y) || alpha == 0)
+        return 0;
+      w = window[PLANE_INSET];
+      inset_coverage(x - w.win_x, y - w.win_y, w.win_w, w.win_h, border_width, radius, aa_scale, co, ci);
+      return co > 0 && ci > 0;
+    endfunction
+
     // frame fetch
     function int beats_per_line(int plane);
       int ppb;
