module vpu_rdxbar
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_enable,

  input  logic         read_lookup,
  input  logic [1:0]   read_xtype,
  input  logic [1:0]   read_ytype,
  input  logic [1:0]   read_x_offset,
  input  logic [1:0]   read_y_offset,
  input  logic [3:0]   read_x_en,
  input  logic [3:0]   read_y_en,
  input  logic [2:0]   read_elem,

  input  logic [255:0] rd_x_data,
  input  logic [255:0] rd_y_data,

  output logic [255:0] lane_x,
  output logic [255:0] lane_y,
  output logic [10:0]  lookup_index
);

  // edge 4: every slice's words
  logic [255:0] x_words;
  logic [255:0] y_words;

  for (genvar s = 0; s < 4; s++) begin : g_word
    logic x_clk;
    logic y_clk;

    vpu_clock_gate u_x_gate (
      .clk        (clk),
      .enable     (read_x_en[s] || core_rst),
      .test_enable(test_enable),
      .gated_clk  (x_clk)
    );

    vpu_clock_gate u_y_gate (
      .clk        (clk),
      .enable     (read_y_en[s] || core_rst),
      .test_enable(test_enable),
      .gated_clk  (y_clk)
    );

    logic [63:0] x_word;
    logic [63:0] y_word;

    always_ff @(posedge x_clk)
      x_word <= rd_x_data[64*s +: 64];

    always_ff @(posedge y_clk)
      y_word <= rd_y_data[64*s +: 64];

    assign x_words[64*s +: 64] = x_word;
    assign y_words[64*s +: 64] = y_word;
  end

  // edge 4: one-hot selects
  typedef struct packed {
    logic [3:0] int8;
    logic [1:0] int16;
    logic [1:0] cint8;
    logic       cint16;
  } select_t;

  function automatic select_t decode(input logic [1:0] element_type, input logic [1:0] offset);
    decode = '0;
    case (element_type)
      TYPE_INT8: decode.int8 = 4'b0001 << offset;
      TYPE_INT16: decode.int16 = offset[1] ? 2'b10 : 2'b01;
      TYPE_CINT8: decode.cint8 = offset[1] ? 2'b10 : 2'b01;
      default: decode.cint16 = 1'b1;
    endcase
  endfunction

  select_t x_select;
  select_t y_select;
  logic [3:0] index_slice;
  logic [7:0] index_byte;
  logic [3:0] index_half;

  logic [1:0] elem_word;

  always_comb begin
    elem_word = read_x_offset + {1'b0, read_elem[2]};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      x_select    <= '0;
      y_select    <= '0;
      index_slice <= '0;
      index_byte  <= '0;
      index_half  <= '0;
    end else begin
      x_select    <= decode(read_xtype, read_x_offset);
      y_select    <= decode(read_ytype, read_y_offset);
      index_slice <= '0;
      index_byte  <= '0;
      index_half  <= '0;
      if (read_lookup) begin
        case (read_xtype)
          TYPE_INT8: begin
            index_slice <= 4'b0001 << read_x_offset;
            index_byte  <= 8'b0000_0001 << read_elem;
          end
          TYPE_INT16: begin
            index_slice <= 4'b0001 << elem_word;
            index_half  <= 4'b0001 << read_elem[1:0];
          end
          TYPE_CINT8: begin
            index_slice <= 4'b0001 << elem_word;
            index_byte  <= 8'b0000_0001 << {read_elem[1:0], 1'b0};
          end
          default: begin
            index_slice <= 4'b0001 << read_elem[2:1];
            index_half  <= 4'b0001 << {read_elem[0], 1'b0};
          end
        endcase
      end
    end
  end

  // word select and unpacking, kept as one and-or level after the registers
  for (genvar k = 0; k < 8; k++) begin : g_lane
    vpu_unpack #(.LANE(k)) u_x (
      .words        (x_words),
      .select_int8  (x_select.int8),
      .select_int16 (x_select.int16),
      .select_cint8 (x_select.cint8),
      .select_cint16(x_select.cint16),
      .operand      (lane_x[32*k +: 32])
    );

    vpu_unpack #(.LANE(k)) u_y (
      .words        (y_words),
      .select_int8  (y_select.int8),
      .select_int16 (y_select.int16),
      .select_cint8 (y_select.cint8),
      .select_cint16(y_select.cint16),
      .operand      (lane_y[32*k +: 32])
    );
  end

  // lookup index from the real part of the current element
  logic [10:0] slice_field [4];

  always_comb begin
    lookup_index = '0;
    for (int s = 0; s < 4; s++) begin
      slice_field[s] = '0;
      for (int b = 0; b < 8; b++)
        slice_field[s] |= {11{index_byte[b]}} & {x_words[64*s + 8*b +: 8], 3'b000};
      for (int h = 0; h < 4; h++)
        slice_field[s] |= {11{index_half[h]}} & x_words[64*s + 16*h + 5 +: 11];
      lookup_index |= {11{index_slice[s]}} & slice_field[s];
    end
  end

endmodule
