// Update pass waiting miter

module coef_waiting (
  input logic clk,
  input logic rst_n
);

  logic        trigger;
  logic [1:0]  pw_valid;
  logic [15:0] pw_addr;
  logic [1:0]  pr_req;
  logic [15:0] pr_addr;
  logic [1:0]  prob_done;

  // Run clean update passes of key frames: no abort, every byte ready, and the frame header and
  // tree clients leave the bool decoder alone.
  miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_abort(1'b0),
    .\in_u_fetch.byte_valid (1'b1),
    .\in_u_frame.key_frame (1'b1),
    .\in_u_frame.bool_start (1'b0),
    .\in_u_frame.go (1'b0),
    .\in_u_frame.prob (8'd0),
    .\in_u_tree.go (1'b0),
    .\in_u_tree.prob (8'd0),
    .gold_pw_valid(pw_valid[0]),
    .gate_pw_valid(pw_valid[1]),
    .gold_pw_addr(pw_addr[7:0]),
    .gate_pw_addr(pw_addr[15:8]),
    .gold_pr_req(pr_req[0]),
    .gate_pr_req(pr_req[1]),
    .gold_pr_addr(pr_addr[7:0]),
    .gate_pr_addr(pr_addr[15:8]),
    .gold_prob_done(prob_done[0]),
    .gate_prob_done(prob_done[1]),
    .trigger(trigger)
  );

  initial assume (!rst_n);

  // compare the ports of the header decoder only
  always @* begin
    assert (pw_valid[0] == pw_valid[1]);
    assert (pw_addr[7:0] == pw_addr[15:8]);
    assert (pr_req[0] == pr_req[1]);
    assert (pr_addr[7:0] == pr_addr[15:8]);
    assert (prob_done[0] == prob_done[1]);
  end

endmodule
