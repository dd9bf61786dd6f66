// Tree walker waiting miter

module tree_waiting (
  input logic clk,
  input logic rst_n
);

  logic trigger;
  logic mb_start;
  logic bool_done;
  logic halt;
  logic bool_seen;

  miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .\in_u_frame.mb_start (mb_start),
    .\in_u_bool.done (bool_done),
    .\gold_u_frame.abort (halt),
    .trigger(trigger)
  );

  // note a bool result since the last halt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bool_seen <= 1'b0;
    end else if (halt) begin
      bool_seen <= 1'b0;
    end else if (bool_done) begin
      bool_seen <= 1'b1;
    end
  end

  initial assume (!rst_n);

  // The frame header sequencer starts the macroblock layer only after a header bool has ended
  // (edec_hdr_frame, proved in frame_bool.sby).
  always @* begin
    if (rst_n && mb_start) begin
      assume (bool_seen);
    end
    assert (!trigger);
  end

endmodule
