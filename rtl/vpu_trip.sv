module vpu_trip
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,

  input  logic        iss_valid,
  input  logic [3:0]  iss_op,
  input  logic [1:0]  iss_xtype,
  input  logic [1:0]  iss_ytype,
  input  logic [1:0]  iss_ztype,
  input  logic [3:0]  iss_pre_x,
  input  logic [3:0]  iss_pre_y,
  input  logic [4:0]  iss_shift_r,
  input  logic [4:0]  iss_shift_l,
  input  logic [8:0]  iss_group,
  input  logic [2:0]  iss_last_lane,
  input  logic [2:0]  iss_elem,
  input  logic        iss_first,
  input  logic        iss_last,
  input  logic        iss_zwrite,
  input  logic [1:0]  iss_zset,
  input  logic [15:0] iss_stamp,
  input  logic [1:0]  x_offset,
  input  logic [1:0]  y_offset,
  input  logic [3:0]  x_slice_en,
  input  logic [3:0]  y_slice_en,
  input  logic [9:0]  z_addr,

  output logic        read_lookup,
  output logic [1:0]  read_xtype,
  output logic [1:0]  read_ytype,
  output logic [1:0]  read_x_offset,
  output logic [1:0]  read_y_offset,
  output logic [3:0]  read_x_en,
  output logic [3:0]  read_y_en,
  output logic [2:0]  read_elem,

  output logic [3:0]  ctl_op,
  output logic [3:0]  ctl_pre_x,
  output logic [3:0]  ctl_pre_y,
  output logic [4:0]  ctl_shift_r,
  output logic [4:0]  ctl_shift_l,
  output logic [1:0]  ctl_ztype,
  output logic [8:0]  ctl_group,
  output logic [7:0]  ctl_lane_valid,
  output logic        ctl_lookup,

  output logic        tree_load,
  output logic        tree_max,
  output logic        acc_load,
  output logic        acc_first,
  output logic [4:0]  lookup_shift_r,
  output logic        lookup_narrow,

  output logic        write_valid,
  output logic [3:0]  write_op,
  output logic [1:0]  write_ztype,
  output logic [4:0]  write_shift_r,
  output logic [2:0]  write_elem,
  output logic [2:0]  write_last_lane,
  output logic        write_zwrite,
  output logic [1:0]  write_zset,
  output logic [9:0]  write_zaddr,

  output logic        done_last,
  output logic [15:0] done_stamp
);

  typedef struct packed {
    logic [1:0] xtype;
    logic [1:0] ytype;
    logic [1:0] x_offset;
    logic [1:0] y_offset;
    logic [3:0] x_en;
    logic [3:0] y_en;
    logic [3:0] pre_x;
    logic [3:0] pre_y;
    logic [4:0] shift_l;
    logic [8:0] group;
  } front_t;

  typedef struct packed {
    logic [3:0]  op;
    logic [1:0]  ztype;
    logic [4:0]  shift_r;
    logic [2:0]  elem;
    logic [2:0]  last_lane;
    logic        first;
    logic        last;
    logic        zwrite;
    logic [1:0]  zset;
    logic [9:0]  zaddr;
    logic [15:0] stamp;
  } through_t;

  front_t   front_in;
  through_t through_in;
  front_t   front [1:3];
  through_t through [1:9];
  logic     valid [1:9];
  logic     tail_last [10:12];
  logic [15:0] tail_stamp [10:12];

  // edge 0 inputs
  assign front_in.xtype    = iss_xtype;
  assign front_in.ytype    = iss_ytype;
  assign front_in.x_offset = x_offset;
  assign front_in.y_offset = y_offset;
  assign front_in.x_en     = x_slice_en;
  assign front_in.y_en     = y_slice_en;
  assign front_in.pre_x    = iss_pre_x;
  assign front_in.pre_y    = iss_pre_y;
  assign front_in.shift_l  = iss_shift_l;
  assign front_in.group    = iss_group;

  assign through_in.op        = iss_op;
  assign through_in.ztype     = iss_ztype;
  assign through_in.shift_r   = iss_shift_r;
  assign through_in.elem      = iss_elem;
  assign through_in.last_lane = iss_last_lane;
  assign through_in.first     = iss_first;
  assign through_in.last      = iss_last;
  assign through_in.zwrite    = iss_zwrite;
  assign through_in.zset      = iss_zset;
  assign through_in.zaddr     = z_addr;
  assign through_in.stamp     = iss_stamp;

  // edges 1 to 9
  always_ff @(posedge clk) begin
    if (core_rst)
      valid[1] <= 1'b0;
    else
      valid[1] <= iss_valid;
  end

  always_ff @(posedge clk) begin
    through[1] <= through_in;
    front[1]   <= front_in;
  end

  for (genvar n = 2; n < 10; n++) begin : g_stage
    always_ff @(posedge clk) begin
      if (core_rst)
        valid[n] <= 1'b0;
      else
        valid[n] <= valid[n-1];
    end

    always_ff @(posedge clk)
      through[n] <= through[n-1];
  end

  for (genvar n = 2; n < 4; n++) begin : g_front
    always_ff @(posedge clk)
      front[n] <= front[n-1];
  end

  // stage taps
  front_t   front3;
  through_t through3;
  through_t through4;
  through_t through7;
  through_t through8;
  through_t through9;

  assign front3   = front[3];
  assign through3 = through[3];
  assign through4 = through[4];
  assign through7 = through[7];
  assign through8 = through[8];
  assign through9 = through[9];

  // edge 3: read crossbar controls
  logic lookup3;

  assign lookup3 = valid[3] && (through3.op == OP_LOOKUP);

  assign read_lookup   = lookup3;
  assign read_xtype    = front3.xtype;
  assign read_ytype    = front3.ytype;
  assign read_x_offset = front3.x_offset;
  assign read_y_offset = front3.y_offset;
  assign read_x_en     = front3.x_en;
  assign read_y_en     = front3.y_en;
  assign read_elem     = through3.elem;

  // edge 4: slice controls
  always_ff @(posedge clk) begin
    ctl_pre_x   <= front3.pre_x;
    ctl_pre_y   <= front3.pre_y;
    ctl_shift_l <= front3.shift_l;
    ctl_group   <= front3.group;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctl_lane_valid <= '0;
      ctl_lookup     <= 1'b0;
    end else begin
      ctl_lookup <= lookup3;
      for (int k = 0; k < 8; k++)
        ctl_lane_valid[k] <= valid[3] && !lookup3 && (3'(k) <= through3.last_lane);
    end
  end

  assign ctl_op      = through4.op;
  assign ctl_shift_r = through4.shift_r;
  assign ctl_ztype   = through4.ztype;

  // edges 7 and 8: reduction and lookup controls
  logic reduce7;
  logic reduce8;

  assign reduce7 = (through7.op == OP_SUM) || (through7.op == OP_MAX);
  assign reduce8 = (through8.op == OP_SUM) || (through8.op == OP_MAX);

  assign tree_load      = valid[7] && reduce7;
  assign tree_max       = through7.op == OP_MAX;
  assign acc_load       = valid[8] && reduce8;
  assign acc_first      = through8.first;
  assign lookup_shift_r = through7.shift_r;
  assign lookup_narrow  = (through8.ztype == TYPE_INT8) || (through8.ztype == TYPE_CINT8);

  // edge 9: write crossbar controls
  assign write_valid     = valid[9];
  assign write_op        = through9.op;
  assign write_ztype     = through9.ztype;
  assign write_shift_r   = through9.shift_r;
  assign write_elem      = through9.elem;
  assign write_last_lane = through9.last_lane;
  assign write_zwrite    = through9.zwrite;
  assign write_zset      = through9.zset;
  assign write_zaddr     = through9.zaddr;

  // edges 10 to 12: last group to its bank write
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tail_last[10] <= 1'b0;
      tail_last[11] <= 1'b0;
      tail_last[12] <= 1'b0;
    end else begin
      tail_last[10] <= valid[9] && through9.last;
      tail_last[11] <= tail_last[10];
      tail_last[12] <= tail_last[11];
    end
  end

  always_ff @(posedge clk) begin
    tail_stamp[10] <= through9.stamp;
    tail_stamp[11] <= tail_stamp[10];
    tail_stamp[12] <= tail_stamp[11];
  end

  assign done_last  = tail_last[12];
  assign done_stamp = tail_stamp[12];

endmodule
