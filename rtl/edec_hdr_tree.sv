// Tree walker for macroblock headers

module edec_hdr_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic [3:0]  tree,
  input  logic [71:0] probs,
  output logic        done,
  output logic [3:0]  value,
  output logic        go,
  output logic [7:0]  prob,
  input  logic        ready,
  input  logic        bool_done,
  input  logic        bool_bit
);

  localparam logic [3:0] T_BOOL = 4'd0;
  localparam logic [3:0] T_SEGMENT = 4'd1;
  localparam logic [3:0] T_KF_YMODE = 4'd2;
  localparam logic [3:0] T_YMODE = 4'd3;
  localparam logic [3:0] T_UV_MODE = 4'd4;
  localparam logic [3:0] T_BMODE = 4'd5;
  localparam logic [3:0] T_MV_REF = 4'd6;
  localparam logic [3:0] T_SPLIT = 4'd7;
  localparam logic [3:0] T_SUB_MV_REF = 4'd8;
  localparam logic [3:0] T_SMALL_MV = 4'd9;

  logic        active;
  logic        waiting;
  logic [3:0]  tree_id;
  logic [71:0] probs_held;
  logic [3:0]  node;
  logic [4:0]  entry;

  // Tree entries as {leaf, value}: a leaf carries the decoded value, an
  // inner entry the pair index of the next node (VP8 Data Format and Decoding Guide, section 8.1).
  function automatic logic [4:0] tree_entry(input logic [3:0] id, input logic [4:0] index);
    logic [4:0] result;
    result = 5'h10;
    case (id)
      T_BOOL: begin
        case (index)
          5'd0: result = 5'h10;
          5'd1: result = 5'h11;
          default: result = 5'h10;
        endcase
      end
      T_SEGMENT: begin
        case (index)
          5'd0: result = 5'h01;
          5'd1: result = 5'h02;
          5'd2: result = 5'h10;
          5'd3: result = 5'h11;
          5'd4: result = 5'h12;
          5'd5: result = 5'h13;
          default: result = 5'h10;
        endcase
      end
      T_KF_YMODE: begin
        case (index)
          5'd0: result = 5'h14;
          5'd1: result = 5'h01;
          5'd2: result = 5'h02;
          5'd3: result = 5'h03;
          5'd4: result = 5'h10;
          5'd5: result = 5'h11;
          5'd6: result = 5'h12;
          5'd7: result = 5'h13;
          default: result = 5'h10;
        endcase
      end
      T_YMODE: begin
        case (index)
          5'd0: result = 5'h10;
          5'd1: result = 5'h01;
          5'd2: result = 5'h02;
          5'd3: result = 5'h03;
          5'd4: result = 5'h11;
          5'd5: result = 5'h12;
          5'd6: result = 5'h13;
          5'd7: result = 5'h14;
          default: result = 5'h10;
        endcase
      end
      T_UV_MODE, T_SUB_MV_REF: begin
        case (index)
          5'd0: result = 5'h10;
          5'd1: result = 5'h01;
          5'd2: result = 5'h11;
          5'd3: result = 5'h02;
          5'd4: result = 5'h12;
          5'd5: result = 5'h13;
          default: result = 5'h10;
        endcase
      end
      T_BMODE: begin
        case (index)
          5'd0: result = 5'h10;
          5'd1: result = 5'h01;
          5'd2: result = 5'h11;
          5'd3: result = 5'h02;
          5'd4: result = 5'h12;
          5'd5: result = 5'h03;
          5'd6: result = 5'h04;
          5'd7: result = 5'h06;
          5'd8: result = 5'h13;
          5'd9: result = 5'h05;
          5'd10: result = 5'h15;
          5'd11: result = 5'h16;
          5'd12: result = 5'h14;
          5'd13: result = 5'h07;
          5'd14: result = 5'h17;
          5'd15: result = 5'h08;
          5'd16: result = 5'h18;
          5'd17: result = 5'h19;
          default: result = 5'h10;
        endcase
      end
      T_MV_REF: begin
        case (index)
          5'd0: result = 5'h12;
          5'd1: result = 5'h01;
          5'd2: result = 5'h10;
          5'd3: result = 5'h02;
          5'd4: result = 5'h11;
          5'd5: result = 5'h03;
          5'd6: result = 5'h13;
          5'd7: result = 5'h14;
          default: result = 5'h10;
        endcase
      end
      T_SPLIT: begin
        case (index)
          5'd0: result = 5'h13;
          5'd1: result = 5'h01;
          5'd2: result = 5'h12;
          5'd3: result = 5'h02;
          5'd4: result = 5'h10;
          5'd5: result = 5'h11;
          default: result = 5'h10;
        endcase
      end
      T_SMALL_MV: begin
        case (index)
          5'd0: result = 5'h01;
          5'd1: result = 5'h04;
          5'd2: result = 5'h02;
          5'd3: result = 5'h03;
          5'd4: result = 5'h10;
          5'd5: result = 5'h11;
          5'd6: result = 5'h12;
          5'd7: result = 5'h13;
          5'd8: result = 5'h05;
          5'd9: result = 5'h06;
          5'd10: result = 5'h14;
          5'd11: result = 5'h15;
          5'd12: result = 5'h16;
          5'd13: result = 5'h17;
          default: result = 5'h10;
        endcase
      end
      default: result = 5'h10;
    endcase
    return result;
  endfunction

  assign go = active && !waiting && ready;
  always_comb begin
    prob = 8'd0;
    for (int i = 0; i < 9; i++) begin
      if (active && node == 4'(i)) begin
        prob = probs_held[8*i +: 8];
      end
    end
  end
  assign entry = tree_entry(tree_id, {node, bool_bit});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
      node <= '0;
      tree_id <= '0;
      value <= '0;
    end else if (abort) begin
      active <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        tree_id <= tree;
        node <= '0;
      end
      if (go) begin
        waiting <= 1'b1;
      end
      if (waiting && bool_done) begin
        waiting <= 1'b0;
        if (entry[4]) begin
          active <= 1'b0;
          done <= 1'b1;
          value <= entry[3:0];
        end else begin
          node <= entry[3:0];
        end
      end
    end
  end

  // hold the probabilities
  always_ff @(posedge clk) begin
    if (start) begin
      probs_held <= probs;
    end
  end

endmodule
