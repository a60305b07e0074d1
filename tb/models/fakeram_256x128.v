// behavioural model: whole-word writes, read data registered on a read
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // one read bit stuck from +stuck_from_ns on, for the bench's failing BIST
  reg        stuck;
  reg [7:0]  stuck_row;
  reg [6:0]  stuck_bit;
  reg        stuck_value;
  reg [63:0] stuck_from_ns;

  initial begin
    stuck = $value$plusargs("stuck_row=%d", stuck_row) != 0;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = 7'd0;
    if (!$value$plusargs("stuck_value=%d", stuck_value))
      stuck_value = 1'b0;
    if (!$value$plusargs("stuck_from_ns=%d", stuck_from_ns))
      stuck_from_ns = 64'd0;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (stuck && addr_in == stuck_row && $time >= stuck_from_ns)
        rd_out[stuck_bit] <= stuck_value;
    end
  end

endmodule
