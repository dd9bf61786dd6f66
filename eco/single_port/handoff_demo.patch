Handoff bound demonstration: the producer's write takes the turn before the consumer's read

This patch is applied to a copy of the single-port sources, never to the sources themselves. In the
turn that consumer e shares with its producer, a write that the producer offers goes first, and the
consumer's ring read waits for its next turn, four cycles later. A context already in the ring then
takes up to 10 cycles, and the check of every handoff context must stop the bench.

--- a/rtl/edec_handoff.sv
+++ b/rtl/edec_handoff.sv
@@ -62,6 +62,7 @@
   logic [ENGINES-1:0]        forward_hit;
   logic [ENGINES-1:0]        stored;
   logic [ENGINES-1:0]        read_issue;
+  logic [ENGINES-1:0]        producer_offers;
   logic                      read_any_issue;
   logic [1:0]                read_engine;
   logic [1:0]                read_slot;
@@ -186,6 +187,7 @@
       end
       source_stored_any[e] = written_any[producer];
       source_stored_key[e] = written_key[producer];
+      producer_offers[e] = ho_wr_valid[producer] && entry_free[producer];
     end
   end
 
@@ -196,7 +198,8 @@
       waiting[e] = ho_rd_req[e] && !read_busy[e] && !ho_rd_valid[e] && !abort;
       forward_hit[e] = waiting[e] && source_valid[e] && (source_key[e] == want_key[e]);
       stored[e] = source_stored_any[e] && (source_stored_key[e] >= want_key[e]);
-      read_issue[e] = waiting[e] && !forward_hit[e] && stored[e] && (turn == 2'(e));
+      // Mutant: the read waits while its producer offers a write that the ring can take.
+      read_issue[e] = waiting[e] && !forward_hit[e] && stored[e] && (turn == 2'(e)) && !producer_offers[e];
     end
   end
 
