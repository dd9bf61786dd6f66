FIFO overflow demonstration: the stream input pushes into a full FIFO

This patch is applied to a copy of the single-port sources, never to the sources themselves. The
fabric side pushes its beat whether or not the stream FIFO is full, and the check on the FIFO's write
side must stop the bench in a run where the DMA runs ahead of the decoder.

--- a/rtl/edec_stream_fab.sv
+++ b/rtl/edec_stream_fab.sv
@@ -197,7 +197,8 @@
 
   // hold kept beats in the skid buffer
   assign load = accept && keep;
-  assign push = main_valid && !fifo_full;
+  // Mutant: the beat is pushed whether or not the FIFO is full.
+  assign push = main_valid;
   assign push_beat = main_beat;
   assign spare_next = spare_valid ? !push : main_valid && !push && load;
 
