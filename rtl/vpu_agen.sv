module vpu_agen #(
  // the z generator drives no slice enables
  parameter bit SLICE_ENABLES = 1'b1
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_field,
  input  logic [17:0] cfg_value,
  input  logic        start,
  input  logic        step,
  input  logic        issue,
  input  logic [1:0]  words_log2,
  output logic [9:0]  addr,
  output logic [3:0]  slice_en
);

  // next configuration
  logic [9:0] next_base;
  logic [9:0] next_stride;
  logic [7:0] next_every;
  logic [9:0] next_gap;
  logic [3:0] next_repeat;
  logic [1:0] next_wrap;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_base   <= '0;
      next_stride <= 10'd1;
      next_every  <= '0;
      next_gap    <= '0;
      next_repeat <= '0;
      next_wrap   <= '0;
    end else if (cfg_write) begin
      case (cfg_field)
        2'd0: next_base <= cfg_value[9:0];
        2'd1: next_stride <= cfg_value[9:0];
        2'd2: begin
          next_every <= cfg_value[17:10];
          next_gap   <= cfg_value[9:0];
        end
        default: begin
          next_repeat <= cfg_value[3:0];
          next_wrap   <= cfg_value[5:4];
        end
      endcase
    end
  end

  // active configuration
  logic [9:0] stride_words;
  logic [9:0] gap_words;
  logic [7:0] every;
  logic [3:0] repeat_count_max;
  logic [9:7] region_mask;
  logic [9:7] region_base;
  logic [1:0] active_words_log2;

  // walk state
  logic [9:0] position;
  logic [7:0] skip_count;
  logic [3:0] repeat_count;

  logic [9:0] start_base;
  logic [9:7] start_mask;

  always_comb begin
    start_base = next_base;
    if (words_log2 != 2'd0)
      start_base[0] = 1'b0;
    if (words_log2 == 2'd2)
      start_base[1] = 1'b0;
  end

  // the wrap masks at most addr[9:7], so the region registers keep only those bits
  assign start_mask = 3'b111 >> next_wrap;

  always_ff @(posedge clk) begin
    if (start) begin
      stride_words      <= next_stride << words_log2;
      gap_words         <= next_gap << words_log2;
      every             <= next_every;
      repeat_count_max  <= next_repeat;
      region_mask       <= start_mask;
      region_base       <= start_base[9:7] & ~start_mask;
    end
  end

  // one step
  logic       repeat_done;
  logic       skip_hit;
  logic [9:0] step_words;
  logic [9:0] position_next;

  assign repeat_done = repeat_count == repeat_count_max;
  assign skip_hit = (every != 8'd0) && (skip_count + 8'd1 == every);
  assign step_words = skip_hit ? stride_words + gap_words : stride_words;
  assign position_next = position + step_words;

  // the state after a step is formed from registers alone, so start and step, which arrive late, only select
  logic [9:0] stepped_position;
  logic [7:0] stepped_skip_count;
  logic [3:0] stepped_repeat_count;

  always_comb begin
    stepped_position = position;
    stepped_skip_count = skip_count;
    stepped_repeat_count = repeat_count + 4'd1;
    if (repeat_done) begin
      stepped_position = position_next;
      stepped_skip_count = skip_hit ? 8'd0 : skip_count + 8'd1;
      stepped_repeat_count = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position     <= start_base;
      skip_count   <= '0;
      repeat_count <= '0;
    end else if (step) begin
      position     <= stepped_position;
      skip_count   <= stepped_skip_count;
      repeat_count <= stepped_repeat_count;
    end
  end

  // both candidates are decoded before start and step select between them
  logic [9:0] stepped;
  logic [9:0] advanced;
  logic [3:0] start_en;
  logic [3:0] advanced_en;
  logic [3:0] held_en;

  function automatic logic [3:0] slices(input logic [1:0] low_bits, input logic [1:0] log2);
    if (log2 == 2'd2)
      slices = 4'b1111;
    else if (log2 == 2'd1)
      slices = low_bits[1] ? 4'b1100 : 4'b0011;
    else
      slices = 4'b0001 << low_bits;
  endfunction

  assign stepped = {region_base | (position_next[9:7] & region_mask), position_next[6:0]};
  assign advanced = repeat_done ? stepped : addr;
  assign start_en = slices(start_base[1:0], words_log2);
  assign held_en = slices(addr[1:0], active_words_log2);
  assign advanced_en = repeat_done ? slices(stepped[1:0], active_words_log2) : held_en;

  // group address and slice enables for edge 1
  always_ff @(posedge clk) begin
    if (core_rst)
      addr <= '0;
    else if (start)
      addr <= start_base;
    else if (step)
      addr <= advanced;
  end

  if (SLICE_ENABLES) begin : g_enables
    always_ff @(posedge clk) begin
      if (start)
        active_words_log2 <= words_log2;
    end

    always_ff @(posedge clk) begin
      if (core_rst || !issue)
        slice_en <= '0;
      else if (start)
        slice_en <= start_en;
      else if (step)
        slice_en <= advanced_en;
      else
        slice_en <= held_en;
    end
  end else begin : g_no_enables
    assign active_words_log2 = '0;
    assign slice_en = '0;
  end

endmodule
