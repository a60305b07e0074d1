module vpu_wrxbar
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic [3:0]   write_op,
  input  logic [1:0]   write_ztype,
  input  logic [2:0]   write_elem,
  input  logic [2:0]   write_last_lane,
  input  logic         write_zwrite,
  input  logic [1:0]   write_zset,
  input  logic [9:0]   write_zaddr,

  input  logic [255:0] res_data,
  input  logic [15:0]  lookup_re,
  input  logic [15:0]  lookup_im,
  input  logic [15:0]  reduce_re,
  input  logic [15:0]  reduce_im,

  output logic [3:0]   bank_z_en,
  output logic [1:0]   bank_z_sel,
  output logic [7:0]   bank_z_addr,
  output logic [255:0] bank_z_data
);

  logic is_lookup;
  logic is_reduce;
  logic [1:0] offset;

  assign is_lookup = write_op == OP_LOOKUP;
  assign is_reduce = (write_op == OP_SUM) || (write_op == OP_MAX);
  assign offset = write_zaddr[1:0];

  // words of the group that hold an element before the vector's end
  logic [3:0] word_mask;
  logic [3:0] write_mask;

  always_comb begin
    case (write_ztype)
      TYPE_CINT16: word_mask = 4'b1111;
      TYPE_INT8: word_mask = 4'b0001 << offset;
      default: word_mask = offset[1] ? 4'b1100 : 4'b0011;
    endcase
    if (is_reduce)
      word_mask = 4'b0001 << offset;
  end

  always_comb begin
    write_mask = word_mask;
    if (!is_reduce) begin
      case (write_ztype)
        TYPE_CINT16: begin
          write_mask[1] = word_mask[1] && (write_last_lane >= 3'd2);
          write_mask[2] = word_mask[2] && (write_last_lane >= 3'd4);
          write_mask[3] = word_mask[3] && (write_last_lane >= 3'd6);
        end
        TYPE_INT8: ;
        default: begin
          write_mask[1] = word_mask[1] && write_last_lane[2];
          write_mask[3] = word_mask[3] && write_last_lane[2];
        end
      endcase
    end
  end

  // lane results
  logic [7:0]  lane_valid;
  logic [15:0] lane_re [8];
  logic [15:0] lane_im [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_valid[k] = 3'(k) <= write_last_lane;
      lane_re[k] = lane_valid[k] ? res_data[32*k +: 16] : 16'd0;
      lane_im[k] = lane_valid[k] ? res_data[32*k + 16 +: 16] : 16'd0;
    end
  end

  // lookup slot of the current element
  logic [7:0] slot_bytes [4];

  always_comb begin
    for (int s = 0; s < 4; s++)
      slot_bytes[s] = '0;
    case (write_ztype)
      TYPE_INT8: slot_bytes[offset] = 8'b0000_0001 << write_elem;
      TYPE_CINT16: slot_bytes[write_elem[2:1]] = write_elem[0] ? 8'b1111_0000 : 8'b0000_1111;
      default: slot_bytes[offset + {1'b0, write_elem[2]}] = 8'b0000_0011 << {write_elem[1:0], 1'b0};
    endcase
  end

  // packing to the z type
  logic [63:0] packed_word [4];
  logic [7:0]  byte_load [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      packed_word[s] = '0;
      byte_load[s] = '0;
      if (is_lookup) begin
        for (int i = 0; i < 8; i++) begin
          case (write_ztype)
            TYPE_INT8: packed_word[s][8*i +: 8] = lookup_re[7:0];
            TYPE_INT16: packed_word[s][8*i +: 8] = i[0] ? lookup_re[15:8] : lookup_re[7:0];
            TYPE_CINT8: packed_word[s][8*i +: 8] = i[0] ? lookup_im[7:0] : lookup_re[7:0];
            default: packed_word[s][8*i +: 8] = i[1] ? (i[0] ? lookup_im[15:8] : lookup_im[7:0]) : (i[0] ? lookup_re[15:8] : lookup_re[7:0]);
          endcase
          if (!slot_bytes[s][i])
            packed_word[s][8*i +: 8] = 8'd0;
        end
        byte_load[s] = (write_elem == 3'd0) ? 8'hff : slot_bytes[s];
      end else if (is_reduce) begin
        packed_word[s] = {32'd0, reduce_im, reduce_re};
        byte_load[s] = {8{word_mask[s] && write_zwrite}};
      end else begin
        for (int i = 0; i < 4; i++) begin
          case (write_ztype)
            TYPE_INT8: begin
              packed_word[s][16*i +: 8] = lane_re[2*i][7:0];
              packed_word[s][16*i + 8 +: 8] = lane_re[2*i + 1][7:0];
            end
            TYPE_INT16: packed_word[s][16*i +: 16] = lane_re[4*(s % 2) + i];
            TYPE_CINT8: packed_word[s][16*i +: 16] = {lane_im[4*(s % 2) + i][7:0], lane_re[4*(s % 2) + i][7:0]};
            default: packed_word[s][16*i +: 16] = i[0] ? lane_im[2*s + i/2] : lane_re[2*s + i/2];
          endcase
        end
        byte_load[s] = {8{word_mask[s]}};
      end
      if (!write_valid)
        byte_load[s] = '0;
    end
  end

  // edge 10: z words, loaded a byte at a time so that lookups gather a group
  for (genvar s = 0; s < 4; s++) begin : g_word
    for (genvar i = 0; i < 8; i++) begin : g_byte
      logic byte_clk;

      vpu_clock_gate u_gate (
        .clk        (clk),
        .enable     (byte_load[s][i] || core_rst),
        .test_enable(test_enable),
        .gated_clk  (byte_clk)
      );

      logic [7:0] z_byte;

      always_ff @(posedge byte_clk)
        z_byte <= packed_word[s][8*i +: 8];

      assign bank_z_data[64*s + 8*i +: 8] = z_byte;
    end
  end

  // edge 10: z address and enables
  always_ff @(posedge clk) begin
    bank_z_sel  <= write_zset;
    bank_z_addr <= write_zaddr[9:2];
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      bank_z_en <= '0;
    else
      bank_z_en <= (write_valid && write_zwrite) ? write_mask : 4'b0000;
  end

endmodule
