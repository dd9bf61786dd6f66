// Macroblock start against bool results

module frame_bool (
  input logic clk,
  input logic rst_n,
  input logic abort,
  input logic bool_done
);

  logic mb_start;
  logic bool_seen;

  edec_hdr_frame u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .abort(abort),
    .bool_done(bool_done),
    .mb_start(mb_start)
  );

  // note a bool result since the last abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bool_seen <= 1'b0;
    end else if (abort) begin
      bool_seen <= 1'b0;
    end else if (bool_done) begin
      bool_seen <= 1'b1;
    end
  end

  initial assume (!rst_n);

  always @* begin
    if (rst_n && mb_start) begin
      assert (bool_seen);
    end
  end

endmodule
