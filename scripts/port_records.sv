// Output record recorder

module port_records (
  input logic        clk,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic        m_axis_tlast,
  input logic [63:0] hdr_data,
  input logic        hdr_valid,
  input logic        hdr_ready,
  input logic        hdr_last,
  input logic        status_busy,
  input logic        status_error,
  input logic [7:0]  status_frames
);

  timeunit 1ps;
  timeprecision 1ps;

  int    file = 0;
  string path;
  string status_seen = "";

  // open the file named by +port_records= and name the columns
  initial begin
    if ($value$plusargs("port_records=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $error("port_records: cannot open %s", path);
      end else begin
        $fwrite(file, "# ps port fields\n");
      end
    end
  end

  // Write every transfer that an edge of clk accepts, and the status outputs whenever the value that
  // an edge samples differs from the last one written.
  task automatic write_edge(input logic m_valid, input logic m_ready, input logic m_last, input logic [63:0] m_data,
                            input logic h_valid, input logic h_ready, input logic h_last, input logic [63:0] h_data,
                            input string status_now);
    if (m_valid === 1'b1 && m_ready === 1'b1) begin
      $fwrite(file, "%0d m_axis %b %h\n", $time, m_last, m_data);
    end
    if (h_valid === 1'b1 && h_ready === 1'b1) begin
      $fwrite(file, "%0d hdr %b %h\n", $time, h_last, h_data);
    end
    if (status_now != status_seen) begin
      $fwrite(file, "%0d status %s\n", $time, status_now);
      status_seen = status_now;
    end
  endtask

  // Sampled values keep the file free of races with the logic that the same edge updates.
  bit low_seen = 1'b0;

  always @(negedge clk) begin
    low_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (file != 0) begin
      write_edge($sampled(m_axis_tvalid), $sampled(m_axis_tready), $sampled(m_axis_tlast), $sampled(m_axis_tdata),
                 $sampled(hdr_valid), $sampled(hdr_ready), $sampled(hdr_last), $sampled(hdr_data),
                 $sformatf("%b %b %h", $sampled(status_busy), $sampled(status_error), $sampled(status_frames)));
    end
    low_seen = 1'b0;
  end

  // Close at the end of the run, also after a failed check. A bench that stops the run at a rising edge
  // of clk may do so before the block above has seen that edge, so its transfers are written here, from
  // the values that the edge has not yet changed.
  final begin
    if (file != 0) begin
      if (low_seen && clk === 1'b1) begin
        write_edge(m_axis_tvalid, m_axis_tready, m_axis_tlast, m_axis_tdata, hdr_valid, hdr_ready, hdr_last, hdr_data,
                   $sformatf("%b %b %h", status_busy, status_error, status_frames));
      end
      $fwrite(file, "# end %0d\n", $time);
      $fclose(file);
    end
  end

endmodule

bind edec port_records u_port_records (
  .clk(clk),
  .m_axis_tdata(m_axis_tdata),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready),
  .m_axis_tlast(m_axis_tlast),
  .hdr_data(hdr_data),
  .hdr_valid(hdr_valid),
  .hdr_ready(hdr_ready),
  .hdr_last(hdr_last),
  .status_busy(status_busy),
  .status_error(status_error),
  .status_frames(status_frames)
);
