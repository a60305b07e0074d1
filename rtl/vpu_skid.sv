module vpu_skid #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             in_fire;
  logic             out_stalled;

  assign in_fire     = in_valid && in_ready;
  assign out_stalled = out_valid && !out_ready;

  // the port sees only registers, so the long wire from the west edge ends here
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_stalled && in_fire)
      skid_valid_next = 1'b1;
    else if (!out_stalled)
      skid_valid_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (!out_stalled)
        out_valid <= skid_valid || in_fire;
      skid_valid <= skid_valid_next;
      in_ready   <= !hold && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_stalled && in_fire)
      skid_data <= in_data;
    if (!out_stalled)
      out_data <= skid_valid ? skid_data : in_data;
  end

endmodule
