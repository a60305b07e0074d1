module vpu_ring_node (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        core_down,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [31:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [31:0] ring_out_data,
  input  logic        ring_out_ready,
  output logic        reg_write,
  output logic [4:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic [7:0]  program_row,
  input  logic [1:0]  program_word,
  input  logic [7:0]  table_row,
  input  logic [2:0]  table_word,
  output logic        advance_program,
  output logic        advance_table,
  output logic        cmd_request,
  output logic [4:0]  cmd_address,
  output logic        cmd_write,
  output logic [31:0] cmd_write_data,
  output logic        cmd_table,
  output logic [7:0]  cmd_row,
  output logic [2:0]  cmd_word,
  input  logic        cmd_acked,
  input  logic [1:0]  cmd_status,
  input  logic [31:0] cmd_read_data
);

  localparam logic [4:0] ADDR_ID         = 5'h00;
  localparam logic [4:0] ADDR_CTRL       = 5'h01;
  localparam logic [4:0] ADDR_STATUS     = 5'h02;
  localparam logic [4:0] ADDR_START_PC   = 5'h03;
  localparam logic [4:0] ADDR_PROG_ADDR  = 5'h04;
  localparam logic [4:0] ADDR_PROG_DATA  = 5'h05;
  localparam logic [4:0] ADDR_TABLE_ADDR = 5'h06;
  localparam logic [4:0] ADDR_TABLE_DATA = 5'h07;
  localparam logic [4:0] ADDR_SCRATCH    = 5'h08;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_RESET   = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd3;

  typedef enum logic [2:0] {
    HEAD,
    FORWARD,
    DATA,
    ISSUE,
    WAIT,
    RESULT,
    ANSWER_HEAD,
    ANSWER_DATA
  } node_state_t;

  node_state_t state;
  node_state_t state_next;

  logic        accept;
  logic [7:0]  hop;
  logic        serve;
  logic [20:0] header;
  logic [31:0] data;
  logic [1:0]  status;

  logic        push;
  logic        push_sof;
  logic [31:0] push_data;
  logic        pop;
  logic        buffer_ready;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_sof;
  logic [31:0] skid_data;

  logic [4:0]  address;
  logic        is_write;
  logic        in_range;
  logic        last_program_word;
  logic        last_table_word;
  logic        local_read;
  logic        local_write;
  logic        core_read;
  logic        core_write;
  logic        kind_local;
  logic        kind_core;
  logic        data_accept;
  logic        taking_beats;

  logic        ready_register;
  logic        valid_register;

  assign accept       = ring_in_valid && ring_in_ready;

  // ready falls at the first reset edge, because the node is cleared there
  assign ring_in_ready = ready_register && !rst;
  assign hop          = ring_in_data[31:24];
  assign serve        = ring_in_sof && hop == 8'd1;
  assign pop          = ring_out_valid && ring_out_ready;

  // valid closes at the first reset edge too, a cycle ahead of the register that the reset clears
  assign ring_out_valid = valid_register && !rst;
  assign buffer_ready = !skid_valid;
  assign data_accept  = state == DATA && accept;

  // decode of the served header
  assign address           = header[4:0];
  assign is_write          = header[20];
  assign in_range          = header[15:5] == 11'd0;
  assign last_program_word = program_word == 2'd3;
  assign last_table_word   = table_word == 3'd7;

  always_comb begin
    local_read  = 1'b0;
    local_write = 1'b0;
    core_read   = 1'b0;
    core_write  = 1'b0;
    case (address)
      ADDR_ID:
        local_read = 1'b1;
      // CTRL is written in the core and reads as zero here
      ADDR_CTRL: begin
        local_read = 1'b1;
        core_write = 1'b1;
      end
      ADDR_STATUS:
        core_read = 1'b1;
      ADDR_START_PC, ADDR_PROG_ADDR, ADDR_TABLE_ADDR, ADDR_SCRATCH: begin
        local_read  = 1'b1;
        local_write = 1'b1;
      end
      ADDR_PROG_DATA: begin
        core_read   = 1'b1;
        local_write = !last_program_word;
        core_write  = last_program_word;
      end
      ADDR_TABLE_DATA: begin
        core_read   = 1'b1;
        local_write = !last_table_word;
        core_write  = last_table_word;
      end
      default:
        core_read = address[4:3] == 2'b10;
    endcase
  end

  assign kind_local = in_range && (is_write ? local_write : local_read);
  assign kind_core  = in_range && (is_write ? core_write : core_read);

  // ring-domain registers, including the staging of a row's last word
  assign reg_address    = address;
  assign reg_write_data = ring_in_data;
  assign reg_write      = data_accept && is_write && (kind_local || (kind_core && address != ADDR_CTRL));

  assign advance_program = state == RESULT && status == STATUS_DONE && address == ADDR_PROG_DATA;
  assign advance_table   = state == RESULT && status == STATUS_DONE && address == ADDR_TABLE_DATA;

  // next state
  always_comb begin
    state_next = state;
    case (state)
      HEAD:
        if (accept && serve)
          state_next = DATA;
        else if (accept && ring_in_sof)
          state_next = FORWARD;
      FORWARD:
        if (accept)
          state_next = HEAD;
      DATA:
        if (accept && kind_core && !core_down)
          state_next = ISSUE;
        else if (accept)
          state_next = ANSWER_HEAD;
      ISSUE:
        if (core_down)
          state_next = ANSWER_HEAD;
        else if (!cmd_acked)
          state_next = WAIT;
      WAIT:
        if (core_down)
          state_next = ANSWER_HEAD;
        else if (cmd_acked)
          state_next = RESULT;
      RESULT:
        state_next = ANSWER_HEAD;
      ANSWER_HEAD:
        if (buffer_ready)
          state_next = ANSWER_DATA;
      ANSWER_DATA:
        if (buffer_ready)
          state_next = HEAD;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (rst)
      state <= HEAD;
    else
      state <= state_next;
  end

  // served frame: the write bit, the reserved bits and the address
  always_ff @(posedge ring_clk) begin
    if (state == HEAD && accept && serve)
      header <= {ring_in_data[23], ring_in_data[19:0]};
  end

  // a read answers with the value, or with zero when it is not done, and a command
  // holds status 1 until the core answers
  always_ff @(posedge ring_clk) begin
    case (state)
      DATA:
        if (accept) begin
          if (is_write)
            data <= ring_in_data;
          else if (kind_local)
            data <= reg_read_data;
          else
            data <= 32'd0;
          status <= kind_local ? STATUS_DONE : kind_core ? STATUS_RESET : STATUS_UNKNOWN;
        end
      WAIT:
        if (!core_down && cmd_acked) begin
          if (!is_write)
            data <= cmd_read_data;
          status <= cmd_status;
        end
      default: ;
    endcase
  end

  // command to the core, held until answered
  always_ff @(posedge ring_clk) begin
    if (rst)
      cmd_request <= 1'b0;
    else if (state == ISSUE && !core_down && !cmd_acked)
      cmd_request <= 1'b1;
    else if (state == WAIT && (core_down || cmd_acked))
      cmd_request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (data_accept && kind_core) begin
      cmd_table <= address == ADDR_TABLE_DATA;
      cmd_row   <= address == ADDR_TABLE_DATA ? table_row : program_row;
      cmd_word  <= address == ADDR_TABLE_DATA ? table_word : {1'b0, program_word};
    end
  end

  assign cmd_address    = address;
  assign cmd_write      = is_write;
  assign cmd_write_data = data;

  // two-beat output buffer
  always_comb begin
    push      = 1'b0;
    push_sof  = ring_in_sof;
    push_data = ring_in_data;
    case (state)
      HEAD: begin
        push = accept && !serve;
        if (ring_in_sof && hop != 8'd0)
          push_data[31:24] = hop - 8'd1;
      end
      FORWARD:
        push = accept;
      ANSWER_HEAD: begin
        push      = buffer_ready;
        push_sof  = 1'b1;
        push_data = {8'd0, header[20], 1'b0, status, header[19:0]};
      end
      ANSWER_DATA: begin
        push      = buffer_ready;
        push_sof  = 1'b0;
        push_data = data;
      end
      default: ;
    endcase
  end

  assign skid_valid_next = skid_valid ? !pop : push && valid_register && !pop;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      valid_register <= 1'b0;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= 32'd0;
    end else if (pop && skid_valid) begin
      ring_out_sof  <= skid_sof;
      ring_out_data <= skid_data;
    end else if (push && (pop || !valid_register)) begin
      valid_register <= 1'b1;
      ring_out_sof   <= push_sof;
      ring_out_data  <= push_data;
    end else if (pop) begin
      valid_register <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  always_ff @(posedge ring_clk) begin
    if (push && valid_register && !pop) begin
      skid_sof  <= push_sof;
      skid_data <= push_data;
    end
  end

  // ready is registered from the next state, decoded here from the present one, since
  // state_next read outside the state register makes synthesis keep a second copy of it
  assign taking_beats = state == HEAD || state == FORWARD || (state == DATA && !accept) ||
                        (state == ANSWER_DATA && buffer_ready);

  always_ff @(posedge ring_clk) begin
    if (rst)
      ready_register <= 1'b0;
    else
      ready_register <= taking_beats && !skid_valid_next;
  end

endmodule
