module vpu_stream_in (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         both_rst,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  input  logic         bist_active,
  input  logic         bist_pending,
  input  logic         rot_fire,
  input  logic         rot_flush,
  input  logic         drain_issue,
  input  logic [9:0]   drain_issued,
  input  logic [9:0]   drain_length,
  output logic         fill_issue,
  output logic [8:0]   fill_beat,
  output logic [127:0] fill_data,
  output logic         fill_done,
  output logic         fill_started,
  output logic         block_open,
  output logic         overflow,
  input  logic         overflow_clear,
  output logic [9:0]   fill_len,
  output logic         buffer_empty
);

  logic [9:0]   port_beats;
  logic [9:0]   port_beats_next;
  logic         port_closed;
  logic         port_closed_next;
  logic         dropping;
  logic         dropping_next;
  logic         discard;
  logic         discard_next;
  logic         started_next;
  logic         accept;
  logic         push;
  logic         beat_end;
  logic         reopen;
  logic         ready_next;

  logic [127:0] entry_data [2];
  logic         entry_end [2];
  logic         write_pointer;
  logic         read_pointer;
  logic         issued_entry;
  logic [1:0]   count;
  logic [1:0]   count_next;

  logic [9:0]   fill_count;
  logic         behind_drain;
  logic         pair_free;

  logic [127:0] port_data;
  logic         port_valid;
  logic         port_last;
  logic         port_ready;
  logic         port_fire;
  logic         started;
  logic         skid_ready;
  logic         entries_empty;

  vpu_skid #(
    .WIDTH(129)
  ) u_skid (
    .clk      (clk),
    .rst      (core_rst),
    .hold     (bist_active),
    .in_data  ({s_axis_tlast, s_axis_tdata}),
    .in_valid (s_axis_tvalid && !bist_active && !bist_pending),
    .in_ready (skid_ready),
    .out_data ({port_last, port_data}),
    .out_valid(port_valid),
    .out_ready(port_ready)
  );

  // ready falls at the first reset edge, because the skid buffer is cleared
  // there, and as soon as BIST is requested; the skid buffer then takes no beat
  // either, although its own ready is a cycle behind
  assign s_axis_tready = skid_ready && !core_rst && !bist_active && !bist_pending;
  assign port_fire     = s_axis_tvalid && s_axis_tready;

  assign accept   = port_valid && port_ready;
  assign push     = accept && !discard && !dropping;
  assign beat_end = port_last || port_beats == 10'd511;

  // a rotation after a complete fill opens the port for the next block, while a
  // flush rotation keeps what the port holds, because those beats belong to the new fill
  assign reopen = rot_fire && fill_done;

  // port state
  always_comb begin
    port_beats_next  = port_beats;
    port_closed_next = port_closed;
    started_next     = started;
    dropping_next    = dropping;
    discard_next     = discard;
    if (reopen) begin
      port_beats_next  = '0;
      port_closed_next = 1'b0;
      started_next     = 1'b0;
    end else if (push) begin
      port_beats_next  = port_beats + 10'd1;
      port_closed_next = beat_end;
      started_next     = 1'b1;
    end
    if (push && beat_end && !port_last)
      dropping_next = 1'b1;
    else if (accept && port_last)
      dropping_next = 1'b0;
    if (accept && port_last)
      discard_next = 1'b0;
  end

  assign count_next = count + {1'b0, push} - {1'b0, fill_issue};

  // ready leaves a register, so it never follows this cycle's valid
  assign ready_next = !bist_active && (discard_next || dropping_next || (!port_closed_next && count_next != 2'd2));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_beats    <= '0;
      port_closed   <= 1'b0;
      started       <= 1'b0;
      dropping      <= 1'b0;
      discard       <= block_open && !both_rst;
      port_ready    <= 1'b0;
    end else begin
      port_beats    <= port_beats_next;
      port_closed   <= port_closed_next;
      started       <= started_next;
      dropping      <= dropping_next;
      discard       <= discard_next;
      port_ready    <= ready_next;
    end
  end

  // kept through a core reset alone, and set by what the port has taken, since
  // a reset also empties the skid buffer
  always_ff @(posedge clk) begin
    if (both_rst)
      block_open <= 1'b0;
    else if (port_fire)
      block_open <= !s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      overflow <= 1'b0;
    else if (accept && dropping)
      overflow <= 1'b1;
    else if (overflow_clear)
      overflow <= 1'b0;
  end

  // two-entry input buffer
  genvar i;

  for (i = 0; i < 2; i++) begin : g_entry
    logic         gated_clk;
    logic [127:0] data;
    logic         last;

    vpu_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && write_pointer == i) || core_rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= port_data;
      last <= beat_end;
    end

    assign entry_data[i] = data;
    assign entry_end[i]  = last;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      issued_entry  <= 1'b0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (fill_issue)
        read_pointer <= !read_pointer;
      if (fill_issue)
        issued_entry <= read_pointer;
      count <= count_next;
    end
  end

  // the entry of the issued beat is not written again before the slices take it,
  // so it serves as the write data register
  assign fill_data     = entry_data[issued_entry];
  assign entries_empty = count == 2'd0;
  assign buffer_empty  = entries_empty && !port_valid;

  // a beat waiting in the skid buffer has been accepted at the port
  assign fill_started = started || (port_valid && !discard && !dropping);

  // fill, behind the drain and off its slice pair
  assign behind_drain = fill_count >= drain_length || fill_count < drain_issued;
  assign pair_free    = !(drain_issue && drain_issued[0] == fill_count[0]);
  assign fill_issue   = !entries_empty && !bist_active && !rot_fire && behind_drain && pair_free;
  assign fill_beat    = fill_count[8:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fill_count <= '0;
      fill_done  <= 1'b0;
      fill_len   <= '0;
    end else if (rot_fire) begin
      fill_count <= '0;
      fill_done  <= 1'b0;
      fill_len   <= rot_flush ? 10'd0 : fill_count;
    end else if (fill_issue) begin
      fill_count <= fill_count + 10'd1;
      fill_done  <= entry_end[read_pointer];
    end
  end

endmodule
