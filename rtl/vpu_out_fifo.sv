module vpu_out_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_last,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  // seven entries and the output register make the eight beats
  localparam logic [2:0] LAST_ENTRY = 3'd6;

  logic [127:0] entry_data [7];
  logic         entry_last [7];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic         load;
  logic         output_valid;
  logic         output_clk;

  // storage, one clock gate per entry
  genvar i;

  for (i = 0; i < 7; i++) begin : g_entry
    logic         gated_clk;
    logic [127:0] data;
    logic         last;

    vpu_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && write_pointer == i) || rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
      last <= push_last;
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
  end

  assign load = count != 3'd0 && (!output_valid || m_axis_tready) && !hold;

  // the port closes with the reset, a cycle ahead of the register that the reset clears
  assign m_axis_tvalid = output_valid && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == LAST_ENTRY ? 3'd0 : write_pointer + 3'd1;
      if (load)
        read_pointer <= read_pointer == LAST_ENTRY ? 3'd0 : read_pointer + 3'd1;
      count <= count + {2'd0, push} - {2'd0, load};
    end
  end

  // output register; m_axis_tready arrives late in the cycle, so it selects the register's input
  // rather than reaching the clock gate, whose clock runs ahead of its registers
  vpu_clock_gate u_output_gate (
    .clk        (clk),
    .enable     ((count != 3'd0 && !hold) || rst),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst)
      m_axis_tdata <= 128'd0;
    else if (load)
      m_axis_tdata <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      output_valid <= 1'b1;
      m_axis_tlast <= entry_last[read_pointer];
    end else if (m_axis_tready) begin
      output_valid <= 1'b0;
    end
  end

endmodule
