module vpu_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        x_en,
  input  logic [1:0]  x_sel,
  input  logic [7:0]  x_addr,
  input  logic        y_en,
  input  logic [1:0]  y_sel,
  input  logic [7:0]  y_addr,
  input  logic        z_en,
  input  logic [1:0]  z_sel,
  input  logic [7:0]  z_addr,
  input  logic [63:0] z_data,
  input  logic        strm_en,
  input  logic        strm_we,
  input  logic [1:0]  strm_sel,
  input  logic [7:0]  strm_addr,
  input  logic [63:0] strm_wdata,
  input  logic        bist_busy,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  // role select; at most one role names this bank in a cycle
  logic x_hit;
  logic y_hit;
  logic z_hit;
  logic strm_hit;

  assign x_hit = x_en & (x_sel == BANK);
  assign y_hit = y_en & (y_sel == BANK);
  assign z_hit = z_en & (z_sel == BANK);
  assign strm_hit = strm_en & (strm_sel == BANK);

  logic ce;
  logic we;
  logic [7:0] addr;
  logic [63:0] wdata;

  assign ce = x_hit | y_hit | z_hit | strm_hit;
  assign we = z_hit | (strm_hit & strm_we);
  assign addr = ({8{x_hit}} & x_addr) | ({8{y_hit}} & y_addr) | ({8{z_hit}} & z_addr) | ({8{strm_hit}} & strm_addr);
  assign wdata = z_hit ? z_data : strm_wdata;

  // bist collar
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [63:0] sram_wdata;

  assign sram_ce = bist_busy ? bist_ce : ce;
  assign sram_we = bist_busy ? bist_we : we;
  assign sram_addr = bist_busy ? bist_addr : addr;
  assign sram_wdata = bist_busy ? bist_wdata : wdata;

  vpu_sram_256x64 u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata),
    .rdata(rdata)
  );

endmodule
