Read-error reset bench on the patched RTL: status takes the configuration parser's
discard strobe, which this directed run of the read error counts holds low.

--- a/bench/read_error_reset_tb.sv
+++ b/bench/read_error_reset_tb.sv
@@ -69,6 +69,7 @@
     .core_stat_toggle   (1'b0),
     .pix_frame_underflow(1'b0),
     .error_beat         (error_beat),
+    .cfg_discard        (1'b0),
     .m_axis_stat_tvalid (stat_valid),
     .m_axis_stat_tready (1'b1),
     .m_axis_stat_tdata  (stat_data),
