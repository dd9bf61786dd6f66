Handoff bound demonstration: every ring read waits one more turn of the wheel

This patch is applied to a copy of the single-port sources, never to the sources themselves. The
first turn in which a consumer could read its context from the handoff ring only marks the read, and
the read issues in the consumer's next turn, four cycles later. A context already in the ring then
takes up to 10 cycles, and the check of every handoff context must stop the bench.

--- a/rtl/edec_handoff.sv
+++ b/rtl/edec_handoff.sv
@@ -62,6 +62,8 @@
   logic [ENGINES-1:0]        forward_hit;
   logic [ENGINES-1:0]        stored;
   logic [ENGINES-1:0]        read_issue;
+  logic [ENGINES-1:0]        read_ready;
+  logic [ENGINES-1:0]        read_deferred;
   logic                      read_any_issue;
   logic [1:0]                read_engine;
   logic [1:0]                read_slot;
@@ -196,7 +198,24 @@
       waiting[e] = ho_rd_req[e] && !read_busy[e] && !ho_rd_valid[e] && !abort;
       forward_hit[e] = waiting[e] && source_valid[e] && (source_key[e] == want_key[e]);
       stored[e] = source_stored_any[e] && (source_stored_key[e] >= want_key[e]);
-      read_issue[e] = waiting[e] && !forward_hit[e] && stored[e] && (turn == 2'(e));
+      read_ready[e] = waiting[e] && !forward_hit[e] && stored[e] && (turn == 2'(e));
+      read_issue[e] = read_ready[e] && read_deferred[e];
+    end
+  end
+
+  // Mutant: a ring read waits one more turn of the wheel. The first turn in which it could issue
+  // only marks it, and it issues in the consumer's next turn.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_deferred <= '0;
+    end else begin
+      for (int e = 0; e < ENGINES; e++) begin
+        if (!waiting[e] || read_issue[e]) begin
+          read_deferred[e] <= 1'b0;
+        end else if (read_ready[e]) begin
+          read_deferred[e] <= 1'b1;
+        end
+      end
     end
   end
 
