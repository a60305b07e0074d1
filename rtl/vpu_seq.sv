module vpu_seq
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,

  input  logic         seq_start,
  input  logic [9:0]   seq_start_pc,
  input  logic         seq_halt,
  input  logic         seq_err_clear,
  input  logic         seq_err_set,
  input  logic [3:0]   seq_err_set_code,
  output logic         seq_running,
  output logic         seq_idle,
  output logic [3:0]   seq_err_code,
  output logic [9:0]   seq_err_pc,
  output logic [15:0]  cycles,

  input  logic         pm_ext_en,
  input  logic         pm_ext_ce,
  input  logic         pm_ext_we,
  input  logic [7:0]   pm_ext_addr,
  input  logic [127:0] pm_ext_wdata,
  output logic [127:0] pm_rdata,

  input  logic         fill_done,
  input  logic         fill_started,
  input  logic         drain_done,
  output logic [1:0]   stream_set,
  output logic         rot_fire,
  output logic [9:0]   rot_drain_beats,
  output logic         rot_flush,

  output logic [2:0]   agen_cfg_write,
  output logic [1:0]   agen_cfg_field,
  output logic [17:0]  agen_cfg_value,
  output logic [2:0]   agen_start,
  output logic [2:0]   agen_step,
  output logic [2:0]   agen_issue,
  output logic [1:0]   x_words_log2,
  output logic [1:0]   y_words_log2,
  output logic [1:0]   z_words_log2,

  output logic         iss_valid,
  output logic [3:0]   iss_op,
  output logic [1:0]   iss_xtype,
  output logic [1:0]   iss_ytype,
  output logic [1:0]   iss_ztype,
  output logic [3:0]   iss_pre_x,
  output logic [3:0]   iss_pre_y,
  output logic [4:0]   iss_shift_r,
  output logic [4:0]   iss_shift_l,
  output logic [8:0]   iss_group,
  output logic [2:0]   iss_last_lane,
  output logic [2:0]   iss_elem,
  output logic         iss_first,
  output logic         iss_last,
  output logic         iss_zwrite,
  output logic [1:0]   iss_xset,
  output logic [1:0]   iss_yset,
  output logic [1:0]   iss_zset,
  output logic [15:0]  iss_stamp,

  input  logic         done_last,
  input  logic [15:0]  done_stamp
);

  typedef enum logic [1:0] {
    HALTED,
    RUN,
    STOP
  } state_t;

  state_t state;

  // fetch and decode registers
  logic [9:0]  fetch_pc;
  logic        inst_valid;
  logic [31:0] inst;
  logic [9:0]  inst_pc;
  logic [31:0] fetched;

  assign fetched = pm_rdata[32*fetch_pc[1:0] +: 32];

  // program state
  logic [11:0] length_less;
  logic        length_bad;
  logic        long_vector;
  logic [4:0]  shift_r;
  logic [4:0]  shift_l;
  logic [11:0] loop_count [2];
  logic [1:0]  set_map [4];
  logic [3:0]  write_count [4];
  logic [3:0]  count_zero;
  logic        halt_pending;
  logic        busy;
  logic [11:0] issue_index;
  logic [15:0] time_now;
  logic [15:0] stamp_first;

  // instruction fields
  logic [3:0] inst_class;
  logic [3:0] op;
  logic [1:0] x_logical;
  logic [1:0] y_logical;
  logic [1:0] z_logical;
  logic [1:0] x_type;
  logic [1:0] y_type;
  logic [1:0] z_type;
  logic [1:0] x_set;
  logic [1:0] y_set;
  logic [1:0] z_set;
  logic       counter_select;
  logic [9:0] target;
  logic [1:0] rot_result;
  logic       rot_flush_form;
  logic [9:0] rot_beats;

  assign inst_class     = inst[31:28];
  assign op             = inst[27:24];
  assign x_logical      = inst[23:22];
  assign y_logical      = inst[21:20];
  assign z_logical      = inst[19:18];
  assign x_type         = inst[17:16];
  assign y_type         = inst[15:14];
  assign z_type         = inst[13:12];
  assign counter_select = inst[27];
  assign target         = inst[9:0];
  assign rot_result     = inst[1:0];
  assign rot_flush_form = inst[2];
  assign rot_beats      = inst[13:4];

  assign x_set = set_map[x_logical];
  assign y_set = set_map[y_logical];
  assign z_set = set_map[z_logical];

  logic is_vop;
  logic is_rot;
  logic reads_y;
  logic is_lookup;
  logic is_reduce;

  assign is_vop    = inst_class == CLASS_VOP;
  assign is_rot    = inst_class == CLASS_ROT;
  assign reads_y   = (op == OP_ADD) || (op == OP_MUL);
  assign is_lookup = op == OP_LOOKUP;
  assign is_reduce = (op == OP_SUM) || (op == OP_MAX);

  // checks at issue
  logic       vop_illegal;
  logic       vop_sets;
  logic       vop_length;
  logic       vop_shift;
  logic [3:0] error;

  assign vop_illegal = (op > OP_MAX) || (x_logical == 2'd3) || (y_logical == 2'd3) || (z_logical == 2'd3);
  // the map is a permutation, so logical sets compare as their physical sets do
  assign vop_sets = (x_logical == y_logical) || (x_logical == z_logical) || (y_logical == z_logical);
  assign vop_length = length_bad
                   || (long_vector && (x_type == TYPE_CINT16))
                   || (long_vector && reads_y && (y_type == TYPE_CINT16))
                   || (long_vector && !is_reduce && (z_type == TYPE_CINT16));
  assign vop_shift = (op == OP_SHIFT) && (shift_l > 5'd16);

  always_comb begin
    error = ERR_NONE;
    case (inst_class)
      CLASS_NOP, CLASS_HALT, CLASS_SETL, CLASS_LOOP, CLASS_JUMP, CLASS_DJNZ: error = ERR_NONE;
      CLASS_AGEN: begin
        if (inst[27:26] == 2'd3)
          error = ERR_ILLEGAL;
      end
      CLASS_ROT: begin
        if ((rot_result == 2'd3) || (rot_beats > 10'd512))
          error = ERR_ILLEGAL;
      end
      CLASS_VOP: begin
        if (vop_illegal)
          error = ERR_ILLEGAL;
        else if (vop_sets)
          error = ERR_SETS;
        else if (vop_length)
          error = ERR_LENGTH;
        else if (vop_shift)
          error = ERR_SHIFT;
      end
      default: error = ERR_ILLEGAL;
    endcase
  end

  // vector issue position
  logic [11:0] index;
  logic        last;
  logic [2:0]  elem;
  logic [8:0]  group;
  logic [2:0]  last_lane;
  logic        zwrite;

  assign index = busy ? issue_index : 12'd0;
  assign elem = is_lookup ? index[2:0] : 3'd0;
  assign group = is_lookup ? index[11:3] : index[8:0];
  assign last = is_lookup ? (index == length_less) : (index[8:0] == length_less[11:3]);
  assign last_lane = last ? length_less[2:0] : 3'd7;

  always_comb begin
    if (is_lookup)
      zwrite = (elem == 3'd7) || last;
    else if (is_reduce)
      zwrite = last;
    else
      zwrite = 1'b1;
  end

  // issue decisions
  logic executing;
  logic halt_now;
  logic error_now;
  logic rot_ready;
  logic vop_ready;
  logic issue;
  logic inst_done;
  logic loop_taken;
  logic redirect;
  logic stop_now;
  logic advance;
  logic [11:0] loop_next;

  assign executing = (state == RUN) && inst_valid;
  assign halt_now = (state == RUN) && halt_pending && !busy;
  assign error_now = executing && !halt_now && (error != ERR_NONE);

  // no rotation while rot_fire is high, because the stream ports update their flags one cycle after it
  assign rot_ready = !rot_fire
                  && count_zero[set_map[0]] && count_zero[set_map[rot_result]] && count_zero[set_map[3]]
                  && drain_done && (fill_done || (rot_flush_form && !fill_started));
  assign vop_ready = busy || (count_zero[x_set] && count_zero[y_set]);

  assign loop_next = loop_count[counter_select] - 12'd1;
  assign loop_taken = loop_next != 12'd0;

  logic live;

  assign live = executing && !halt_now && !error_now;
  assign issue = live && is_vop && vop_ready;

  always_comb begin
    inst_done = 1'b0;
    redirect = 1'b0;
    if (live) begin
      case (inst_class)
        CLASS_ROT: inst_done = rot_ready;
        CLASS_VOP: inst_done = vop_ready && last;
        CLASS_JUMP: begin
          inst_done = 1'b1;
          redirect = 1'b1;
        end
        CLASS_DJNZ: begin
          inst_done = 1'b1;
          redirect = loop_taken;
        end
        default: inst_done = 1'b1;
      endcase
    end
  end

  assign stop_now = halt_now || error_now || (live && (inst_class == CLASS_HALT));
  assign advance = (state == RUN) && !stop_now && !redirect && (!inst_valid || inst_done);

  // program memory
  logic        fetch_ce;
  logic [9:0]  fetch_next;
  logic        start_now;

  assign start_now = seq_start && (state != RUN);

  always_comb begin
    fetch_ce = 1'b0;
    fetch_next = fetch_pc + 10'd1;
    if (start_now) begin
      fetch_ce = 1'b1;
      fetch_next = seq_start_pc;
    end else if ((state == RUN) && !stop_now && redirect) begin
      fetch_ce = 1'b1;
      fetch_next = target;
    end else if (advance) begin
      fetch_ce = 1'b1;
    end
  end

  vpu_sram_256x128 u_program (
    .clk  (clk),
    .ce   (pm_ext_en ? pm_ext_ce : fetch_ce),
    .we   (pm_ext_en && pm_ext_we),
    .addr (pm_ext_en ? pm_ext_addr : fetch_next[9:2]),
    .wdata(pm_ext_wdata),
    .rdata(pm_rdata)
  );

  // sequencer state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state        <= HALTED;
      inst_valid   <= 1'b0;
      halt_pending <= 1'b0;
    end else begin
      if (start_now) begin
        state        <= RUN;
        inst_valid   <= 1'b0;
        halt_pending <= 1'b0;
      end else if (state == RUN) begin
        if (stop_now) begin
          state        <= STOP;
          inst_valid   <= 1'b0;
          halt_pending <= 1'b0;
        end else begin
          if (seq_halt)
            halt_pending <= 1'b1;
          if (redirect)
            inst_valid <= 1'b0;
          else if (advance)
            inst_valid <= 1'b1;
        end
      end else if ((state == STOP) && (count_zero == 4'b1111)) begin
        state <= HALTED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_ce && !pm_ext_en)
      fetch_pc <= fetch_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inst    <= '0;
      inst_pc <= '0;
    end else if (advance) begin
      inst    <= fetched;
      inst_pc <= fetch_pc;
    end
  end

  // vector instruction progress
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy        <= 1'b0;
      issue_index <= '0;
    end else if (issue) begin
      busy        <= !last;
      issue_index <= index + 12'd1;
    end else if (state != RUN) begin
      busy <= 1'b0;
    end
  end

  // length checks and L - 1, shifts, loop counters
  always_ff @(posedge clk) begin
    if (core_rst) begin
      length_less   <= 12'd7;
      length_bad    <= 1'b0;
      long_vector   <= 1'b0;
      shift_r       <= '0;
      shift_l       <= '0;
      loop_count[0] <= '0;
      loop_count[1] <= '0;
    end else if (live) begin
      case (inst_class)
        CLASS_SETL: begin
          length_less <= 12'(inst[12:0] - 13'd1);
          length_bad  <= (inst[12:0] == 13'd0) || (inst[12:0] > 13'd4096);
          long_vector <= inst[12:0] > 13'd2048;
          shift_r <= inst[17:13];
          shift_l <= inst[22:18];
        end
        CLASS_LOOP: loop_count[counter_select] <= inst[11:0];
        CLASS_DJNZ: loop_count[counter_select] <= loop_next;
        default: ;
      endcase
    end
  end

  // bank-set map and rotation
  logic rot_now;

  assign rot_now = live && is_rot && rot_ready;
  assign stream_set = set_map[3];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      set_map[0]      <= 2'd0;
      set_map[1]      <= 2'd1;
      set_map[2]      <= 2'd2;
      set_map[3]      <= 2'd3;
      rot_fire        <= 1'b0;
      rot_flush       <= 1'b0;
      rot_drain_beats <= '0;
    end else begin
      rot_fire <= rot_now;
      if (rot_now) begin
        set_map[3]      <= set_map[rot_result];
        set_map[0]      <= set_map[3];
        rot_flush       <= rot_flush_form && !fill_done;
        rot_drain_beats <= rot_beats;
        if (rot_result != 2'd0)
          set_map[rot_result] <= set_map[0];
      end
    end
  end

  // outstanding writes per physical set, with the zero flags registered for the issue decision
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (core_rst) begin
        write_count[s] <= '0;
        count_zero[s]  <= 1'b1;
      end else if (issue && (z_set == 2'(s))) begin
        write_count[s] <= 4'(TRIP_CYCLES);
        count_zero[s]  <= 1'b0;
      end else if (!count_zero[s]) begin
        write_count[s] <= write_count[s] - 4'd1;
        count_zero[s]  <= write_count[s] == 4'd1;
      end
    end
  end

  // generator controls
  logic [1:0] x_log2;
  logic [1:0] y_log2;
  logic [1:0] z_log2;
  logic       group_step;

  function automatic logic [1:0] words_log2(input logic [1:0] element_type);
    case (element_type)
      TYPE_INT8: words_log2 = 2'd0;
      TYPE_CINT16: words_log2 = 2'd2;
      default: words_log2 = 2'd1;
    endcase
  endfunction

  assign x_log2 = words_log2(x_type);
  assign y_log2 = words_log2(y_type);
  assign z_log2 = words_log2(z_type);
  assign x_words_log2 = x_log2;
  assign y_words_log2 = y_log2;
  assign z_words_log2 = z_log2;

  assign group_step = busy && (!is_lookup || (elem == 3'd0));

  assign agen_start = {3{issue && !busy}};
  assign agen_step[0] = issue && group_step;
  assign agen_step[1] = issue && group_step && !is_lookup;
  assign agen_step[2] = issue && group_step && !is_reduce;
  assign agen_issue[0] = issue;
  assign agen_issue[1] = issue && reads_y;
  assign agen_issue[2] = 1'b0;

  assign agen_cfg_field = inst[25:24];
  assign agen_cfg_value = inst[17:0];

  always_comb begin
    agen_cfg_write = '0;
    if (live && (inst_class == CLASS_AGEN))
      agen_cfg_write[inst[27:26]] = 1'b1;
  end

  // issue register, edge 0 of the trip
  always_ff @(posedge clk) begin
    if (core_rst)
      iss_valid <= 1'b0;
    else
      iss_valid <= issue;
  end

  always_ff @(posedge clk) begin
    iss_op        <= op;
    iss_xtype     <= x_type;
    iss_ytype     <= y_type;
    iss_ztype     <= z_type;
    iss_pre_x     <= {inst[11:9], inst[8] && !x_type[0]};
    iss_pre_y     <= {inst[7:5], inst[4] && !y_type[0]};
    iss_shift_r   <= shift_r;
    iss_shift_l   <= shift_l;
    iss_group     <= group;
    iss_last_lane <= last_lane;
    iss_elem      <= elem;
    iss_first     <= !busy;
    iss_last      <= last;
    iss_zwrite    <= zwrite;
    iss_xset      <= x_set;
    iss_yset      <= y_set;
    iss_zset      <= z_set;
    iss_stamp     <= busy ? stamp_first : time_now;
  end

  // cycle stamps
  always_ff @(posedge clk) begin
    if (core_rst) begin
      time_now <= '0;
      cycles   <= '0;
    end else begin
      time_now <= time_now + 16'd1;
      if (done_last)
        cycles <= time_now - done_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !busy)
      stamp_first <= time_now;
  end

  // status and errors
  assign seq_running = state == RUN;
  assign seq_idle = (state == HALTED) && (count_zero == 4'b1111);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      seq_err_code <= ERR_NONE;
      seq_err_pc   <= '0;
    end else if (error_now) begin
      seq_err_code <= error;
      seq_err_pc   <= inst_pc;
    end else if (start_now || seq_err_clear) begin
      seq_err_code <= ERR_NONE;
      seq_err_pc   <= '0;
    end else if (seq_err_set && (seq_err_code == ERR_NONE)) begin
      seq_err_code <= seq_err_set_code;
      seq_err_pc   <= inst_pc;
    end
  end

endmodule
