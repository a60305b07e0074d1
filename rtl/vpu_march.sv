module vpu_march #(
  parameter int WIDTH = 64,
  parameter int COUNT = 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  output logic                   busy,
  output logic                   done,
  output logic [COUNT-1:0]       fail,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [7:0]             mem_addr,
  output logic [WIDTH-1:0]       mem_wdata,
  input  logic [COUNT*WIDTH-1:0] mem_rdata
);

  // elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  logic running;
  logic [2:0] element;
  logic second;
  logic data;

  // current operation, as it stands on the memory pins
  logic single;
  logic down;
  logic read_one;
  logic last_operation;
  logic last_address;

  assign single = (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign read_one = (element == 3'd2) | (element == 3'd4);
  assign last_operation = single | second;
  assign last_address = down ? (mem_addr == 8'd0) : (mem_addr == 8'd255);

  // first operation of the next element
  logic [2:0] next_element;
  logic next_down;
  logic next_read_one;

  assign next_element = element + 3'd1;
  assign next_down = (next_element == 3'd3) | (next_element == 3'd4);
  assign next_read_one = (next_element == 3'd2) | (next_element == 3'd4);

  // sequence
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
      data <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      mem_ce <= 1'b1;
      mem_we <= 1'b1;
      mem_addr <= 8'd0;
      data <= 1'b0;
      finishing <= 1'b0;
    end else if (running) begin
      if (!last_operation) begin
        second <= 1'b1;
        mem_we <= 1'b1;
        data <= ~read_one;
      end else if (!last_address) begin
        second <= 1'b0;
        mem_we <= element == 3'd0;
        mem_addr <= down ? mem_addr - 8'd1 : mem_addr + 8'd1;
        data <= read_one;
      end else if (element != 3'd5) begin
        element <= next_element;
        second <= 1'b0;
        mem_we <= 1'b0;
        mem_addr <= next_down ? 8'd255 : 8'd0;
        data <= next_read_one;
      end else begin
        running <= 1'b0;
        mem_ce <= 1'b0;
        finishing <= 1'b1;
      end
    end else begin
      finishing <= 1'b0;
    end
  end

  assign mem_wdata = {WIDTH{data}};

  // read check, one cycle after the memory takes the read
  logic check;
  logic expected;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      check <= 1'b0;
      expected <= 1'b0;
    end else begin
      check <= mem_ce & ~mem_we;
      expected <= data;
    end
  end

  logic [COUNT-1:0] mismatch;

  for (genvar m = 0; m < COUNT; m++) begin : compare
    assign mismatch[m] = |(mem_rdata[m*WIDTH +: WIDTH] ^ {WIDTH{expected}});
  end

  // results hold until the next start
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (check)
        fail <= fail | mismatch;
      if (finishing) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
