module vpu_ring_regs (
  input  logic         ring_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write,
  input  logic [4:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data,
  input  logic         advance_program,
  input  logic         advance_table,
  output logic [9:0]   start_pc,
  output logic [7:0]   program_row,
  output logic [1:0]   program_word,
  output logic [7:0]   table_row,
  output logic [2:0]   table_word,
  output logic [127:0] program_stage,
  output logic [255:0] table_stage
);

  localparam logic [4:0] ADDR_ID         = 5'h00;
  localparam logic [4:0] ADDR_START_PC   = 5'h03;
  localparam logic [4:0] ADDR_PROG_ADDR  = 5'h04;
  localparam logic [4:0] ADDR_PROG_DATA  = 5'h05;
  localparam logic [4:0] ADDR_TABLE_ADDR = 5'h06;
  localparam logic [4:0] ADDR_TABLE_DATA = 5'h07;
  localparam logic [4:0] ADDR_SCRATCH    = 5'h08;

  localparam logic [31:0] ID_VALUE = 32'h5650_0001;

  logic [31:0] scratch;
  logic        program_load;
  logic        table_load;
  logic [3:0]  program_word_load;
  logic [7:0]  table_word_load;

  assign program_load = write && address == ADDR_PROG_DATA;
  assign table_load   = write && address == ADDR_TABLE_DATA;

  // plain registers
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      start_pc <= '0;
      scratch  <= '0;
    end else if (write) begin
      if (address == ADDR_START_PC)
        start_pc <= write_data[9:0];
      if (address == ADDR_SCRATCH)
        scratch <= write_data;
    end
  end

  // program row address and word counter
  // the counter stops at the last word, which only the core's answer moves on
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      program_row  <= '0;
      program_word <= '0;
    end else if (write && address == ADDR_PROG_ADDR) begin
      program_row  <= write_data[7:0];
      program_word <= '0;
    end else if (advance_program) begin
      program_word <= program_word + 2'd1;
      if (program_word == 2'd3)
        program_row <= program_row + 8'd1;
    end else if (program_load && program_word != 2'd3) begin
      program_word <= program_word + 2'd1;
    end
  end

  // table row address and word counter
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      table_row  <= '0;
      table_word <= '0;
    end else if (write && address == ADDR_TABLE_ADDR) begin
      table_row  <= write_data[7:0];
      table_word <= '0;
    end else if (advance_table) begin
      table_word <= table_word + 3'd1;
      if (table_word == 3'd7)
        table_row <= table_row + 8'd1;
    end else if (table_load && table_word != 3'd7) begin
      table_word <= table_word + 3'd1;
    end
  end

  // staging rows, one clock gate per word
  genvar k;

  for (k = 0; k < 4; k++) begin : g_program_stage
    logic        gated_clk;
    logic [31:0] word;

    assign program_word_load[k] = program_load && program_word == k;

    vpu_clock_gate u_gate (
      .clk        (ring_clk),
      .enable     (program_word_load[k] || rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= rst ? 32'd0 : write_data;
    end

  end

  for (k = 0; k < 8; k++) begin : g_table_stage
    logic        gated_clk;
    logic [31:0] word;

    assign table_word_load[k] = table_load && table_word == k;

    vpu_clock_gate u_gate (
      .clk        (ring_clk),
      .enable     (table_word_load[k] || rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= rst ? 32'd0 : write_data;
    end

  end

  assign program_stage = {g_program_stage[3].word, g_program_stage[2].word, g_program_stage[1].word, g_program_stage[0].word};
  assign table_stage   = {g_table_stage[7].word, g_table_stage[6].word, g_table_stage[5].word, g_table_stage[4].word,
                          g_table_stage[3].word, g_table_stage[2].word, g_table_stage[1].word, g_table_stage[0].word};

  // read side
  always_comb begin
    case (address)
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_START_PC:   read_data = {22'd0, start_pc};
      ADDR_PROG_ADDR:  read_data = {24'd0, program_row};
      ADDR_TABLE_ADDR: read_data = {24'd0, table_row};
      ADDR_SCRATCH:    read_data = scratch;
      default:         read_data = 32'd0;
    endcase
  end

endmodule
