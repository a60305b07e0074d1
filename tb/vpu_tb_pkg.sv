package vpu_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0001;
  localparam logic [15:0] REG_STATUS     = 16'h0002;
  localparam logic [15:0] REG_START_PC   = 16'h0003;
  localparam logic [15:0] REG_PROG_ADDR  = 16'h0004;
  localparam logic [15:0] REG_PROG_DATA  = 16'h0005;
  localparam logic [15:0] REG_TABLE_ADDR = 16'h0006;
  localparam logic [15:0] REG_TABLE_DATA = 16'h0007;
  localparam logic [15:0] REG_SCRATCH    = 16'h0008;
  localparam logic [15:0] REG_CYCLES     = 16'h0010;
  localparam logic [15:0] REG_ACC_RE_LO  = 16'h0011;
  localparam logic [15:0] REG_ACC_RE_HI  = 16'h0012;
  localparam logic [15:0] REG_ACC_IM_LO  = 16'h0013;
  localparam logic [15:0] REG_ACC_IM_HI  = 16'h0014;
  localparam logic [15:0] REG_ACC_INDEX  = 16'h0015;
  localparam logic [15:0] REG_FILL_LEN   = 16'h0016;
  localparam logic [15:0] REG_BIST_FAIL  = 16'h0017;

  localparam logic [31:0] ID_VALUE = 32'h5650_0001;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_HALT  = 32'h2;
  localparam logic [31:0] CTRL_BIST  = 32'h4;
  localparam logic [31:0] CTRL_CLEAR = 32'h8;

  localparam logic [31:0] STATUS_RUNNING    = 32'h0001;
  localparam logic [31:0] STATUS_HALTED     = 32'h0002;
  localparam logic [31:0] STATUS_ERROR      = 32'h00f0;
  localparam logic [31:0] STATUS_BIST_BUSY  = 32'h0100;
  localparam logic [31:0] STATUS_BIST_DONE  = 32'h0200;
  localparam logic [31:0] STATUS_BIST_FAIL  = 32'h0400;
  localparam logic [31:0] STATUS_OVERFLOW   = 32'h0800;
  localparam logic [31:0] STATUS_BLOCK_OPEN = 32'h1000;

  // status field of an answered frame
  localparam int ANSWER_DONE     = 0;
  localparam int ANSWER_IN_RESET = 1;
  localparam int ANSWER_REFUSED  = 2;
  localparam int ANSWER_UNKNOWN  = 3;
  localparam int ANSWER_ANY      = -1;

  typedef struct packed {
    logic [7:0]  hop;
    logic        write;
    logic [2:0]  status;
    logic [3:0]  reserved;
    logic [15:0] address;
  } header_t;

  // built once, not at every call: the bench calls these in hundreds of places
  function automatic string register_name(logic [15:0] address);
    /* verilator no_inline_task */
    case (address)
      REG_ID:         return "ID";
      REG_CTRL:       return "CTRL";
      REG_STATUS:     return "STATUS";
      REG_START_PC:   return "START_PC";
      REG_PROG_ADDR:  return "PROG_ADDR";
      REG_PROG_DATA:  return "PROG_DATA";
      REG_TABLE_ADDR: return "TABLE_ADDR";
      REG_TABLE_DATA: return "TABLE_DATA";
      REG_SCRATCH:    return "SCRATCH";
      REG_CYCLES:     return "CYCLES";
      REG_ACC_RE_LO:  return "ACC_RE_LO";
      REG_ACC_RE_HI:  return "ACC_RE_HI";
      REG_ACC_IM_LO:  return "ACC_IM_LO";
      REG_ACC_IM_HI:  return "ACC_IM_HI";
      REG_ACC_INDEX:  return "ACC_INDEX";
      REG_FILL_LEN:   return "FILL_LEN";
      REG_BIST_FAIL:  return "BIST_FAIL";
      default:        return $sformatf("address %h", address);
    endcase
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    /* verilator no_inline_task */
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // downscale with rounding half up, then saturation to a part of the given width
  function automatic logic [15:0] downscale(longint value, int unsigned right, int unsigned width);
    /* verilator no_inline_task */
    longint rounded;
    longint high;
    rounded = right == 0 ? value : (value + (longint'(1) <<< (right - 1))) >>> right;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (rounded > high)
      rounded = high;
    if (rounded < -high - 1)
      rounded = -high - 1;
    return 16'(rounded);
  endfunction

  // instruction words
  localparam int OP_COPY   = 4;
  localparam int OP_SHIFT  = 5;
  localparam int OP_LOOKUP = 6;
  localparam int INT8      = 0;
  localparam int INT16     = 1;
  localparam int CINT8     = 2;
  localparam int CINT16    = 3;

  localparam logic [31:0] HALT = 32'h1000_0000;

  function automatic logic [31:0] setl(int unsigned length, int unsigned right, int unsigned left);
    /* verilator no_inline_task */
    return 32'h3000_0000 | (left << 18) | (right << 13) | length;
  endfunction

  function automatic logic [31:0] rot(int unsigned result, bit flush, int unsigned beats);
    /* verilator no_inline_task */
    return 32'h7000_0000 | (beats << 4) | (32'(flush) << 2) | result;
  endfunction

  function automatic logic [31:0] vop(int unsigned op, int unsigned x, int unsigned y, int unsigned z,
                                      int unsigned x_type, int unsigned y_type, int unsigned z_type);
    /* verilator no_inline_task */
    return 32'h8000_0000 | (op << 24) | (x << 22) | (y << 20) | (z << 18)
           | (x_type << 16) | (y_type << 14) | (z_type << 12);
  endfunction

  function automatic logic [31:0] jump(int unsigned target);
    /* verilator no_inline_task */
    return 32'h5000_0000 | target;
  endfunction

  function automatic logic [31:0] loop(int unsigned counter, int unsigned count);
    /* verilator no_inline_task */
    return 32'h4000_0000 | (counter << 27) | count;
  endfunction

  function automatic logic [31:0] djnz(int unsigned counter, int unsigned target);
    /* verilator no_inline_task */
    return 32'h6000_0000 | (counter << 27) | target;
  endfunction

endpackage
