// Merge take miter

module merge_take (
  input logic       clk,
  input logic       rst_n,
  input logic       abort,
  input logic [3:0] rec_valid
);

  logic trigger;
  logic abort_before;

  miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_abort(abort),
    .in_rec_valid(rec_valid),
    .trigger(trigger)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_before <= 1'b0;
    end else begin
      abort_before <= abort;
    end
  end

  initial assume (!rst_n);

  // The engine record buffers empty on abort (edec_engine_fifo, proved in fifo_clear.sby).
  always @* begin
    if (rst_n && abort_before) begin
      assume (rec_valid == 4'd0);
    end
    assert (!trigger);
  end

endmodule
