--- a/rtl/edec_frame_ctrl.sv
+++ b/rtl/edec_frame_ctrl.sv
@@ -116,7 +116,6 @@
         ABORTING: begin
           if ((hdr_abort_seen || hdr_aborted_sent) && (merge_abort_seen || merge_aborted_sent)) begin
             abort <= 1'b0;
-            status_frames <= status_frames + 8'd1;
             state <= IDLE;
           end
         end
