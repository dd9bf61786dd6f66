--- a/rtl/edec_frame_ctrl.sv
+++ b/rtl/edec_frame_ctrl.sv
@@ -175,7 +175,10 @@
       status_error <= 1'b0;
     end else begin
       status_busy <= (state != IDLE);
-      status_error <= status_error || stream_error || stage_overflow || hdr_error;
+
+      // A fabric reset alone clears the flag, and the errors of the input and the frame that it
+      // aborts are dropped while it lasts.
+      status_error <= !fab_reset_clk && (status_error || stream_error || stage_overflow || hdr_error);
     end
   end
 
