// Single-port probe

module sp_probe
  import edec_pkg::*;
(
  input logic                    clk,
  input logic                    fab_clk,
  input logic                    clk_rst_n,
  input logic                    fab_reset_clk,
  input logic                    abort,

  input logic                    push,
  input logic                    fifo_full,
  input logic                    push_waiting,
  input logic                    fifo_empty,

  input logic                    ring_wr_valid,
  input logic [ENGINES:0]        eligible,
  input logic [ENGINES:0]        grant,
  input logic [ENGINES:0]        read_pending,

  input logic                    fw_valid,
  input logic                    fw_ready,
  input logic                    flag_entry_free,
  input logic                    flag_read_issue,
  input logic [ENGINES-1:0]      fl_req,
  input logic [ENGINES-1:0]      fl_valid,

  input logic [1:0]              handoff_turn,
  input logic [1:0]              last_engine,
  input logic [ENGINES-1:0][1:0] consumer_of,
  input logic [ENGINES-1:0]      handoff_entry_free,
  input logic [ENGINES-1:0]      handoff_read_issue,
  input logic [ENGINES-1:0]      ho_wr_valid,
  input logic [ENGINES-1:0]      ho_wr_ready,
  input logic [ENGINES-1:0]      ho_rd_req,
  input logic [ENGINES-1:0]      ho_rd_valid,
  input logic [ENGINES-1:0]      ram_deliver,
  input logic [ENGINES-1:0]      link_tracking,
  input logic [ENGINES-1:0][2:0] link_wait,

  input logic                    m_axis_tvalid,
  input logic                    m_axis_tready,
  input logic                    m_axis_tlast
);

  localparam int READERS = ENGINES + 1;
  localparam int STREAM_RUN = 8;
  localparam int ACCESSES = 6;
  localparam int EVENTS = 3;

  // staging port
  int     grant_wait [READERS];
  int     longest_wait [READERS];
  longint grants = 0;
  longint all_eligible = 0;
  int     most_eligible = 0;
  longint all_eligible_streaming = 0;
  longint all_eligible_writing = 0;
  longint streaming_cycles = 0;
  int     push_run = 0;

  // flag queue and handoff
  longint flag_writes_blocked = 0;
  int     flag_block_run = 0;
  int     longest_flag_block = 0;
  longint handoff_writes_deferred = 0;
  longint contexts = 0;
  longint contexts_from_ring = 0;
  longint contexts_waited = 0;
  int     longest_context_wait = 0;
  longint held_beat_cycles = 0;

  // accesses pending when a reset or an abort arrives
  logic [ACCESSES-1:0] pending_now;
  logic [ACCESSES-1:0] pending_held;
  logic [ACCESSES-1:0] pending_before;
  bit                  fab_reset_before = 1'b0;
  bit                  abort_before = 1'b0;
  int                  pending_at [EVENTS][ACCESSES];
  string               access_names [ACCESSES] = '{"stage write", "stage read", "flag write", "flag read",
                                                   "handoff write", "handoff read"};
  string               event_names [EVENTS] = '{"rst_n", "fab_rst_n", "abort"};
  string               shown = "";

  initial begin
    for (int reader = 0; reader < READERS; reader++) begin
      grant_wait[reader] = 0;
      longest_wait[reader] = 0;
    end
    for (int kind = 0; kind < EVENTS; kind++) begin
      for (int access = 0; access < ACCESSES; access++) begin
        pending_at[kind][access] = 0;
      end
    end
  end

  assign pending_now[0] = ring_wr_valid === 1'b1 || fifo_empty === 1'b0;
  assign pending_now[1] = |(eligible & ~grant) || |read_pending;
  assign pending_now[2] = fw_valid === 1'b1 && fw_ready !== 1'b1;
  assign pending_now[3] = |(fl_req & ~fl_valid);
  assign pending_now[4] = |(ho_wr_valid & ~ho_wr_ready);
  assign pending_now[5] = |(ho_rd_req & ~ho_rd_valid);

  function automatic string reader_name(input int reader);
    return reader == 0 ? "header decoder" : $sformatf("engine %0d", reader - 1);
  endfunction

  // beats taken in a row, and beats held back by a full FIFO
  always @(posedge fab_clk) begin
    push_run = push === 1'b1 ? push_run + 1 : 0;
    if (fifo_full === 1'b1 && push_waiting === 1'b1) begin
      held_beat_cycles++;
    end
  end

  // Measure each grant's wait in cycles eligible without a grant, as the staging controller counts it.
  always @(posedge clk) begin
    bit streaming;
    if (clk_rst_n !== 1'b1) begin
      for (int reader = 0; reader < READERS; reader++) begin
        grant_wait[reader] = 0;
      end
    end else begin
      for (int reader = 0; reader < READERS; reader++) begin
        if (grant[reader] === 1'b1) begin
          grants++;
          if (grant_wait[reader] > longest_wait[reader]) begin
            longest_wait[reader] = grant_wait[reader];
          end
          grant_wait[reader] = 0;
        end else if (eligible[reader] === 1'b1) begin
          grant_wait[reader]++;
        end else begin
          grant_wait[reader] = 0;
        end
      end

      // all five readers while beats arrive at fab_clk's full rate, and while the ring write holds the port
      streaming = push_run >= STREAM_RUN;
      if (streaming) begin
        streaming_cycles++;
      end
      if ($countones(eligible) > most_eligible) begin
        most_eligible = $countones(eligible);
      end
      if (&eligible === 1'b1) begin
        all_eligible++;
        if (streaming) begin
          all_eligible_streaming++;
        end
        if (ring_wr_valid === 1'b1) begin
          all_eligible_writing++;
        end
      end
    end
  end

  // flag writes held back by a read, and handoff writes that gave their turn to the consumer's read
  always @(posedge clk) begin
    if (clk_rst_n === 1'b1 && abort !== 1'b1) begin
      if (fw_valid === 1'b1 && flag_entry_free === 1'b1 && flag_read_issue === 1'b1) begin
        flag_writes_blocked++;
        flag_block_run++;
        if (flag_block_run > longest_flag_block) begin
          longest_flag_block = flag_block_run;
        end
      end else if (fw_valid !== 1'b1 || fw_ready === 1'b1) begin
        flag_block_run = 0;
      end
      for (int producer = 0; producer < ENGINES; producer++) begin
        if (ho_wr_valid[producer] === 1'b1 && handoff_entry_free[producer] === 1'b1
            && handoff_turn == consumer_of[producer] && handoff_read_issue[consumer_of[producer]] === 1'b1
            && 2'(producer) <= last_engine) begin
          handoff_writes_deferred++;
        end
      end
    end
  end

  // contexts delivered, their source and the bound's count at delivery
  always @(posedge clk) begin
    if (clk_rst_n === 1'b1) begin
      for (int consumer = 0; consumer < ENGINES; consumer++) begin
        if (ho_rd_valid[consumer] === 1'b1) begin
          contexts++;
          if (ram_deliver[consumer] === 1'b1) begin
            contexts_from_ring++;
          end
          if (link_tracking[consumer] === 1'b1) begin
            contexts_waited++;
            if (int'(link_wait[consumer]) > longest_context_wait) begin
              longest_context_wait = int'(link_wait[consumer]);
            end
          end
        end
      end
    end
  end

  // Hold the pending accesses while the clk side is out of reset, so that the values of the cycle in
  // which rst_n falls survive the reset of the registers behind them.
  always @(*) begin
    if (clk_rst_n === 1'b1) begin
      pending_held = pending_now;
    end
  end

  always @(negedge clk_rst_n) begin
    for (int access = 0; access < ACCESSES; access++) begin
      if (pending_held[access]) begin
        pending_at[0][access]++;
      end
    end
  end

  // first cycle of a fabric reset on the clk side, and of an abort, against the cycle before it
  always @(posedge clk) begin
    if (clk_rst_n === 1'b1) begin
      for (int access = 0; access < ACCESSES; access++) begin
        if (pending_before[access] && fab_reset_clk === 1'b1 && !fab_reset_before) begin
          pending_at[1][access]++;
        end
        if (pending_before[access] && abort === 1'b1 && !abort_before) begin
          pending_at[2][access]++;
        end
      end
    end
    pending_before = pending_now;
    fab_reset_before = fab_reset_clk === 1'b1;
    abort_before = abort === 1'b1;
  end

  function automatic int longest_grant_wait();
    int longest;
    longest = 0;
    for (int reader = 0; reader < READERS; reader++) begin
      if (longest_wait[reader] > longest) begin
        longest = longest_wait[reader];
      end
    end
    return longest;
  endfunction

  function automatic string figures();
    string text;
    text = $sformatf("grant_wait=%0d grants=%0d most_eligible=%0d all_eligible=%0d all_eligible_streaming=%0d",
                     longest_grant_wait(), grants, most_eligible, all_eligible, all_eligible_streaming);
    text = {text, $sformatf(" all_eligible_writing=%0d streaming=%0d", all_eligible_writing, streaming_cycles)};
    text = {text, $sformatf(" contexts=%0d from_ring=%0d waited=%0d context_wait=%0d", contexts,
                            contexts_from_ring, contexts_waited, longest_context_wait)};
    text = {text, $sformatf(" flag_blocked=%0d flag_block=%0d handoff_deferred=%0d fifo_held=%0d",
                            flag_writes_blocked, longest_flag_block, handoff_writes_deferred, held_beat_cycles)};
    return text;
  endfunction

  // print the figures whenever a frame closes on m_axis and they have moved
  always @(posedge clk) begin
    string now;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
      now = figures();
      if (now != shown) begin
        $display("[%0t] probe: figures %s", $time, now);
        shown = now;
      end
    end
  end

  // full report, called by the directed runs before their summary
  task automatic report();
    string line;
    $display("[%0t] probe: figures %s", $time, figures());
    line = "";
    for (int reader = 0; reader < READERS; reader++) begin
      line = {line, $sformatf("%s%s %0d", reader == 0 ? "" : ", ", reader_name(reader), longest_wait[reader])};
    end
    $display("[%0t] probe: staging: longest grant wait %0d cycles in %0d grants (%s)", $time, longest_grant_wait(),
             grants, line);
    $display("[%0t] probe: staging: at most %0d readers eligible at once; all five in %0d cycles, %0d of them with a beat taken in each of the last %0d fab_clk cycles (%0d such cycles), %0d in a ring write cycle",
             $time, most_eligible, all_eligible, all_eligible_streaming, STREAM_RUN, streaming_cycles,
             all_eligible_writing);
    $display("[%0t] probe: handoff: %0d contexts, %0d from the ring, %0d to a consumer that waited on a ready context, longest such wait %0d cycles; %0d writes gave their turn to a read",
             $time, contexts, contexts_from_ring, contexts_waited, longest_context_wait, handoff_writes_deferred);
    $display("[%0t] probe: flag queue: %0d cycles of a flag write held back by a read, longest %0d; a beat held back by the full stream FIFO in %0d fab_clk cycles",
             $time, flag_writes_blocked, longest_flag_block, held_beat_cycles);
    for (int kind = 0; kind < EVENTS; kind++) begin
      line = "";
      for (int access = 0; access < ACCESSES; access++) begin
        line = {line, $sformatf("%s%s %0d", access == 0 ? "" : ", ", access_names[access], pending_at[kind][access])};
      end
      $display("[%0t] probe: pending at %s: %s", $time, event_names[kind], line);
    end
  endtask

endmodule

bind edec sp_probe u_sp_probe (
  .clk(clk),
  .fab_clk(fab_clk),
  .clk_rst_n(clk_rst_n),
  .fab_reset_clk(fab_reset_clk),
  .abort(abort),
  .push(u_stream_in.push),
  .fifo_full(u_stream_in.fifo_full),
  .push_waiting(u_stream_in.u_fab.main_valid),
  .fifo_empty(u_stream_in.fifo_empty),
  .ring_wr_valid(ring_wr_valid),
  .eligible(u_stage_ctrl.eligible),
  .grant(u_stage_ctrl.grant),
  .read_pending(u_stage_ctrl.pending),
  .fw_valid(fw_valid),
  .fw_ready(fw_ready),
  .flag_entry_free(u_flag_queue.entry_free),
  .flag_read_issue(u_flag_queue.read_issue),
  .fl_req(fl_req),
  .fl_valid(fl_valid),
  .handoff_turn(u_handoff.turn),
  .last_engine(u_handoff.last_engine),
  .consumer_of(u_handoff.consumer_of),
  .handoff_entry_free(u_handoff.entry_free),
  .handoff_read_issue(u_handoff.read_issue),
  .ho_wr_valid(ho_wr_valid),
  .ho_wr_ready(ho_wr_ready),
  .ho_rd_req(ho_rd_req),
  .ho_rd_valid(ho_rd_valid),
  .ram_deliver(u_handoff.ram_deliver),
  .link_tracking({u_handoff.link[3].tracking, u_handoff.link[2].tracking, u_handoff.link[1].tracking,
                  u_handoff.link[0].tracking}),
  .link_wait({u_handoff.link[3].wait_cycles, u_handoff.link[2].wait_cycles, u_handoff.link[1].wait_cycles,
              u_handoff.link[0].wait_cycles}),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready),
  .m_axis_tlast(m_axis_tlast)
);
