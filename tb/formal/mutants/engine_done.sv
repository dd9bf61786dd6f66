// Engine done miter

module engine_done (
  input logic clk,
  input logic rst_n,
  input logic abort,
  input logic start
);

  logic trigger;
  logic done;
  logic started;

  miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_abort(abort),
    .in_start(start),
    .gold_done(done),
    .trigger(trigger)
  );

  // track a start that done or an abort has not yet answered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (abort) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end else if (done) begin
      started <= 1'b0;
    end
  end

  initial assume (!rst_n);

  // Frame control starts the engines again only after every done has been seen, or after an abort
  // (edec_frame_ctrl, proved in frame_start.sby).
  always @* begin
`ifndef UNGUARDED
    if (rst_n) begin
      assume (!(start && started));
    end
`endif
    assert (!trigger);
  end

endmodule
