module vpu_unpack #(
  parameter int LANE = 0
) (
  input  logic [255:0] words,
  input  logic [3:0]   select_int8,
  input  logic [1:0]   select_int16,
  input  logic [1:0]   select_cint8,
  input  logic         select_cint16,
  output logic [31:0]  operand
);

  localparam int HALF_WORD = LANE / 4;
  localparam int POSITION = LANE % 4;
  localparam int SLICE = LANE / 2;
  localparam int PART = LANE % 2;

  // int8: byte LANE of the one word, in any slice
  logic [15:0] int8_re [4];

  for (genvar o = 0; o < 4; o++) begin : g_int8
    logic [7:0] value;

    assign value = words[64*o + 8*LANE +: 8];
    assign int8_re[o] = {16{select_int8[o]}} & {{8{value[7]}}, value};
  end

  // int16 and cint8: one of two words, from the slice pair that holds the group
  logic [15:0] half_re [2];
  logic [15:0] half_im [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [15:0] value;

    assign value = words[64*(2*h + HALF_WORD) + 16*POSITION +: 16];
    assign half_re[h] = ({16{select_int16[h]}} & value) | ({16{select_cint8[h]}} & {{8{value[7]}}, value[7:0]});
    assign half_im[h] = {16{select_cint8[h]}} & {{8{value[15]}}, value[15:8]};
  end

  // cint16: the lane's own slice
  logic [31:0] cint16_value;

  assign cint16_value = {32{select_cint16}} & words[64*SLICE + 32*PART +: 32];

  assign operand[15:0] = int8_re[0] | int8_re[1] | int8_re[2] | int8_re[3] | half_re[0] | half_re[1] | cint16_value[15:0];
  assign operand[31:16] = half_im[0] | half_im[1] | cint16_value[31:16];

endmodule
