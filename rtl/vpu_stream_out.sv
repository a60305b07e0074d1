module vpu_stream_out (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         bist_active,
  input  logic         rot_fire,
  input  logic [9:0]   rot_drain_beats,
  output logic         drain_issue,
  output logic [9:0]   drain_issued,
  output logic [9:0]   drain_length,
  output logic         drain_done,
  input  logic [255:0] strm_rdata,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         output_empty
);

  localparam logic [3:0] FIFO_BEATS = 4'd8;

  logic [3:0]   credits;
  logic         transfer;
  logic         final_beat;
  logic [3:0]   tag_valid;
  logic [3:0]   tag_pair;
  logic [3:0]   tag_last;
  logic [127:0] read_data;

  // every credit is a free place in the output FIFO, counting reads in flight
  assign transfer     = m_axis_tvalid && m_axis_tready;
  assign drain_issue  = !drain_done && credits != 4'd0 && !bist_active;
  assign final_beat   = drain_issued + 10'd1 == drain_length;
  assign output_empty = credits == FIFO_BEATS;

  always_ff @(posedge clk) begin
    if (core_rst)
      credits <= FIFO_BEATS;
    else
      credits <= credits - {3'd0, drain_issue} + {3'd0, transfer};
  end

  // drain of D beats from word 0, at most a whole set
  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_length <= '0;
      drain_issued <= '0;
      drain_done   <= 1'b1;
    end else if (rot_fire) begin
      drain_length <= rot_drain_beats[9] ? 10'd512 : rot_drain_beats;
      drain_issued <= '0;
      drain_done   <= rot_drain_beats == 10'd0;
    end else if (drain_issue) begin
      drain_issued <= drain_issued + 10'd1;
      drain_done   <= final_beat;
    end
  end

  // reads in flight: access register, slice input, SRAM, slice output
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tag_valid <= '0;
      tag_pair  <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], drain_issue};
      tag_pair  <= {tag_pair[2:0], drain_issued[0]};
      tag_last  <= {tag_last[2:0], final_beat};
    end
  end

  // the slices' output registers feed the FIFO entries directly
  assign read_data = tag_pair[3] ? strm_rdata[255:128] : strm_rdata[127:0];

  vpu_out_fifo u_out_fifo (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .hold         (bist_active),
    .push         (tag_valid[3]),
    .push_data    (read_data),
    .push_last    (tag_last[3]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

endmodule
