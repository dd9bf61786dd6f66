Speed grade: each engine keeps its own copy of the frame configuration

A short path from u_frame_ctrl.frame_cfg, on another clock tap, ran through the partition size into
the window's load, and its hold delay cell sat on the worst loop path. Each engine now holds the
fields that it reads (width, height, partition count and the sizes of its two partitions), so the
loop reads only registers of its own engine, which the clock tree can put on the engine's tap. A copy
loads with frame control's register, from the same value and with the same reset, so it equals
frame_cfg in every cycle.

Hunks, in order:
1. to 3. rtl/edec.sv: frame control's load enable reaches the engines with the configuration that
   frame control loads (cfg), in place of frame_cfg.
4. and 5. rtl/edec_frame_ctrl.sv: the load condition of frame_cfg becomes the output frame_cfg_load.
6. and 7. rtl/edec_row_engine.sv: the ports cfg_next and cfg_load replace cfg, and the copy holds
   width_mb, height_mb, log2_parts and part_size[1 + ID] and part_size[5 + ID] as slot0_size and
   slot1_size, 66 bits.
8. to 15. rtl/edec_row_engine.sv: each read of cfg, the record FIFO's width included, reads the copy.

--- a/rtl/edec.sv
+++ b/rtl/edec.sv
@@ -66,6 +66,7 @@
 
   // frame control
   frame_cfg_t            frame_cfg;
+  logic                  frame_cfg_load;
   logic                  frame_start;
   logic                  abort;
   logic                  engine_start;
@@ -334,7 +335,8 @@
       .abort(abort),
       .scan_en(scan_en),
       .start(engine_start),
-      .cfg(frame_cfg),
+      .cfg_next(cfg),
+      .cfg_load(frame_cfg_load),
       .prob_bank(engine_bank),
       .done(engine_done[e]),
       .rd_req(rd_req[e + 1]),
@@ -399,6 +401,7 @@
     .cfg(cfg),
     .cfg_take(cfg_take),
     .frame_cfg(frame_cfg),
+    .frame_cfg_load(frame_cfg_load),
     .frame_start(frame_start),
     .prob_done(prob_done_delay[1]),
     .prob_bank(prob_bank_delay[1]),
--- a/rtl/edec_frame_ctrl.sv
+++ b/rtl/edec_frame_ctrl.sv
@@ -11,6 +11,7 @@
   input  frame_cfg_t         cfg,
   output logic               cfg_take,
   output frame_cfg_t         frame_cfg,
+  output logic               frame_cfg_load,
 
   output logic               frame_start,
   input  logic               prob_done,
@@ -127,10 +128,13 @@
   end
 
   // configuration of the frame in progress
+  // The engines keep their own copies of the fields that they read, loaded by this enable.
+  assign frame_cfg_load = (state == IDLE) && cfg_valid && !fab_reset_clk;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_cfg <= '0;
-    end else if ((state == IDLE) && cfg_valid && !fab_reset_clk) begin
+    end else if (frame_cfg_load) begin
       frame_cfg <= cfg;
     end
   end
--- a/rtl/edec_row_engine.sv
+++ b/rtl/edec_row_engine.sv
@@ -10,7 +10,8 @@
   input  logic        abort,
   input  logic        scan_en,
   input  logic        start,
-  input  frame_cfg_t  cfg,
+  input  frame_cfg_t  cfg_next,
+  input  logic        cfg_load,
   input  logic        prob_bank,
   output logic        done,
   output logic        rd_req,
@@ -65,6 +66,31 @@
 
   engine_state_t state;
 
+  // keep the engine's own copy of the frame configuration
+  // The copy loads with frame control's register, from the same value and with the same reset, so it
+  // equals that register in every cycle. The bool loop then reads only registers of its own engine.
+  logic [7:0]  width_mb;
+  logic [7:0]  height_mb;
+  logic [1:0]  log2_parts;
+  logic [23:0] slot0_size;
+  logic [23:0] slot1_size;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      width_mb <= '0;
+      height_mb <= '0;
+      log2_parts <= '0;
+      slot0_size <= '0;
+      slot1_size <= '0;
+    end else if (cfg_load) begin
+      width_mb <= cfg_next.width_mb;
+      height_mb <= cfg_next.height_mb;
+      log2_parts <= cfg_next.log2_parts;
+      slot0_size <= cfg_next.part_size[1 + ID];
+      slot1_size <= cfg_next.part_size[5 + ID];
+    end
+  end
+
   // derive the frame shape
   // The configuration is taken as held from start to done.
   logic [1:0] log2_rows;
@@ -73,11 +99,11 @@
   logic       active;
   logic       two_slots;
 
-  assign log2_rows = (cfg.log2_parts > 2'd2) ? 2'd2 : cfg.log2_parts;
+  assign log2_rows = (log2_parts > 2'd2) ? 2'd2 : log2_parts;
   assign row_step = 3'd1 << log2_rows;
-  assign partitions = 4'd1 << cfg.log2_parts;
+  assign partitions = 4'd1 << log2_parts;
   assign active = ID < (1 << log2_rows);
-  assign two_slots = cfg.log2_parts == 2'd3;
+  assign two_slots = log2_parts == 2'd3;
 
   // locate the current row
   logic [7:0] row;
@@ -90,7 +116,7 @@
 
   assign slot = two_slots && row[2];
   assign first_use = {1'b0, row} < {5'd0, partitions};
-  assign last_row = row + 8'd1 == cfg.height_mb;
+  assign last_row = row + 8'd1 == height_mb;
   assign row_next = row + {5'd0, row_step};
 
   // size the slot's partition
@@ -99,7 +125,7 @@
   logic [21:0] size_beats;
   logic [3:0]  size_ring;
 
-  assign size = size_slot ? cfg.part_size[5 + ID] : cfg.part_size[1 + ID];
+  assign size = size_slot ? slot1_size : slot0_size;
   assign size_beats = {1'b0, size[23:3]} + {21'd0, size[2:0] != 3'd0};
   assign size_ring = size_slot ? 4'(5 + ID) : 4'(1 + ID);
 
@@ -236,7 +262,7 @@
   assign ho_rd_col = fetch_col;
   assign mb_ready = flags_have && (above_have || row == 8'd0);
   assign mb_start = state == ENGINE_MB && mb_ready;
-  assign fetch_issue = state == ENGINE_ROW || (mb_start && {1'b0, col} + 8'd1 != cfg.width_mb);
+  assign fetch_issue = state == ENGINE_ROW || (mb_start && {1'b0, col} + 8'd1 != width_mb);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -325,7 +351,7 @@
     .rst_n(rst_n),
     .clear(abort),
     .start(start),
-    .width_mb(cfg.width_mb),
+    .width_mb(width_mb),
     .row_step(row_step),
     .push(push),
     .push_data(push_data),
@@ -456,7 +482,7 @@
             frame_bank <= prob_bank;
             if (!active) begin
               state <= ENGINE_IDLE;
-            end else if (8'(ID) >= cfg.height_mb) begin
+            end else if (8'(ID) >= height_mb) begin
               state <= ENGINE_DRAIN;
             end else begin
               state <= ENGINE_ROW;
@@ -484,7 +510,7 @@
         end
         ENGINE_MB_END: begin
           if (!ho_wr_valid || last_row) begin
-            if ({1'b0, col} + 8'd1 == cfg.width_mb) begin
+            if ({1'b0, col} + 8'd1 == width_mb) begin
               state <= ENGINE_ROW_END;
             end else begin
               col <= col + 7'd1;
@@ -496,7 +522,7 @@
           if (window_settled) begin
             slot_used[slot] <= 1'b1;
             row <= row_next;
-            if (row_next >= cfg.height_mb) begin
+            if (row_next >= height_mb) begin
               state <= ENGINE_DRAIN;
             end else begin
               state <= ENGINE_ROW;
