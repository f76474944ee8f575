diff -ru a/rtl/axi_read.sv b/rtl/axi_read.sv
--- a/rtl/axi_read.sv
+++ b/rtl/axi_read.sv
@@ -36,7 +36,10 @@
   // fetch FIFO write side
   output logic [NUM_PLANES-1:0]        fifo_wr_en,
   output logic [255:0]                 fifo_wr_data,
-  output logic [NUM_PLANES-1:0][7:0]   owed
+  output logic [NUM_PLANES-1:0][7:0]   owed,
+
+  // read errors
+  output logic [NUM_PLANES-1:0]        error_beat
 );
 
   logic [1:0] last_grant;
@@ -140,6 +143,16 @@
     fifo_wr_data <= m_axi_rdata;
   end
 
+  // Flag each beat that returns SLVERR or DECERR, dropped beats too. RRESP[0] only tells
+  // the two errors apart, so it is not read.
+  always_ff @(posedge clk_fab) begin
+    if (!fab_rst_n) begin
+      error_beat <= '0;
+    end else begin
+      error_beat <= beat_in & {NUM_PLANES{m_axi_rresp[1]}};
+    end
+  end
+
   // Retire a beat from the owed count two edges after its FIFO write, so that the FIFO's
   // registered free count has already dropped and free plus owed never overstates room.
   always_ff @(posedge clk_fab) begin
diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -20,6 +20,7 @@
   // frame events
   input  logic        vsync_toggle,
   output logic        frame_start,
+  output logic        frame_apply,
   input  logic        select_done,
   input  logic [1:0]  shown_valid,
 
@@ -399,6 +400,8 @@
     end
   end
 
+  assign frame_apply = apply;
+
   // clear COMMAND once applied, then merge a committed packet
   always_comb begin
     shadow_base = shadow;
diff -ru a/rtl/echizen_pip.sv b/rtl/echizen_pip.sv
--- a/rtl/echizen_pip.sv
+++ b/rtl/echizen_pip.sv
@@ -99,6 +99,7 @@
   core_cfg_t core_cfg;
   pix_cfg_t  pix_cfg;
   logic      frame_start;
+  logic      frame_apply;
   logic      select_done;
   logic      fetch_enable;
   logic      drop_beats;
@@ -146,6 +147,7 @@
     .s_axis_cfg_tlast (s_axis_cfg_tlast),
     .vsync_toggle     (vsync_toggle),
     .frame_start      (frame_start),
+    .frame_apply      (frame_apply),
     .select_done      (select_done),
     .shown_valid      (shown_valid),
     .fab_cfg          (fab_cfg),
@@ -245,6 +247,7 @@
   logic [NUM_PLANES-1:0][7:0]  fifo_free;
   logic [NUM_PLANES-1:0]       fifo_wr_en;
   logic [255:0]                fifo_wr_data;
+  logic [NUM_PLANES-1:0]       error_beat;
   logic [NUM_PLANES-1:0][39:0] plane_base;
   logic [NUM_PLANES-1:0]       plane_on;
   logic                        frame_go;
@@ -303,7 +306,8 @@
     .owed_zero    (owed_zero),
     .fifo_wr_en   (fifo_wr_en),
     .fifo_wr_data (fifo_wr_data),
-    .owed         (owed)
+    .owed         (owed),
+    .error_beat   (error_beat)
   );
 
   // Release a replaced video frame only once the fetch of its successor has begun, shown by
@@ -611,6 +615,7 @@
     .clk_fab            (clk_fab),
     .fab_rst_n          (fab_rst_n),
     .frame_start        (frame_start),
+    .frame_apply        (frame_apply),
     .select_done        (select_done),
     .frame_restarted    (frame_restarted),
     .shown_base         (shown_base),
@@ -622,6 +627,7 @@
     .core_frame_active  (core_frame_active),
     .core_stat_toggle   (core_stat_toggle),
     .pix_frame_underflow(pix_frame_underflow),
+    .error_beat         (error_beat),
     .m_axis_stat_tvalid (m_axis_stat_tvalid),
     .m_axis_stat_tready (m_axis_stat_tready),
     .m_axis_stat_tdata  (m_axis_stat_tdata),
diff -ru a/rtl/status.sv b/rtl/status.sv
--- a/rtl/status.sv
+++ b/rtl/status.sv
@@ -8,6 +8,7 @@
 
   // frame events
   input  logic                frame_start,
+  input  logic                frame_apply,
   input  logic                select_done,
   input  logic                frame_restarted,
 
@@ -24,6 +25,9 @@
   input  logic                core_stat_toggle,
   input  logic                pix_frame_underflow,
 
+  // read errors
+  input  logic [NUM_PLANES-1:0] error_beat,
+
   // status stream
   output logic                m_axis_stat_tvalid,
   input  logic                m_axis_stat_tready,
@@ -58,6 +62,7 @@
   logic [31:0] packet_active;
   logic packet_underflow;
   logic packet_restarted;
+  logic [NUM_PLANES-1:0][7:0] packet_errors;
 
   // settings of the frame in progress
   logic [39:0] current_gfx_base;
@@ -192,6 +197,47 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // read errors
+
+  // Count error beats up to the vsync event's own cycle, the cycle in which a configuration
+  // packet's tlast already waits for the next event. apply comes two cycles after it, so
+  // the count is taken at apply, one cycle ahead of frame_start. A packet is sent for the
+  // event if the stream is idle then or sends its last beat. A skipped packet leaves the
+  // count running into the next one.
+  logic error_capture;
+  logic [NUM_PLANES-1:0][7:0] error_count;
+  logic [NUM_PLANES-1:0][7:0] error_total;
+
+  assign error_capture = frame_apply
+                      && (state == IDLE || (state == SEND && m_axis_stat_tready && m_axis_stat_tlast));
+
+  always_comb begin
+    for (int p = 0; p < NUM_PLANES; p++) begin
+      error_total[p] = (error_count[p] == 8'hff) ? 8'hff : error_count[p] + 8'(error_beat[p]);
+    end
+  end
+
+  always_ff @(posedge clk_fab) begin
+    if (!fab_rst_n) begin
+      error_count <= '0;
+    end else begin
+      for (int p = 0; p < NUM_PLANES; p++) begin
+        if (error_capture) begin
+          error_count[p] <= 8'(error_beat[p]);
+        end else begin
+          error_count[p] <= error_total[p];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk_fab) begin
+    if (error_capture) begin
+      packet_errors <= error_count;
+    end
+  end
+
   // drive the beats
   assign m_axis_stat_tvalid = (state == SEND);
   assign m_axis_stat_tlast = (beat == 3'(PACKET_BEATS - 1));
@@ -199,9 +245,9 @@
   always_comb begin
     unique case (beat)
       3'd0: m_axis_stat_tdata = {16'd0, packet_skips, packet_frame};
-      3'd1: m_axis_stat_tdata = {24'd0, packet_base[0]};
-      3'd2: m_axis_stat_tdata = {24'd0, packet_base[1]};
-      3'd3: m_axis_stat_tdata = {24'd0, packet_gfx_base};
+      3'd1: m_axis_stat_tdata = {16'd0, packet_errors[0], packet_base[0]};
+      3'd2: m_axis_stat_tdata = {16'd0, packet_errors[1], packet_base[1]};
+      3'd3: m_axis_stat_tdata = {16'd0, packet_errors[2], packet_gfx_base};
       3'd4: m_axis_stat_tdata = {packet_drops[1], packet_repeats[1], packet_drops[0], packet_repeats[0]};
       3'd5: m_axis_stat_tdata = {32'd0, packet_pixels};
       3'd6: m_axis_stat_tdata = {30'd0, packet_restarted, packet_underflow, packet_active};
