diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -41,7 +41,10 @@
   output logic        fab_fifo_clear,
   output logic        core_hold,
   output logic        pix_hold,
-  output logic        frame_restarted
+  output logic        frame_restarted,
+
+  // a configuration packet discarded whole, at the tlast that ends it
+  output logic        cfg_discard
 );
 
   // register set, named fields only
@@ -306,6 +309,15 @@
 
   assign index_valid = (write_index < 9'(NUM_REGS));
 
+  // A tlast beat ends a packet. It commits the packet only as the last of the header's count
+  // of data beats; any other tlast ends a discarded packet: a header that carries tlast, one
+  // whose count is 0 (discarded up to the next tlast), a tlast before the last data beat, or
+  // the tlast that ends the beats after a last data beat without one.
+  logic commit_term;
+
+  assign commit_term = beat_valid && parse_state == DATA && beat_last && beats_left == 8'd1;
+  assign cfg_discard = beat_valid && beat_last && !commit_term;
+
   always_ff @(posedge clk_fab) begin
     if (!fab_rst_n) begin
       parse_state <= HEADER;
@@ -336,7 +348,7 @@
               written[write_index[4:0]] <= 1'b1;
             end
             if (beat_last) begin
-              commit <= (beats_left == 8'd1);
+              commit <= commit_term;
               parse_state <= HEADER;
             end else if (beats_left == 8'd1) begin
               parse_state <= DISCARD;
diff -ru a/rtl/echizen_pip.sv b/rtl/echizen_pip.sv
--- a/rtl/echizen_pip.sv
+++ b/rtl/echizen_pip.sv
@@ -114,6 +114,7 @@
   logic      pix_held;
   logic      pix_restart_req;
   logic      frame_restarted;
+  logic      cfg_discard;
   logic      vsync_toggle;
   logic      line_req_toggle;
   logic      line_req_first;
@@ -166,7 +167,8 @@
     .fab_fifo_clear   (fab_fifo_clear),
     .core_hold        (core_hold),
     .pix_hold         (pix_hold),
-    .frame_restarted  (frame_restarted)
+    .frame_restarted  (frame_restarted),
+    .cfg_discard      (cfg_discard)
   );
 
   // decoder ports and frame tables
@@ -654,6 +656,7 @@
     .core_stat_toggle   (core_stat_toggle),
     .pix_frame_underflow(pix_frame_underflow),
     .error_beat         (error_beat),
+    .cfg_discard        (cfg_discard),
     .m_axis_stat_tvalid (m_axis_stat_tvalid),
     .m_axis_stat_tready (m_axis_stat_tready),
     .m_axis_stat_tdata  (m_axis_stat_tdata),
diff -ru a/rtl/status.sv b/rtl/status.sv
--- a/rtl/status.sv
+++ b/rtl/status.sv
@@ -28,6 +28,9 @@
   // read errors
   input  logic [NUM_PLANES-1:0] error_beat,
 
+  // discarded configuration packets
+  input  logic                cfg_discard,
+
   // status stream
   output logic                m_axis_stat_tvalid,
   input  logic                m_axis_stat_tready,
@@ -66,6 +69,7 @@
   logic packet_underflow;
   logic packet_restarted;
   logic [NUM_PLANES-1:0][7:0] packet_errors;
+  logic packet_discarded;
 
   // settings of the frame in progress
   logic [39:0] current_gfx_base;
@@ -285,6 +289,29 @@
     packet_errors <= error_count;
   end
 
+  // ------------------------------------------------------------------
+  // discarded configuration packets
+
+  // A discard counts at the tlast that ends the discarded packet, by the same rule as an error
+  // beat: in the packet of the event whose cycle is that beat's own or a later one. The flag is
+  // taken into the packet at apply with the error counts, and a skipped packet leaves it
+  // pending for the next one.
+  logic discard_pending;
+
+  always_ff @(posedge clk_fab) begin
+    if (!fab_rst_n) begin
+      discard_pending <= 1'b0;
+    end else if (error_capture) begin
+      discard_pending <= cfg_discard;
+    end else begin
+      discard_pending <= discard_pending || cfg_discard;
+    end
+  end
+
+  always_ff @(posedge errors_clk) begin
+    packet_discarded <= discard_pending;
+  end
+
   // drive the beats
   assign m_axis_stat_tvalid = (state == SEND);
   assign m_axis_stat_tlast = (beat == 3'(PACKET_BEATS - 1));
@@ -300,6 +327,9 @@
       3'd6: m_axis_stat_tdata = {30'd0, packet_restarted, packet_underflow, packet_active};
       default: m_axis_stat_tdata = '0;
     endcase
+
+    // Add the discard flag behind the beat select, whose logic then stays as it was
+    m_axis_stat_tdata[34] = m_axis_stat_tdata[34] | (m_axis_stat_tlast && packet_discarded);
   end
 
 endmodule
