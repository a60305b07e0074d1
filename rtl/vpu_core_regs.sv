module vpu_core_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  input  logic [4:0]   cmd_address,
  input  logic         cmd_write,
  input  logic [3:0]   cmd_write_data,
  input  logic [2:0]   cmd_word,
  output logic         cmd_done,
  output logic [1:0]   cmd_status,
  output logic [31:0]  cmd_read_data,
  input  logic         mbist_start,
  output logic         bist_start,
  output logic         bist_pending,
  input  logic         bist_active,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [17:0]  bist_fail_map,
  output logic         seq_start,
  output logic         seq_halt,
  output logic         seq_err_clear,
  output logic         seq_err_set,
  output logic [3:0]   seq_err_set_code,
  input  logic         seq_running,
  input  logic         seq_idle,
  input  logic [3:0]   seq_err_code,
  input  logic [9:0]   seq_err_pc,
  input  logic [15:0]  cycles,
  input  logic [39:0]  acc_re,
  input  logic [39:0]  acc_im,
  input  logic [11:0]  acc_index,
  input  logic         stream_idle,
  input  logic         overflow,
  output logic         overflow_clear,
  input  logic         block_open,
  input  logic [9:0]   fill_len,
  output logic         program_en,
  output logic         program_ce,
  output logic         program_we,
  output logic         table_en,
  output logic         table_ce,
  output logic         table_we,
  input  logic [127:0] pm_rdata,
  input  logic [255:0] tb_rdata
);

  import vpu_pkg::*;

  localparam logic [4:0] ADDR_CTRL       = 5'h01;
  localparam logic [4:0] ADDR_STATUS     = 5'h02;
  localparam logic [4:0] ADDR_PROG_DATA  = 5'h05;
  localparam logic [4:0] ADDR_TABLE_DATA = 5'h07;
  localparam logic [4:0] ADDR_CYCLES     = 5'h10;
  localparam logic [4:0] ADDR_ACC_RE_LO  = 5'h11;
  localparam logic [4:0] ADDR_ACC_RE_HI  = 5'h12;
  localparam logic [4:0] ADDR_ACC_IM_LO  = 5'h13;
  localparam logic [4:0] ADDR_ACC_IM_HI  = 5'h14;
  localparam logic [4:0] ADDR_ACC_INDEX  = 5'h15;
  localparam logic [4:0] ADDR_FILL_LEN   = 5'h16;
  localparam logic [4:0] ADDR_BIST_FAIL  = 5'h17;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  localparam int CTRL_START = 0;
  localparam int CTRL_HALT  = 1;
  localparam int CTRL_BIST  = 2;
  localparam int CTRL_CLEAR = 3;

  typedef enum logic [1:0] {
    IDLE,
    CONTROL,
    ACCESS
  } regs_state_t;

  regs_state_t state;

  logic [1:0]  step;
  logic        access_en;
  logic        access_ce;
  logic        access_we;
  logic        access_table;
  logic        mbist_start_last;
  logic        pin_request;
  logic        pin_request_next;
  logic        pin_taken;
  logic        command_bist_next;
  logic        bist_start_next;
  logic        seq_halted;
  logic        bist_busy;
  logic        load_allowed;
  logic        bist_allowed;
  logic        is_ctrl;
  logic        is_load;
  logic        control_bist;
  logic        control_start;
  logic        control_refused;
  logic [31:0] register_value;
  logic [31:0] memory_word;

  assign is_ctrl = cmd_address == ADDR_CTRL;
  assign is_load = cmd_address == ADDR_PROG_DATA || cmd_address == ADDR_TABLE_DATA;

  // bist_start counts as busy so that a second start cannot slip in before bist_active rises
  assign bist_busy    = bist_active || bist_start;

  // the sequencer leaves its halt one edge after seq_start, so an issued start counts as running
  assign seq_halted   = seq_idle && !seq_start;
  assign load_allowed = seq_halted && !bist_busy;
  assign bist_allowed = seq_halted && stream_idle && !bist_busy;

  assign control_bist    = cmd_write_data[CTRL_BIST] && bist_allowed;
  assign control_start   = cmd_write_data[CTRL_START] && !seq_running && !bist_busy && !control_bist;
  assign control_refused = (cmd_write_data[CTRL_BIST] && !control_bist) || (cmd_write_data[CTRL_START] && !control_start);

  // pin start on a rising edge, taken between commands
  always_ff @(posedge clk) begin
    mbist_start_last <= mbist_start;
  end

  assign pin_taken        = state == IDLE && !cmd_valid && pin_request;
  assign pin_request_next = (mbist_start && !mbist_start_last) || (pin_request && !pin_taken);

  always_ff @(posedge clk) begin
    if (rst)
      pin_request <= 1'b0;
    else
      pin_request <= pin_request_next;
  end

  // hold the stream input closed from a request until BIST runs or the start is
  // refused, so that the decision sees every beat the port has taken
  assign command_bist_next = state == IDLE && cmd_valid && is_ctrl && cmd_write_data[CTRL_BIST];
  assign bist_start_next   = (pin_taken && bist_allowed) || (state == CONTROL && control_bist);

  always_ff @(posedge clk) begin
    if (rst)
      bist_pending <= 1'b0;
    else
      bist_pending <= pin_request_next || command_bist_next || bist_start_next;
  end

  // readable core registers
  always_comb begin
    case (cmd_address)
      ADDR_STATUS:    register_value = {6'd0, seq_err_pc, 3'd0, block_open, overflow, bist_fail, bist_done, bist_active,
                                        seq_err_code, 2'd0, seq_idle, seq_running};
      ADDR_CYCLES:    register_value = {16'd0, cycles};
      ADDR_ACC_RE_LO: register_value = acc_re[31:0];
      ADDR_ACC_RE_HI: register_value = {24'd0, acc_re[39:32]};
      ADDR_ACC_IM_LO: register_value = acc_im[31:0];
      ADDR_ACC_IM_HI: register_value = {24'd0, acc_im[39:32]};
      ADDR_ACC_INDEX: register_value = {20'd0, acc_index};
      ADDR_FILL_LEN:  register_value = {22'd0, fill_len};
      ADDR_BIST_FAIL: register_value = {14'd0, bist_fail_map};
      default:        register_value = 32'd0;
    endcase
  end

  assign memory_word = access_table ? tb_rdata[32*cmd_word +: 32] : pm_rdata[32*cmd_word[1:0] +: 32];

  // command execution
  // the answer registers are left out of the reset, because the ring may still
  // take them while the acknowledge of a command crosses as a reset begins
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      step             <= '0;
      cmd_done         <= 1'b0;
      seq_start        <= 1'b0;
      seq_halt         <= 1'b0;
      seq_err_clear    <= 1'b0;
      seq_err_set      <= 1'b0;
      seq_err_set_code <= ERR_NONE;
      overflow_clear   <= 1'b0;
      bist_start       <= 1'b0;
      access_en        <= 1'b0;
      access_ce        <= 1'b0;
      access_we        <= 1'b0;
      access_table     <= 1'b0;
    end else begin
      cmd_done       <= 1'b0;
      seq_start      <= 1'b0;
      seq_halt       <= 1'b0;
      seq_err_clear  <= 1'b0;
      seq_err_set    <= 1'b0;
      overflow_clear <= 1'b0;
      bist_start     <= 1'b0;
      case (state)
        IDLE:
          if (cmd_valid && is_ctrl) begin
            seq_err_clear  <= cmd_write_data[CTRL_CLEAR];
            overflow_clear <= cmd_write_data[CTRL_CLEAR];
            seq_halt       <= cmd_write_data[CTRL_HALT];
            state          <= CONTROL;
          end else if (cmd_valid && is_load && load_allowed) begin
            access_en    <= 1'b1;
            access_table <= cmd_address == ADDR_TABLE_DATA;
            step         <= '0;
            state        <= ACCESS;
          end else if (cmd_valid && is_load) begin
            seq_err_set      <= 1'b1;
            seq_err_set_code <= ERR_LOAD;
            cmd_status       <= STATUS_REFUSED;
            cmd_read_data    <= '0;
            cmd_done         <= 1'b1;
          end else if (cmd_valid) begin
            cmd_status    <= STATUS_DONE;
            cmd_read_data <= register_value;
            cmd_done      <= 1'b1;
          end else if (pin_taken && bist_allowed) begin
            bist_start <= 1'b1;
          end else if (pin_taken) begin
            seq_err_set      <= 1'b1;
            seq_err_set_code <= ERR_BIST;
          end
        // clear and halt went out a cycle earlier, so they never meet a start or an error
        CONTROL: begin
          bist_start       <= control_bist;
          seq_start        <= control_start;
          seq_err_set      <= cmd_write_data[CTRL_BIST] && !control_bist;
          seq_err_set_code <= ERR_BIST;
          cmd_status       <= control_refused ? STATUS_REFUSED : STATUS_DONE;
          cmd_done         <= 1'b1;
          state            <= IDLE;
        end
        // read data is taken two cycles after the macro's edge, which leaves room
        // for a register in the sequencer's pin multiplexer
        ACCESS: begin
          step <= step + 2'd1;
          case (step)
            2'd0: begin
              access_ce <= 1'b1;
              access_we <= cmd_write;
            end
            2'd1: begin
              access_ce <= 1'b0;
              access_we <= 1'b0;
            end
            2'd3: begin
              access_en     <= 1'b0;
              cmd_status    <= STATUS_DONE;
              cmd_read_data <= memory_word;
              cmd_done      <= 1'b1;
              state         <= IDLE;
            end
            default: ;
          endcase
        end
        default: ;
      endcase
    end
  end

  assign program_en = access_en && !access_table;
  assign program_ce = access_ce && !access_table;
  assign program_we = access_we && !access_table;
  assign table_en   = access_en && access_table;
  assign table_ce   = access_ce && access_table;
  assign table_we   = access_we && access_table;

endmodule
