module seq_tb;

  import vpu_pkg::*;

  logic         clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         seq_start = 1'b0;
  logic [9:0]   seq_start_pc = '0;
  logic         seq_halt = 1'b0;
  logic         seq_err_clear = 1'b0;
  logic         seq_err_set = 1'b0;
  logic [3:0]   seq_err_set_code = '0;
  logic         seq_running;
  logic         seq_idle;
  logic [3:0]   seq_err_code;
  logic [9:0]   seq_err_pc;
  logic [15:0]  cycles;
  logic         pm_ext_en = 1'b0;
  logic         pm_ext_ce = 1'b0;
  logic         pm_ext_we = 1'b0;
  logic [7:0]   pm_ext_addr = '0;
  logic [127:0] pm_ext_wdata = '0;
  logic [127:0] pm_rdata;
  logic         fill_done = 1'b0;
  logic         fill_started = 1'b0;
  logic         drain_done = 1'b1;
  logic [1:0]   stream_set;
  logic         rot_fire;
  logic [9:0]   rot_drain_beats;
  logic         rot_flush;
  logic [2:0]   agen_cfg_write;
  logic [1:0]   agen_cfg_field;
  logic [17:0]  agen_cfg_value;
  logic [2:0]   agen_start;
  logic [2:0]   agen_step;
  logic [2:0]   agen_issue;
  logic [1:0]   x_words_log2;
  logic [1:0]   y_words_log2;
  logic [1:0]   z_words_log2;
  logic         iss_valid;
  logic [3:0]   iss_op;
  logic [1:0]   iss_xtype;
  logic [1:0]   iss_ytype;
  logic [1:0]   iss_ztype;
  logic [3:0]   iss_pre_x;
  logic [3:0]   iss_pre_y;
  logic [4:0]   iss_shift_r;
  logic [4:0]   iss_shift_l;
  logic [8:0]   iss_group;
  logic [2:0]   iss_last_lane;
  logic [2:0]   iss_elem;
  logic         iss_first;
  logic         iss_last;
  logic         iss_zwrite;
  logic [1:0]   iss_xset;
  logic [1:0]   iss_yset;
  logic [1:0]   iss_zset;
  logic [15:0]  iss_stamp;
  logic         done_last;
  logic [15:0]  done_stamp;

  vpu_seq dut (.*);

  always #5 clk = ~clk;

  // stand-in for the trip: the last group's stamp reaches the bank write twelve edges after issue
  logic        delay_last [1:12];
  logic [15:0] delay_stamp [1:12];

  always_ff @(posedge clk) begin
    delay_last[1] <= iss_valid && iss_last;
    delay_stamp[1] <= iss_stamp;
    for (int n = 2; n <= 12; n++) begin
      delay_last[n] <= delay_last[n-1];
      delay_stamp[n] <= delay_stamp[n-1];
    end
  end

  assign done_last = delay_last[12];
  assign done_stamp = delay_stamp[12];

  // cycle count and issue log
  int cycle = 0;

  typedef struct {
    int          cycle;
    logic [3:0]  op;
    logic [8:0]  group;
    logic [2:0]  elem;
    logic [2:0]  last_lane;
    logic        first;
    logic        last;
    logic        zwrite;
    logic [1:0]  xset;
    logic [1:0]  yset;
    logic [1:0]  zset;
    logic [3:0]  pre_x;
    logic [3:0]  pre_y;
    logic [4:0]  shift_r;
    logic [4:0]  shift_l;
  } issue_t;

  issue_t issues [$];
  int rot_cycles [$];
  int starts = 0;
  int steps [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (iss_valid) begin
      issue_t entry;
      entry.cycle = cycle;
      entry.op = iss_op;
      entry.group = iss_group;
      entry.elem = iss_elem;
      entry.last_lane = iss_last_lane;
      entry.first = iss_first;
      entry.last = iss_last;
      entry.zwrite = iss_zwrite;
      entry.xset = iss_xset;
      entry.yset = iss_yset;
      entry.zset = iss_zset;
      entry.pre_x = iss_pre_x;
      entry.pre_y = iss_pre_y;
      entry.shift_r = iss_shift_r;
      entry.shift_l = iss_shift_l;
      issues.push_back(entry);
    end
    if (rot_fire)
      rot_cycles.push_back(cycle);
    if (agen_start[0])
      starts++;
    for (int g = 0; g < 3; g++)
      if (agen_step[g])
        steps[g]++;
  end

  // stream ports answer a rotation at the next edge, as vpu_stream does
  bit stream_follows = 1'b0;

  always @(posedge clk) begin
    if (stream_follows && rot_fire) begin
      drain_done <= rot_drain_beats == 10'd0;
      fill_done <= 1'b0;
      fill_started <= 1'b0;
    end
  end

  int errors = 0;
  int checks = 0;

  task automatic check(string name, longint got, longint want);
    checks++;
    if (got != want) begin
      errors++;
      $display("FAIL %s: got %0d want %0d", name, got, want);
    end
  endtask

  // instruction encoding
  function automatic logic [31:0] vop(int op, int xs, int ys, int zs, int xt, int yt, int zt, int pre_x = 0, int pre_y = 0);
    return {4'h8, 4'(op), 2'(xs), 2'(ys), 2'(zs), 2'(xt), 2'(yt), 2'(zt), 4'(pre_x), 4'(pre_y), 4'h0};
  endfunction

  function automatic logic [31:0] setl(int length, int r = 0, int l = 0);
    return {4'h3, 5'd0, 5'(l), 5'(r), 13'(length)};
  endfunction

  function automatic logic [31:0] agen(int generator, int field, int value);
    return {4'h2, 2'(generator), 2'(field), 6'd0, 18'(value)};
  endfunction

  function automatic logic [31:0] loop(int counter, int count);
    return {4'h4, 1'(counter), 15'd0, 12'(count)};
  endfunction

  function automatic logic [31:0] jump(int target);
    return {4'h5, 18'd0, 10'(target)};
  endfunction

  function automatic logic [31:0] djnz(int counter, int target);
    return {4'h6, 1'(counter), 17'd0, 10'(target)};
  endfunction

  function automatic logic [31:0] rot(int result, int flush, int beats);
    return {4'h7, 14'd0, 10'(beats), 1'b0, 1'(flush), 2'(result)};
  endfunction

  localparam logic [31:0] HALT = 32'h1000_0000;
  localparam logic [31:0] NOP = 32'h0000_0000;

  // program loading through the external pins
  task automatic load(logic [31:0] program_words [$]);
    logic [127:0] row;
    while (program_words.size() % 4 != 0)
      program_words.push_back(HALT);
    @(negedge clk);
    pm_ext_en = 1'b1;
    for (int r = 0; r < program_words.size() / 4; r++) begin
      row = {program_words[4*r+3], program_words[4*r+2], program_words[4*r+1], program_words[4*r]};
      pm_ext_ce = 1'b1;
      pm_ext_we = 1'b1;
      pm_ext_addr = 8'(r);
      pm_ext_wdata = row;
      @(negedge clk);
    end
    pm_ext_ce = 1'b0;
    pm_ext_we = 1'b0;
    pm_ext_en = 1'b0;
  endtask

  int start_cycle;

  task automatic start(int pc = 0);
    issues.delete();
    rot_cycles.delete();
    starts = 0;
    steps = '{0, 0, 0};
    @(negedge clk);
    seq_start = 1'b1;
    seq_start_pc = 10'(pc);
    start_cycle = cycle;
    @(negedge clk);
    seq_start = 1'b0;
  endtask

  task automatic wait_idle(int limit = 20000);
    int n;
    n = 0;
    while (!(seq_idle && !seq_running) && n < limit) begin
      @(negedge clk);
      n++;
    end
    if (n >= limit) begin
      errors++;
      $display("FAIL timeout waiting for idle");
    end
  endtask

  task automatic run(logic [31:0] program_words [$], int pc = 0);
    load(program_words);
    start(pc);
    wait_idle();
  endtask

  int first_cycle;
  int last_cycle;

  initial begin
    repeat (3) @(negedge clk);
    core_rst = 1'b0;
    @(negedge clk);
    check("idle after reset", seq_idle, 1);
    check("halted after reset", seq_running, 0);
    check("stream set after reset", stream_set, 3);

    // decode, pre-processing masks, groups and the two fetch cycles
    run('{setl(20, 3, 2), vop(OP_MUL, 0, 1, 2, TYPE_CINT8, TYPE_INT16, TYPE_INT8, 4'b1011, 4'b0101), HALT});
    check("mul issues", issues.size(), 3);
    if (issues.size() == 3) begin
      check("setl, then fetch and decode", issues[0].cycle - start_cycle, 1 + 3);
      for (int i = 0; i < 3; i++) begin
        check("group", issues[i].group, i);
        check("first", issues[i].first, i == 0);
        check("last", issues[i].last, i == 2);
        check("zwrite", issues[i].zwrite, 1);
        check("last lane", issues[i].last_lane, (i == 2) ? 3 : 7);
        check("pre x keeps rescale for cint8", issues[i].pre_x, 4'b1011);
        check("pre y drops rescale for int16", issues[i].pre_y, 4'b0100);
        check("shift r", issues[i].shift_r, 3);
        check("shift l", issues[i].shift_l, 2);
        check("x set", issues[i].xset, 0);
        check("y set", issues[i].yset, 1);
        check("z set", issues[i].zset, 2);
        check("consecutive", issues[i].cycle, issues[0].cycle + i);
      end
    end
    check("generator starts", starts, 1);
    check("x steps", steps[0], 2);
    check("z steps", steps[2], 2);

    // back-to-back instructions with no gap, then a reader of the written set waits for its writes
    run('{setl(16), vop(OP_ADD, 0, 1, 2, 0, 0, 0), vop(OP_COPY, 0, 1, 2, 0, 0, 0), vop(OP_COPY, 2, 0, 1, 0, 0, 0), HALT});
    check("chain issues", issues.size(), 6);
    if (issues.size() == 6) begin
      check("add then copy without a gap", issues[2].cycle, issues[1].cycle + 1);
      check("copy then copy without a gap", issues[3].cycle, issues[2].cycle + 1);
      check("reader of z waits for the count", issues[4].cycle, issues[3].cycle + 13);
    end

    // a read two instructions after a long write waits for the later writer
    run('{setl(64), vop(OP_MUL, 0, 1, 2, 3, 3, 3), setl(8), vop(OP_COPY, 0, 1, 2, 0, 0, 0), vop(OP_ADD, 2, 0, 1, 0, 0, 0), HALT});
    check("long write issues", issues.size(), 10);
    if (issues.size() == 10) begin
      check("copy after mul and setl", issues[8].cycle, issues[7].cycle + 2);
      check("add waits for the copy's writes", issues[9].cycle, issues[8].cycle + 13);
    end

    // lookup: one element a cycle, a z write per eight elements
    run('{setl(20), vop(OP_LOOKUP, 0, 1, 2, TYPE_INT16, 0, TYPE_CINT16), HALT});
    check("lookup issues", issues.size(), 20);
    if (issues.size() == 20) begin
      for (int i = 0; i < 20; i++) begin
        check("lookup element", issues[i].elem, i % 8);
        check("lookup group", issues[i].group, i / 8);
        check("lookup z write", issues[i].zwrite, (i % 8 == 7) || (i == 19));
      end
    end
    check("lookup x steps", steps[0], 2);
    check("lookup y steps", steps[1], 0);
    check("lookup z steps", steps[2], 2);

    // reductions write once, in the slot of the last group
    run('{setl(17), vop(OP_SUM, 0, 1, 2, TYPE_INT16, 0, TYPE_INT8), HALT});
    check("sum issues", issues.size(), 3);
    if (issues.size() == 3) begin
      check("sum writes only last", {issues[0].zwrite, issues[1].zwrite, issues[2].zwrite}, 3'b001);
      check("sum last lane", issues[2].last_lane, 0);
    end
    check("sum z steps", steps[2], 0);

    // cycles: 2,048 cint16 products, 512-element lookup, 4,096 int8 adds
    run('{setl(2048), vop(OP_MUL, 0, 1, 2, 3, 3, 3), HALT});
    check("cmul cycles", cycles, 268);
    run('{setl(512), vop(OP_LOOKUP, 0, 1, 2, 1, 0, 3), HALT});
    check("lookup cycles", cycles, 524);
    run('{setl(4096), vop(OP_ADD, 0, 1, 2, 0, 0, 0), HALT});
    check("add8 cycles", cycles, 524);
    run('{setl(4096), vop(OP_MAX, 0, 1, 2, 1, 0, 3), HALT});
    check("max cycles", cycles, 524);
    run('{setl(1), vop(OP_COPY, 0, 1, 2, 0, 0, 0), vop(OP_COPY, 0, 1, 2, 0, 0, 0), vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT});
    check("short instructions back to back", cycles, 13);

    // loops and jumps
    run('{loop(1, 2), loop(0, 3), vop(OP_COPY, 0, 1, 2, 0, 0, 0), djnz(0, 2), djnz(1, 1), HALT});
    check("nested loop issues", issues.size(), 6);
    run('{jump(3), vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT, vop(OP_ADD, 0, 1, 2, 0, 0, 0), HALT});
    check("jump skips", issues.size(), 1);
    if (issues.size() == 1)
      check("jump target executed", issues[0].op, OP_ADD);
    run('{NOP, jump(4), NOP, NOP, vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT});
    if (issues.size() == 1)
      check("jump costs two cycles", issues[0].cycle - start_cycle, 3 + 1 + 2);
    run('{HALT, vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT, vop(OP_ADD, 0, 1, 2, 0, 0, 0), HALT}, 3);
    check("start pc", issues.size(), 1);
    if (issues.size() == 1)
      check("start pc instruction", issues[0].op, OP_ADD);

    // errors halt with the code and the instruction's counter
    run('{NOP, 32'h9000_0000, vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT});
    check("unknown class code", seq_err_code, ERR_ILLEGAL);
    check("unknown class pc", seq_err_pc, 1);
    check("nothing issued after error", issues.size(), 0);
    run('{NOP, NOP, agen(3, 0, 0), HALT});
    check("generator 3", seq_err_code, ERR_ILLEGAL);
    check("generator 3 pc", seq_err_pc, 2);
    run('{rot(3, 0, 0), HALT});
    check("rot r 3", seq_err_code, ERR_ILLEGAL);
    run('{vop(9, 0, 1, 2, 0, 0, 0), HALT});
    check("unknown operation", seq_err_code, ERR_ILLEGAL);
    run('{vop(OP_COPY, 0, 1, 3, 0, 0, 0), HALT});
    check("logical set 3", seq_err_code, ERR_ILLEGAL);
    run('{vop(OP_COPY, 0, 0, 2, 0, 0, 0), HALT});
    check("set named twice", seq_err_code, ERR_SETS);
    run('{vop(OP_SQMAG, 1, 2, 1, 0, 0, 0), HALT});
    check("set named twice, no y read", seq_err_code, ERR_SETS);
    run('{setl(0), vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT});
    check("length 0", seq_err_code, ERR_LENGTH);
    check("length 0 pc", seq_err_pc, 1);
    run('{setl(4097), vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT});
    check("length 4097", seq_err_code, ERR_LENGTH);
    run('{setl(2049), vop(OP_COPY, 0, 1, 2, 3, 0, 0), HALT});
    check("x cint16 too long", seq_err_code, ERR_LENGTH);
    run('{setl(2049), vop(OP_ADD, 0, 1, 2, 0, 3, 0), HALT});
    check("y cint16 too long", seq_err_code, ERR_LENGTH);
    run('{setl(2049), vop(OP_COPY, 0, 1, 2, 0, 3, 0), HALT});
    check("y not read by copy", seq_err_code, ERR_NONE);
    run('{setl(2049), vop(OP_COPY, 0, 1, 2, 0, 0, 3), HALT});
    check("z cint16 too long", seq_err_code, ERR_LENGTH);
    run('{setl(4096), vop(OP_SUM, 0, 1, 2, 1, 0, 3), HALT});
    check("sum z not checked", seq_err_code, ERR_NONE);
    run('{setl(8, 0, 17), vop(OP_SHIFT, 0, 1, 2, 0, 0, 0), HALT});
    check("shift above 16", seq_err_code, ERR_SHIFT);
    run('{setl(8, 0, 17), vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT});
    check("left shift ignored by copy", seq_err_code, ERR_NONE);
    run('{setl(0, 0, 17), vop(9, 0, 0, 2, 0, 0, 0), HALT});
    check("illegal before sets before length", seq_err_code, ERR_ILLEGAL);
    run('{rot(1, 0, 513), HALT});
    check("drain above 512", seq_err_code, ERR_ILLEGAL);

    // start clears the error
    load('{vop(OP_COPY, 0, 1, 2, 0, 0, 0), HALT});
    start();
    @(negedge clk);
    check("start clears error", seq_err_code, ERR_NONE);
    wait_idle();

    // refused commands record without halting, the first error is kept, clear empties it
    load('{setl(4096), vop(OP_ADD, 0, 1, 2, 0, 0, 0), HALT});
    start();
    repeat (20) @(negedge clk);
    seq_err_set = 1'b1;
    seq_err_set_code = ERR_LOAD;
    @(negedge clk);
    seq_err_set_code = ERR_BIST;
    @(negedge clk);
    seq_err_set = 1'b0;
    check("refused command recorded", seq_err_code, ERR_LOAD);
    check("program keeps running", seq_running, 1);
    wait_idle();
    check("refused command kept", seq_err_code, ERR_LOAD);
    check("program completed", issues.size(), 512);
    @(negedge clk);
    seq_err_clear = 1'b1;
    @(negedge clk);
    seq_err_clear = 1'b0;
    check("clear", seq_err_code, ERR_NONE);

    // halt command at the next instruction boundary
    load('{setl(4096), vop(OP_ADD, 0, 1, 2, 0, 0, 0), vop(OP_ADD, 0, 1, 2, 0, 0, 0), HALT});
    start();
    repeat (100) @(negedge clk);
    seq_halt = 1'b1;
    @(negedge clk);
    seq_halt = 1'b0;
    check("running until the boundary", seq_running, 1);
    wait_idle();
    check("halt after the instruction's last group", issues.size(), 512);

    // rotation waits for the fill, then permutes the map
    fill_done = 1'b0;
    fill_started = 1'b1;
    drain_done = 1'b1;
    load('{rot(2, 0, 5), vop(OP_ADD, 0, 1, 2, 0, 0, 0), HALT});
    start();
    repeat (30) @(negedge clk);
    check("rotation waits for the fill", rot_cycles.size(), 0);
    fill_done = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check("rotation fired", rot_cycles.size(), 1);
    check("drain beats", rot_drain_beats, 5);
    check("not a flush", rot_flush, 0);
    check("stream set from logical 2", stream_set, 2);
    wait_idle();
    if (issues.size() == 1) begin
      check("x from the filled set", issues[0].xset, 3);
      check("y stays", issues[0].yset, 1);
      check("z takes old x", issues[0].zset, 0);
    end

    // rotation waits for writes to the moved sets, then the drain
    fill_done = 1'b1;
    drain_done = 1'b0;
    load('{setl(64), vop(OP_ADD, 0, 1, 2, 0, 0, 0), rot(2, 0, 7), HALT});
    start();
    repeat (60) @(negedge clk);
    check("rotation waits for the drain", rot_cycles.size(), 0);
    drain_done = 1'b1;
    wait_idle();
    check("rotation after drain", rot_cycles.size(), 1);
    load('{setl(64), vop(OP_ADD, 0, 1, 2, 0, 0, 0), rot(2, 0, 7), HALT});
    start();
    wait_idle();
    if ((issues.size() == 8) && (rot_cycles.size() == 1))
      check("rotation after the last write", rot_cycles[0], issues[7].cycle + 13);
    check("stream set after three rotations", stream_set, 3);

    // flush rotation: at once when no beat has arrived, else it waits for the fill
    fill_done = 1'b0;
    fill_started = 1'b0;
    load('{rot(0, 1, 9), HALT});
    start();
    repeat (8) @(negedge clk);
    check("flush fired", rot_cycles.size(), 1);
    check("flush reported", rot_flush, 1);
    check("r 0 swaps logical 0 and the stream set", stream_set, 0);
    wait_idle();
    fill_started = 1'b1;
    load('{rot(0, 1, 9), HALT});
    start();
    repeat (20) @(negedge clk);
    check("flush waits for a started fill", rot_cycles.size(), 0);
    fill_done = 1'b1;
    wait_idle();
    check("flush after fill", rot_cycles.size(), 1);
    check("flush with complete fill is a rotation", rot_flush, 0);

    // back-to-back rotations wait for the stream ports to answer the first
    fill_done = 1'b1;
    fill_started = 1'b1;
    drain_done = 1'b1;
    stream_follows = 1'b1;
    load('{rot(2, 0, 5), rot(2, 0, 5), HALT});
    start();
    repeat (20) @(negedge clk);
    check("second rotation waits", rot_cycles.size(), 1);
    drain_done = 1'b1;
    repeat (5) @(negedge clk);
    check("second rotation waits for the fill", rot_cycles.size(), 1);
    fill_done = 1'b1;
    wait_idle();
    check("second rotation after the stream answers", rot_cycles.size(), 2);
    stream_follows = 1'b0;

    // halt command while a rotation waits
    fill_done = 1'b0;
    load('{rot(2, 0, 1), HALT});
    start();
    repeat (20) @(negedge clk);
    seq_halt = 1'b1;
    @(negedge clk);
    seq_halt = 1'b0;
    wait_idle(50);
    check("halt while rotation waits", rot_cycles.size(), 0);

    $display("seq_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS seq_tb");
    else
      $display("FAIL seq_tb");
    $finish;
  end

endmodule
