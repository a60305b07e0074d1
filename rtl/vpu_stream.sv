module vpu_stream (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         both_rst,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic [3:0]   strm_en,
  output logic [3:0]   strm_we,
  output logic [7:0]   strm_sel,
  output logic [31:0]  strm_addr,
  output logic [255:0] strm_wdata,
  input  logic [255:0] strm_rdata,
  input  logic [1:0]   stream_set,
  input  logic         rot_fire,
  input  logic [9:0]   rot_drain_beats,
  input  logic         rot_flush,
  output logic         fill_done,
  output logic         fill_started,
  output logic         drain_done,
  input  logic         bist_active,
  input  logic         bist_pending,
  output logic         stream_idle,
  output logic         overflow,
  input  logic         overflow_clear,
  output logic         block_open,
  output logic [9:0]   fill_len
);

  logic             fill_issue;
  logic [8:0]       fill_beat;
  logic [127:0]     fill_data;
  logic             buffer_empty;
  logic             drain_issue;
  logic [9:0]       drain_issued;
  logic [9:0]       drain_length;
  logic             output_empty;

  logic [1:0]       access_en;
  logic [1:0]       access_we;
  logic [1:0][7:0]  access_addr;
  logic [1:0]       access_sel;

  vpu_stream_in u_stream_in (
    .clk           (clk),
    .core_rst      (core_rst),
    .both_rst      (both_rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .bist_active   (bist_active),
    .bist_pending  (bist_pending),
    .rot_fire      (rot_fire),
    .rot_flush     (rot_flush),
    .drain_issue   (drain_issue),
    .drain_issued  (drain_issued),
    .drain_length  (drain_length),
    .fill_issue    (fill_issue),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .fill_started  (fill_started),
    .block_open    (block_open),
    .overflow      (overflow),
    .overflow_clear(overflow_clear),
    .fill_len      (fill_len),
    .buffer_empty  (buffer_empty)
  );

  vpu_stream_out u_stream_out (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .bist_active    (bist_active),
    .rot_fire       (rot_fire),
    .rot_drain_beats(rot_drain_beats),
    .drain_issue    (drain_issue),
    .drain_issued   (drain_issued),
    .drain_length   (drain_length),
    .drain_done     (drain_done),
    .strm_rdata     (strm_rdata),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .output_empty   (output_empty)
  );

  // bank access registers, one port per slice pair
  always_ff @(posedge clk) begin
    if (core_rst) begin
      access_en   <= '0;
      access_we   <= '0;
      access_addr <= '0;
      access_sel  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        access_en[p]   <= (fill_issue && fill_beat[0] == 1'(p)) || (drain_issue && drain_issued[0] == 1'(p));
        access_we[p]   <= fill_issue && fill_beat[0] == 1'(p);
        access_addr[p] <= fill_issue && fill_beat[0] == 1'(p) ? fill_beat[8:1] : drain_issued[8:1];
      end
      access_sel <= stream_set;
    end
  end

  // beat n is words 2n and 2n+1 in slices 2p and 2p+1 of pair p = n mod 2
  assign strm_en    = {access_en[1], access_en[1], access_en[0], access_en[0]};
  assign strm_we    = {access_we[1], access_we[1], access_we[0], access_we[0]};
  assign strm_sel   = {4{access_sel}};
  assign strm_addr  = {access_addr[1], access_addr[1], access_addr[0], access_addr[0]};
  assign strm_wdata = {fill_data, fill_data};

  assign stream_idle = !block_open && buffer_empty && drain_done && output_empty;

endmodule
