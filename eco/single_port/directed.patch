Directed runs of the single-port derivative

The locked bench stays as it is. This patch is applied to a copy of it and adds four runs. They read
their cases from +cases_dir and the probe's counts from eco/single_port/probe.sv, which is bound into edec.
Every run checks its records as the bench does and prints the probe's report before its summary.

* sp_stream holds the token partitions back, and the first partition after 8 beats, until the
  engines start. It then sends one beat to each ring in turn, so all five staging readers wait while
  the stream runs at full rate. The run fails unless the probe saw all five eligible at once then.
* sp_skips and sp_skips_pressure decode 1, 2, 4 and 8 partitions with runs of skipped macroblocks,
  without and with backpressure. They fail unless contexts came from the handoff ring and to
  waiting consumers.
* sp_resets pulses rst_n alone or fab_rst_n alone in a cycle in which a staging write or read, a flag
  write or read, or a handoff write or read is pending. It goes on until the probe has seen rst_n,
  the fabric reset's first cycle on the clk side and the abort each meet every kind of access, and
  fails if that takes more than 120 resets.

--- a/tb/edec_tb.sv
+++ b/tb/edec_tb.sv
@@ -22,6 +22,12 @@
   localparam int HEADER_IDLE_CYCLES = 1000;
   localparam int FLAG_ROWS = 4;
   localparam int BUSY_FALL_CYCLES = 4;
+  localparam int GATE_FIRST_BEATS = 8;
+  localparam int SP_STREAM_PASSES = 4;
+  localparam int SP_RESET_TRIES = 120;
+  localparam int SP_PENDING_CYCLES = 20000;
+  localparam int SP_ACCESSES = 6;
+  localparam int SP_EVENTS = 3;
 
   // fab_rst_n reaches frame control in WAIT_PROB from 40 cycles before a frame's first header record, in SETTLE
   // at 39 and 38 and in RUN from 37, so the sweep takes three cycles either side of SETTLE
@@ -245,6 +251,10 @@
   bit  raw_mode = 1'b0;
   bit  errors_expected = 1'b0;
   bit  raw_taken = 1'b0;
+  bit  dma_gate_frames = 1'b0;
+  bit  dma_single_beats = 1'b0;
+  bit  dma_gate = 1'b0;
+  int  dma_gate_openings = 0;
 
   // use an own generator, so that every simulator draws the same numbers
   logic [31:0] random_state = 32'h1234_5678;
@@ -1055,6 +1065,7 @@
     if (dma_phase_walk) begin
       fab_stretch_ns = random_below(int'(fab_period_ns * 1000.0)) / 1000.0;
     end
+    dma_gate = dma_gate_frames;
   endtask
 
   task automatic dma_start(input bit loop);
@@ -1120,7 +1131,8 @@
         int k;
         k = (dma_next_ring + i) % RINGS;
         if (dma_sent[k] < part_beats[dma_frame][k] && requests[k] === 1'b1 && k != started_ring
-            && !(k == 0 && (trickle_hold() || (dma_hold_first && dma_frame_due())))) begin
+            && !(k == 0 && (trickle_hold() || (dma_hold_first && dma_frame_due())))
+            && !(dma_gate && (k != 0 || dma_sent[k] >= GATE_FIRST_BEATS))) begin
           ring = k;
         end
       end
@@ -1130,6 +1142,9 @@
         dma_burst = 1'b1;
         dma_burst_ring = ring;
         dma_burst_len = dma_random_bursts ? 1 + random_below(limit) : limit;
+        if (dma_single_beats) begin
+          dma_burst_len = 1;
+        end
         if (dma_trickle && ring == 0) begin
           dma_burst_len = 1;
         end
@@ -2161,6 +2176,121 @@
     check_status();
   endtask
 
+  // single-port derivative: directed runs
+
+  // Release the held rings when the engines start. Every reader then waits for its ring, and bursts of
+  // one beat to each ring in turn make them all eligible while the stream runs at full rate.
+  always @(posedge clk) begin
+    if (dma_gate && dut.engine_start === 1'b1) begin
+      dma_gate = 1'b0;
+      dma_gate_openings++;
+      $display("[%0t] DMA released at an engine start, DMA at frame %0d", $time, dma_seq);
+    end
+  end
+
+  task automatic test_sp_stream();
+    m_ready_pct = 100;
+    hdr_ready_pct = 100;
+    dma_gap_pct = 0;
+    dma_gate_frames = 1'b1;
+    dma_single_beats = 1'b1;
+    $display("[%0t] streaming: %0d passes, token partitions held back and the first one after %0d beats until the engines start, bursts of one beat, no gaps, no backpressure",
+             $time, SP_STREAM_PASSES, GATE_FIRST_BEATS);
+    begin
+      string names [$];
+      split_list(case_list, names);
+      load_case(names[0]);
+      dma_start(1'b1);
+      wait (dma_frames_sent >= SP_STREAM_PASSES * frame_count);
+      stop_and_drain();
+    end
+    $display("[%0t] streaming: DMA released %0d times, all five staging readers eligible in %0d cycles, %0d of them during full-rate streaming",
+             $time, dma_gate_openings, dut.u_sp_probe.all_eligible, dut.u_sp_probe.all_eligible_streaming);
+    if (dut.u_sp_probe.all_eligible_streaming == 0) begin
+      fail("all five staging readers never eligible at once while beats streamed in at full rate");
+    end
+  endtask
+
+  // 1, 2, 4 and 8 partitions with runs of skipped macroblocks
+  task automatic test_sp_skips(input bit pressure);
+    m_ready_pct = pressure ? 70 : 100;
+    hdr_ready_pct = pressure ? 70 : 100;
+    dma_gap_pct = pressure ? 10 : 0;
+    dma_random_bursts = pressure;
+    $display("[%0t] skip runs: cases %s, ready %0d%%, gaps %0d%%", $time, case_list, m_ready_pct, dma_gap_pct);
+    run_list();
+    if (dut.u_sp_probe.contexts_from_ring == 0 || dut.u_sp_probe.contexts_waited == 0) begin
+      fail($sformatf("no handoff context from the ring (%0d) or none to a waiting consumer (%0d)",
+                     dut.u_sp_probe.contexts_from_ring, dut.u_sp_probe.contexts_waited));
+    end
+  endtask
+
+  // first event and access not yet seen together, and the reset that makes the event: rst_n alone for
+  // event 0, fab_rst_n alone for its first cycle on the clk side and for the abort
+  function automatic bit sp_next_target(output int event_kind, output int access);
+    for (int candidate_event = 0; candidate_event < SP_EVENTS; candidate_event++) begin
+      for (int candidate = 0; candidate < SP_ACCESSES; candidate++) begin
+        if (dut.u_sp_probe.pending_at[candidate_event][candidate] == 0) begin
+          event_kind = candidate_event;
+          access = candidate;
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // each reset kind in a cycle in which each kind of access is pending
+  task automatic test_sp_resets();
+    string names [$];
+    int tries;
+    int event_kind;
+    int access;
+    int waited;
+    int run;
+    int needed;
+    split_list(case_list, names);
+    load_case(names[0]);
+    m_ready_pct = 85;
+    hdr_ready_pct = 85;
+    dma_gap_pct = 5;
+    dma_start(1'b1);
+    tries = 0;
+    while (sp_next_target(event_kind, access) && tries < SP_RESET_TRIES) begin
+      tries++;
+      wait_for("frame open", 400000);
+      wait_clk(random_below(400));
+
+      // Reset in the first cycle that shows the access pending. The clk side sees a fabric reset two or
+      // three cycles after the pin, so fab_rst_n waits for an access pending for 1 to 4 cycles in a row,
+      // drawn at each try, to meet long waits as well as short ones.
+      waited = 0;
+      run = 0;
+      needed = event_kind == 0 ? 1 : 1 + random_below(4);
+      while (run < needed && waited < SP_PENDING_CYCLES) begin
+        @(negedge clk);
+        waited++;
+        run = dut.u_sp_probe.pending_now[access] === 1'b1 ? run + 1 : 0;
+      end
+      if (waited >= SP_PENDING_CYCLES) begin
+        $display("[%0t] reset %0d: no %s pending within %0d cycles", $time, tries,
+                 dut.u_sp_probe.access_names[access], SP_PENDING_CYCLES);
+        continue;
+      end
+      $display("[%0t] reset %0d: %s alone with a %s pending", $time, tries, event_kind == 0 ? "rst_n" : "fab_rst_n",
+               dut.u_sp_probe.access_names[access]);
+      pulse_reset(event_kind == 0, event_kind != 0);
+      wait_for("frame after reset", 2000000);
+    end
+    stop_and_drain();
+    if (sp_next_target(event_kind, access)) begin
+      fail($sformatf("after %0d resets no %s met a pending %s", tries, dut.u_sp_probe.event_names[event_kind],
+                     dut.u_sp_probe.access_names[access]));
+    end
+    $display("[%0t] resets: rst_n, the fabric reset and the abort each met every kind of pending access in %0d resets",
+             $time, tries);
+  endtask
+
   // run the test named by the plusargs
 
   initial begin
@@ -2272,6 +2402,14 @@
       test_error_recovery();
     end else if (test_name == "reset_both") begin
       test_reset_both();
+    end else if (test_name == "sp_stream") begin
+      test_sp_stream();
+    end else if (test_name == "sp_skips") begin
+      test_sp_skips(1'b0);
+    end else if (test_name == "sp_skips_pressure") begin
+      test_sp_skips(1'b1);
+    end else if (test_name == "sp_resets") begin
+      test_sp_resets();
     end else begin
       m_ready_pct = 85;
       hdr_ready_pct = 85;
@@ -2290,6 +2428,9 @@
     if (frames_done == 0) begin
       fail("no frame decoded");
     end
+    if (test_name.substr(0, 2) == "sp_") begin
+      dut.u_sp_probe.report();
+    end
     finished = 1'b1;
     summary();
     $display("BENCH PASS");
