// Staging ring credit proof

module ring_full_check
  import edec_pkg::*;
#(
  parameter int RING = 2,
  parameter bit INVARIANT = 1'b1
) (
  input logic        clk,
  input logic        fab_clk,
  input logic        rst_n,
  input logic        fab_rst_n,
  input logic [63:0] s_axis_tdata,
  input logic        s_axis_tvalid,
  input logic        s_axis_tlast,
  input logic [3:0]  s_axis_tdest,
  input logic        m_axis_tready,
  input logic        hdr_ready
);

  localparam logic [3:0] RING_ID = 4'(RING);
  localparam logic [5:0] FULL_FILL = 6'(RING_BEATS);
  localparam logic [7:0] RING_LIMIT = 8'(RING_BEATS);

  // The proof covers the functional mode. In test mode the resets bypass their synchronizers and both
  // pins are pulsed together, so a reset of one domain alone does not arise there.
  edec u_edec (
    .clk(clk),
    .fab_clk(fab_clk),
    .rst_n(rst_n),
    .fab_rst_n(fab_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .dma_req(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(),
    .hdr_data(),
    .hdr_valid(),
    .hdr_ready(hdr_ready),
    .hdr_last(),
    .status_busy(),
    .status_error(),
    .status_frames()
  );

  // reset chain: fabric reset, its two stages on clk, clk_side_reset, its two stages on fab_clk, clear
  logic clk_rst_n;
  logic fab_rst_n_sync;
  logic fab_reset_early;
  logic fab_reset_clk;
  logic clk_side_reset;
  logic clk_reset_early;
  logic clk_reset_fab;
  logic fab_clear;

  assign clk_rst_n = u_edec.clk_rst_n;
  assign fab_rst_n_sync = u_edec.fab_rst_sync_n;
  assign fab_reset_early = u_edec.u_fab_rst_to_clk.stage[0];
  assign fab_reset_clk = u_edec.fab_reset_clk;
  assign clk_side_reset = u_edec.clk_side_reset;
  assign clk_reset_early = u_edec.u_clk_rst_to_fab.stage[0];
  assign clk_reset_fab = u_edec.clk_reset_fab;
  assign fab_clear = u_edec.u_stream_in.u_fab.clear;

  logic [4:0] fab_reset_clk_edges;
  logic [4:0] clk_reset_fab_edges;
  logic       counts_hold;

  ring_full_env u_env (
    .clk(clk),
    .fab_clk(fab_clk),
    .rst_n(rst_n),
    .fab_rst_n(fab_rst_n),
    .clk_rst_n(clk_rst_n),
    .fab_rst_n_sync(fab_rst_n_sync),
    .fab_reset_clk_edges(fab_reset_clk_edges),
    .clk_reset_fab_edges(clk_reset_fab_edges),
    .counts_hold(counts_hold)
  );

  function automatic logic [3:0] pointer(input logic [3:0] gray);
    for (int position = 0; position < 4; position++) begin
      pointer[position] = ^(gray >> position);
    end
  endfunction

  function automatic logic [5:0] count(input logic [6:0] gray);
    for (int position = 0; position < 6; position++) begin
      count[position] = ^(gray >> position);
    end
  endfunction

  // distances along counts that wrap
  function automatic logic [7:0] pointer_gap(input logic [3:0] from, input logic [3:0] to);
    logic [3:0] gap;
    gap = to - from;
    return {4'd0, gap};
  endfunction

  function automatic logic [7:0] count_gap(input logic [5:0] from, input logic [5:0] to);
    logic [5:0] gap;
    gap = to - from;
    return {2'd0, gap};
  endfunction

  // The fabric side will be cleared before anything that it holds now reaches the ring.
  logic fab_pending;

  assign fab_pending = !fab_rst_n_sync || fab_clear || clk_reset_fab || clk_reset_early || clk_side_reset;

  // FIFO pointers in binary
  logic [7:0][68:0] storage;
  logic [3:0]       write_count;
  logic [3:0]       read_count;
  logic [3:0]       write_seen_0;
  logic [3:0]       write_seen_1;
  logic [3:0]       write_seen_2;
  logic [3:0]       read_seen_0;
  logic [3:0]       read_seen_1;

  assign storage = u_edec.u_stream_in.u_fifo.storage;
  assign write_count = u_edec.u_stream_in.u_fifo.write_count;
  assign read_count = u_edec.u_stream_in.u_fifo.read_count;
  assign write_seen_0 = pointer(u_edec.u_stream_in.u_fifo.u_write_sync.stage[0]);
  assign write_seen_1 = pointer(u_edec.u_stream_in.u_fifo.u_write_sync.stage[1]);
  assign write_seen_2 = pointer(u_edec.u_stream_in.u_fifo.u_write_sync.stage[2]);
  assign read_seen_0 = pointer(u_edec.u_stream_in.u_fifo.u_read_sync.stage[0]);
  assign read_seen_1 = pointer(u_edec.u_stream_in.u_fifo.u_read_sync.stage[1]);

  // Entries that the clk side can still pop before its next clear. Once a fabric reset has thrown the
  // write pointer back, the clk side pops only up to the pointer that reaches the last stage before
  // fab_reset_clk rises.
  logic [3:0] fifo_end;
  logic [3:0] fifo_length;
  logic [7:0] queued;

  always_comb begin
    if (!clk_rst_n || fab_reset_clk) begin
      fifo_end = read_count;
    end else if (fab_reset_early) begin
      fifo_end = write_seen_2;
    end else if (!fab_rst_n_sync) begin
      fifo_end = write_seen_1;
    end else begin
      fifo_end = write_count;
    end
  end

  assign fifo_length = fifo_end - read_count;

  always_comb begin
    queued = '0;
    for (int slot = 0; slot < 8; slot++) begin
      logic [2:0] offset;
      offset = 3'(slot) - read_count[2:0];
      if ({1'b0, offset} < fifo_length && storage[slot][68:65] == RING_ID) begin
        queued = queued + 8'd1;
      end
    end
  end

  // ring, write port and freed count
  logic       ring_free;
  logic [5:0] fill;
  logic [6:0] freed;
  logic [6:0] freed_gray;

  assign ring_free = u_edec.u_stage_ctrl.ring_free[RING];
  assign fill = u_edec.u_stage_ctrl.fill[RING];
  assign freed = u_edec.u_stage_ctrl.u_ring[RING].u_pointers.freed;
  assign freed_gray = u_edec.u_stream_in.u_clk.freed_gray[RING];

  // credit counter of the ring
  logic [5:0] credit;
  logic [5:0] freed_seen;
  logic [6:0] freed_sync_0;
  logic [6:0] freed_sync_1;
  logic       dma_req;

  assign credit = u_edec.u_stream_in.u_fab.u_credit[RING].u_counter.credit;
  assign freed_seen = u_edec.u_stream_in.u_fab.u_credit[RING].u_counter.freed_seen;
  assign freed_sync_0 = u_edec.u_stream_in.u_fab.u_credit[RING].u_counter.u_freed_sync.stage[0];
  assign freed_sync_1 = u_edec.u_stream_in.u_fab.u_credit[RING].u_counter.u_freed_sync.stage[1];
  assign dma_req = u_edec.u_stream_in.u_fab.dma_req[RING];

  // packet tracking and skid buffer on the fabric side
  logic       packet_first;
  logic       packet_keep;
  logic [3:0] packet_dest;
  logic [4:0] packet_beats;
  logic       discard;
  logic       main_valid;
  logic       spare_valid;
  logic       give;

  assign packet_first = u_edec.u_stream_in.u_fab.packet_first;
  assign packet_keep = u_edec.u_stream_in.u_fab.packet_keep;
  assign packet_dest = u_edec.u_stream_in.u_fab.packet_dest;
  assign packet_beats = u_edec.u_stream_in.u_fab.packet_beats;
  assign discard = u_edec.u_stream_in.u_fab.discard;
  assign main_valid = u_edec.u_stream_in.u_fab.main_valid;
  assign spare_valid = u_edec.u_stream_in.u_fab.spare_valid;
  assign give = u_edec.u_stream_in.u_fab.give;

  // count the ring's beats along their path
  logic       clk_live;
  logic       fab_live;
  logic [7:0] pushed;
  logic [7:0] popped;
  logic [7:0] freed_total;
  logic [7:0] seen_total;

  assign clk_live = clk_rst_n && !fab_reset_clk;
  assign fab_live = fab_rst_n_sync && !fab_clear;

  ring_full_counts u_counts (
    .clk(clk),
    .fab_clk(fab_clk),
    .clk_live(clk_live),
    .fab_live(fab_live),
    .push_ring(u_edec.u_stream_in.push && u_edec.u_stream_in.push_beat[68:65] == RING_ID),
    .pop_ring(u_edec.u_stream_in.pop && u_edec.u_stream_in.fifo_beat[68:65] == RING_ID),
    .free_ring(ring_free),
    .freed_delta(u_edec.u_stream_in.u_fab.u_credit[RING].u_counter.freed_delta),
    .pushed(pushed),
    .popped(popped),
    .freed_total(freed_total),
    .seen_total(seen_total)
  );

  // Free only a beat that the ring holds. The header decoder and the engines free a beat after reading
  // it, and a read is granted only while the ring holds more beats than the read offset. The design
  // asserts the same rule in the ring controller.
  always_comb begin
    assume (!(ring_free && fill == 6'd0));
  end

  // never write the ring while it is full
  logic ring_safe;

  assign ring_safe = !(u_edec.u_stage_ctrl.ring_wr_valid && !u_edec.u_stage_ctrl.clear
                       && u_edec.u_stage_ctrl.ring_wr_ring == RING_ID && fill == FULL_FILL);

  // beats that the ring's credits stand for, from the free credits to the ring
  logic [7:0] given;
  logic [7:0] reserved;
  logic [7:0] skid;
  logic [7:0] writing;
  logic [7:0] returning;

  assign given = give && u_edec.u_stream_in.u_fab.give_ring == RING_ID
                 ? {4'd0, u_edec.u_stream_in.u_fab.give_beats} : 8'd0;
  assign reserved = !packet_first && packet_keep && packet_dest == RING_ID ? 8'd16 - {3'd0, packet_beats} : 8'd0;
  assign skid = 8'(main_valid && u_edec.u_stream_in.u_fab.main_beat[68:65] == RING_ID)
                + 8'(spare_valid && u_edec.u_stream_in.u_fab.spare_beat[68:65] == RING_ID);
  assign writing = 8'(u_edec.u_stream_in.u_clk.ring_wr_valid && u_edec.u_stream_in.u_clk.ring_wr_ring == RING_ID);
  assign returning = freed_total - seen_total;

  // no reset on its way anywhere
  logic quiet;

  assign quiet = clk_rst_n && !fab_reset_early && !fab_reset_clk && !fab_pending;

  // The counts shadow their registers. The clk side's beats are those pushed less those freed, the
  // fabric side's sum stays at the ring size, and no more beats are on their way than the ring holds.
  // After a fabric reset the FIFO entries past the pointer that still crosses are lost, so they stay
  // counted as pushed.
  logic counts_shadow;
  logic clk_sum;
  logic fifo_sum;
  logic path_bound;
  logic fab_sum;

  assign counts_shadow = (!clk_live || freed_total[6:0] == freed) && (!fab_live || seen_total[5:0] == freed_seen);
  assign clk_sum = !clk_live || writing + {2'd0, fill} + freed_total - popped == 8'd0;
  assign fifo_sum = !clk_live || (quiet ? pushed - popped == queued : pushed - popped - queued <= 8'd8);
  assign path_bound = !clk_live || pushed - freed_total <= RING_LIMIT;
  assign fab_sum = !quiet || {2'd0, credit} + given + reserved + skid + pushed - seen_total == RING_LIMIT;

  // the freed count crosses in order and a request stands for one burst of credit
  logic freed_in_order;
  logic request_covered;

  assign freed_in_order = (!clk_live || count_gap(count(freed_gray), freed[5:0]) <= 8'd1)
                          && (!quiet
                              || (count_gap(freed_seen, count(freed_sync_1)) <= count_gap(freed_seen, count(freed_sync_0))
                                  && count_gap(freed_seen, count(freed_sync_0)) <= count_gap(freed_seen, count(freed_gray))
                                  && count_gap(freed_seen, count(freed_gray)) <= returning
                                  && returning <= RING_LIMIT));
  assign request_covered = fab_pending || discard || !dma_req || credit >= 6'd16;

  // clean sides after a clear
  logic clk_clean;
  logic fab_first_synced;
  logic fab_synced;
  logic fab_fresh;

  assign clk_clean = pushed == 8'd0 && popped == 8'd0 && freed_total == 8'd0 && fill == 6'd0 && freed == 7'd0 && freed_gray == 7'd0 && !u_edec.u_stream_in.u_clk.ring_wr_valid
                     && read_count == 4'd0 && u_edec.u_stream_in.u_fifo.u_write_sync.stage == '0;
  assign fab_first_synced = freed_sync_0 == 7'd0 && u_edec.u_stream_in.u_fifo.u_read_sync.stage[0] == '0;
  assign fab_synced = freed_sync_0 == 7'd0 && freed_sync_1 == 7'd0 && u_edec.u_stream_in.u_fifo.u_read_sync.stage == '0;
  assign fab_fresh = fab_synced && credit == FULL_FILL && freed_seen == 6'd0 && !give && packet_first && discard
                     && !main_valid && !spare_valid && write_count == 4'd0 && u_edec.u_stream_in.u_fifo.write_gray == 4'd0;

  // Both sides leave a reset in order. The reset wave runs from the fabric reset through the clk side
  // and back, so along the chain no stage holds 1 while a later one holds 0, and the write pointer
  // crosses beside the fabric reset and arrives as zero with it.
  logic resets_in_order;

  assign resets_in_order = (!u_edec.u_rst_sync_clk.stage[1] || u_edec.u_rst_sync_clk.stage[0])
                           && (!u_edec.u_rst_sync_fab.stage[1] || u_edec.u_rst_sync_fab.stage[0])
                           && (!clk_rst_n || !fab_rst_n_sync
                               || ((!fab_reset_early || fab_reset_clk) && (!fab_reset_clk || clk_side_reset)
                                   && (!clk_side_reset || clk_reset_early) && (!clk_reset_early || clk_reset_fab)
                                   && (!clk_reset_fab || fab_clear)))
                           && (!clk_rst_n || !fab_reset_clk || fab_reset_early || clk_side_reset)
                           && (!fab_reset_early || u_edec.u_stream_in.u_fifo.u_write_sync.stage[0] == 4'd0)
                           && (!fab_reset_clk || u_edec.u_stream_in.u_fifo.u_write_sync.stage[1] == 4'd0)
                           && (fab_rst_n_sync || fab_reset_clk_edges < 5'd1
                               || (fab_reset_early && u_edec.u_stream_in.u_fifo.u_write_sync.stage[0] == 4'd0))
                           && (fab_rst_n_sync || fab_reset_clk_edges < 5'd2
                               || (fab_reset_clk && u_edec.u_stream_in.u_fifo.u_write_sync.stage[1] == 4'd0))
                           && (fab_rst_n_sync || fab_reset_clk_edges < 5'd3 || (clk_side_reset && clk_clean))
                           && (clk_rst_n || !fab_rst_n_sync || clk_reset_fab_edges < 5'd1
                               || (clk_reset_early && fab_first_synced))
                           && (clk_rst_n || !fab_rst_n_sync || clk_reset_fab_edges < 5'd2 || (clk_reset_fab && fab_synced))
                           && (clk_rst_n || !fab_rst_n_sync || clk_reset_fab_edges < 5'd3 || fab_clear)
                           && (clk_rst_n || !fab_rst_n_sync || clk_reset_fab_edges < 5'd4 || fab_fresh)
                           && (!clk_rst_n || !clk_side_reset || clk_clean)
                           && (!clk_rst_n || !fab_rst_n_sync || !fab_clear || (clk_clean && fab_fresh));

  // FIFO pointers in order: the write pointer runs ahead of its copies on clk, those ahead of the read
  // pointer, and that ahead of its copies on fab_clk, all within the eight entries
  logic fifo_in_order;

  assign fifo_in_order = (fab_pending || u_edec.u_stream_in.u_fifo.write_gray == (write_count ^ (write_count >> 1)))
                         && u_edec.u_stream_in.u_fifo.read_gray == (read_count ^ (read_count >> 1))
                         && (!clk_rst_n || fab_reset_clk || fab_reset_early || fab_pending
                             || (pointer_gap(read_count, write_seen_2) + pointer_gap(write_seen_2, write_seen_1)
                                 + pointer_gap(write_seen_1, write_seen_0) + pointer_gap(write_seen_0, write_count)
                                 == pointer_gap(read_count, write_count)
                                 && pointer_gap(read_seen_0, read_count) + pointer_gap(read_seen_1, read_seen_0)
                                 == pointer_gap(read_seen_1, read_count)
                                 && pointer_gap(read_count, write_count) + pointer_gap(read_seen_1, read_count) <= 8'd8))
                         && (!clk_rst_n || fab_reset_clk || !fab_reset_early || fifo_length <= 4'd8)
                         && (!clk_rst_n || fab_reset_clk || fab_reset_early || fab_rst_n_sync
                             || (pointer_gap(read_count, write_seen_2) + pointer_gap(write_seen_2, write_seen_1)
                                 == pointer_gap(read_count, write_seen_1) && fifo_length <= 4'd8));

  // the skid buffer fills in order, and a kept burst has taken between 1 and 16 beats
  logic input_in_order;

  assign input_in_order = fab_pending
                          || ((!spare_valid || main_valid) && u_edec.u_stream_in.u_fab.s_axis_tready == !spare_valid
                              && (packet_first || !packet_keep || packet_dest >= 4'(RINGS)
                                  || (!discard && packet_beats >= 5'd1 && packet_beats <= 5'd16)));

  // check the property and the invariant that carries it from one step to the next
  always_comb begin
    assert (ring_safe);
  end

  // show that the ring can fill up to the last beat
  always_comb begin
    cover (u_edec.u_stage_ctrl.ring_write[RING] && fill == FULL_FILL - 6'd1);
  end

  // Leave the invariant out only to let a broken copy run into the property itself.
  if (INVARIANT) begin : u_invariant
    always_comb begin
      assert (counts_shadow);
      assert (clk_sum);
      assert (fifo_sum);
      assert (path_bound);
      assert (fab_sum);
      assert (freed_in_order);
      assert (request_covered);
      assert (counts_hold);
      assert (resets_in_order);
      assert (fifo_in_order);
      assert (input_in_order);
    end
  end

endmodule
