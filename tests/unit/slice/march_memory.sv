module march_memory #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  int               kind,
  input  int               victim,
  input  int               aggressor,
  input  int               position
);

  // fault kinds: 0 none, 1 stuck at 0, 2 stuck at 1, 3 cell that cannot rise,
  // 4 a rising write of the aggressor clears the victim cell
  logic [WIDTH-1:0] cells [256];

  function automatic logic [WIDTH-1:0] observe(logic [WIDTH-1:0] word, int address);
    logic [WIDTH-1:0] result;
    result = word;
    if (address == victim && kind == 1)
      result[position] = 1'b0;
    if (address == victim && kind == 2)
      result[position] = 1'b1;
    return result;
  endfunction

  always @(posedge clk) begin
    if (ce) begin
      rdata <= observe(cells[addr], int'(addr));
      if (we) begin
        cells[addr] <= wdata;
        if (kind == 3 && int'(addr) == victim && !cells[addr][position] && wdata[position])
          cells[addr][position] <= 1'b0;
        if (kind == 4 && int'(addr) == aggressor && !cells[addr][position] && wdata[position])
          cells[victim][position] <= 1'b0;
      end
    end
  end

endmodule
