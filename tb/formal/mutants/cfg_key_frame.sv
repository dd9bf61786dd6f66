// Key-frame bit miter

module cfg_key_frame (
  input logic clk,
  input logic rst_n
);

  logic trigger;

  miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .trigger(trigger)
  );

  initial assume (!rst_n);

  always @* begin
    assert (!trigger);
  end

endmodule
