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

  // six entries and the two output registers make the eight beats
  localparam logic [2:0] ENTRIES    = 3'd6;
  localparam logic [2:0] LAST_ENTRY = 3'd5;

  logic [127:0] entry_data [ENTRIES];
  logic         entry_last [ENTRIES];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic         load;
  logic [1:0]   load_register;
  logic [127:0] output_data [2];
  logic [1:0]   output_last;
  logic [1:0]   output_valid;
  logic         shown;
  logic         transfer;

  // storage, one clock gate per entry
  genvar i;

  for (i = 0; i < ENTRIES; i++) begin : g_entry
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

  // Two output registers take turns at the port. m_axis_tready arrives late in the cycle, so it
  // reaches only the shown register's valid flag and the turn; which register loads from the
  // entries depends on registered state alone. The shown register loads when it is empty, and
  // then the other is empty too; the other register loads when it is empty behind a full one.
  // A transfer hands the port to the other register when that one is full or loads at the same
  // edge, so a stream at one beat a cycle leaves no gap.
  assign load             = count != 3'd0 && !(output_valid[0] && output_valid[1]) && !hold;
  assign load_register[0] = load && (shown ? output_valid[1] : !output_valid[0]);
  assign load_register[1] = load && (shown ? !output_valid[1] : output_valid[0]);

  // the port closes with the reset, a cycle ahead of the registers that the reset clears
  assign m_axis_tvalid = output_valid[shown] && !rst;
  assign m_axis_tdata  = output_data[shown];
  assign m_axis_tlast  = output_last[shown];
  assign transfer      = m_axis_tvalid && m_axis_tready;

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

  // output registers, each behind its own clock gate
  for (i = 0; i < 2; i++) begin : g_output
    logic         output_clk;
    logic [127:0] data;
    logic         last;

    vpu_clock_gate u_output_gate (
      .clk        (clk),
      .enable     (load_register[i] || rst),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (rst) begin
        data <= 128'd0;
        last <= 1'b0;
      end else if (load_register[i]) begin
        data <= entry_data[read_pointer];
        last <= entry_last[read_pointer];
      end
    end

    assign output_data[i] = data;
    assign output_last[i] = last;

    always_ff @(posedge clk) begin
      if (rst)
        output_valid[i] <= 1'b0;
      else if (load_register[i])
        output_valid[i] <= 1'b1;
      else if (transfer && shown == i[0])
        output_valid[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      shown <= 1'b0;
    else if (transfer && (output_valid[!shown] || load_register[!shown]))
      shown <= !shown;
  end

endmodule
