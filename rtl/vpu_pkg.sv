package vpu_pkg;

  // instruction classes
  localparam logic [3:0] CLASS_NOP  = 4'h0;
  localparam logic [3:0] CLASS_HALT = 4'h1;
  localparam logic [3:0] CLASS_AGEN = 4'h2;
  localparam logic [3:0] CLASS_SETL = 4'h3;
  localparam logic [3:0] CLASS_LOOP = 4'h4;
  localparam logic [3:0] CLASS_JUMP = 4'h5;
  localparam logic [3:0] CLASS_DJNZ = 4'h6;
  localparam logic [3:0] CLASS_ROT  = 4'h7;
  localparam logic [3:0] CLASS_VOP  = 4'h8;

  // vector operations
  localparam logic [3:0] OP_ADD    = 4'd0;
  localparam logic [3:0] OP_MUL    = 4'd1;
  localparam logic [3:0] OP_SQMAG  = 4'd2;
  localparam logic [3:0] OP_SQR    = 4'd3;
  localparam logic [3:0] OP_COPY   = 4'd4;
  localparam logic [3:0] OP_SHIFT  = 4'd5;
  localparam logic [3:0] OP_LOOKUP = 4'd6;
  localparam logic [3:0] OP_SUM    = 4'd7;
  localparam logic [3:0] OP_MAX    = 4'd8;

  // element types
  localparam logic [1:0] TYPE_INT8   = 2'd0;
  localparam logic [1:0] TYPE_INT16  = 2'd1;
  localparam logic [1:0] TYPE_CINT8  = 2'd2;
  localparam logic [1:0] TYPE_CINT16 = 2'd3;

  // pre-processing bits
  localparam int PRE_RESCALE = 0;
  localparam int PRE_ZERO    = 1;
  localparam int PRE_ABS     = 2;
  localparam int PRE_NEG     = 3;

  // error codes
  localparam logic [3:0] ERR_NONE   = 4'd0;
  localparam logic [3:0] ERR_ILLEGAL = 4'd1;
  localparam logic [3:0] ERR_SETS   = 4'd2;
  localparam logic [3:0] ERR_LENGTH = 4'd3;
  localparam logic [3:0] ERR_SHIFT  = 4'd4;
  localparam logic [3:0] ERR_BIST   = 4'd5;
  localparam logic [3:0] ERR_LOAD   = 4'd6;

  // operand trip: issue to bank write
  localparam int TRIP_CYCLES = 12;

endpackage
