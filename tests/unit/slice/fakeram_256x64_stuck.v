// behavioural model with one stuck bit in the bank named by +stuck_bank, for the bist fault runs
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  // which bank this instance serves, from its place in the slice
  string path;
  integer bank_index;
  integer stuck_bank;
  integer stuck_addr;
  integer stuck_bit;
  integer stuck_value;
  reg stuck;

  initial begin
    path = $sformatf("%m");
    bank_index = -1;
    for (int i = 0; i + 5 < path.len(); i++)
      if (path.substr(i, i + 4) == "bank[")
        bank_index = path.getc(i + 5) - "0";
    if (!$value$plusargs("stuck_bank=%d", stuck_bank))
      stuck_bank = -1;
    if (!$value$plusargs("stuck_addr=%d", stuck_addr))
      stuck_addr = 0;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit))
      stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value))
      stuck_value = 0;
    stuck = (bank_index == stuck_bank);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (stuck && addr_in == stuck_addr[7:0])
        rd_out[stuck_bit] <= stuck_value[0];
    end
  end

endmodule
