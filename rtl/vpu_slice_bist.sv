module vpu_slice_bist (
  input  logic         clk,
  input  logic         rst,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail,
  output logic         busy,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [255:0] mem_rdata
);

  // start pin register
  logic start;

  always_ff @(posedge clk) begin
    if (rst)
      start <= 1'b0;
    else
      start <= mbist_start;
  end

  // four banks in parallel, bank b on fail bit b
  vpu_march #(
    .WIDTH(64),
    .COUNT(4)
  ) u_march (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .busy     (busy),
    .done     (mbist_done),
    .fail     (mbist_fail),
    .mem_ce   (mem_ce),
    .mem_we   (mem_we),
    .mem_addr (mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata)
  );

endmodule
