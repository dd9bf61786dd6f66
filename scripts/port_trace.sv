// Output port recorder

module port_trace
  import edec_pkg::*;
(
  input logic             clk,
  input logic             fab_clk,
  input logic [7:0]       scan_out,
  input logic             s_axis_tready,
  input logic [RINGS-1:0] dma_req,
  input logic [63:0]      m_axis_tdata,
  input logic             m_axis_tvalid,
  input logic             m_axis_tlast,
  input logic [63:0]      hdr_data,
  input logic             hdr_valid,
  input logic             hdr_last,
  input logic             status_busy,
  input logic             status_error,
  input logic [7:0]       status_frames
);

  timeunit 1ps;
  timeprecision 1ps;

  int    file = 0;
  string path;

  // open the trace named by +port_trace= and name the columns
  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $error("port_trace: cannot open %s", path);
      end else begin
        $fwrite(file, "# ps clock m_axis_tdata m_axis_tvalid m_axis_tlast hdr_data hdr_valid hdr_last");
        $fwrite(file, " s_axis_tready dma_req status_busy status_error status_frames scan_out\n");
      end
    end
  end

  // Write the values sampled by each edge, as a register clocked there would capture them. Sampled
  // values keep the record free of races with the logic that the same edge updates.
  always @(posedge clk) begin
    if (file != 0) begin
      $fwrite(file, "%0d clk %h %b %b %h %b %b %b %h %b %b %h %h\n", $time,
              $sampled(m_axis_tdata), $sampled(m_axis_tvalid), $sampled(m_axis_tlast),
              $sampled(hdr_data), $sampled(hdr_valid), $sampled(hdr_last),
              $sampled(s_axis_tready), $sampled(dma_req), $sampled(status_busy),
              $sampled(status_error), $sampled(status_frames), $sampled(scan_out));
    end
  end

  always @(posedge fab_clk) begin
    if (file != 0) begin
      $fwrite(file, "%0d fab_clk %h %b %b %h %b %b %b %h %b %b %h %h\n", $time,
              $sampled(m_axis_tdata), $sampled(m_axis_tvalid), $sampled(m_axis_tlast),
              $sampled(hdr_data), $sampled(hdr_valid), $sampled(hdr_last),
              $sampled(s_axis_tready), $sampled(dma_req), $sampled(status_busy),
              $sampled(status_error), $sampled(status_frames), $sampled(scan_out));
    end
  end

  // close at the end of the run, also after a failed check
  final begin
    if (file != 0) begin
      $fwrite(file, "# end %0d\n", $time);
      $fclose(file);
    end
  end

endmodule

bind edec port_trace u_port_trace (
  .clk(clk),
  .fab_clk(fab_clk),
  .scan_out(scan_out),
  .s_axis_tready(s_axis_tready),
  .dma_req(dma_req),
  .m_axis_tdata(m_axis_tdata),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tlast(m_axis_tlast),
  .hdr_data(hdr_data),
  .hdr_valid(hdr_valid),
  .hdr_last(hdr_last),
  .status_busy(status_busy),
  .status_error(status_error),
  .status_frames(status_frames)
);
