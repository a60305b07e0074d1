module stream_tb;

  localparam real PERIOD = 0.909;

  logic         clk = 1'b0;
  logic         core_rst;
  logic         both_rst;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [3:0]   strm_en;
  logic [3:0]   strm_we;
  logic [7:0]   strm_sel;
  logic [31:0]  strm_addr;
  logic [255:0] strm_wdata;
  logic [255:0] strm_rdata;
  logic [1:0]   stream_set;
  logic         rot_fire;
  logic [9:0]   rot_drain_beats;
  logic         rot_flush;
  logic         fill_done;
  logic         fill_started;
  logic         drain_done;
  logic         bist_active;
  logic         bist_pending;
  logic         stream_idle;
  logic         overflow;
  logic         overflow_clear;
  logic         block_open;
  logic [9:0]   fill_len;

  always #(PERIOD / 2) clk = !clk;

  vpu_stream dut (
    .clk            (clk),
    .core_rst       (core_rst),
    .both_rst       (both_rst),
    .scan_en        (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .strm_en        (strm_en),
    .strm_we        (strm_we),
    .strm_sel       (strm_sel),
    .strm_addr      (strm_addr),
    .strm_wdata     (strm_wdata),
    .strm_rdata     (strm_rdata),
    .stream_set     (stream_set),
    .rot_fire       (rot_fire),
    .rot_drain_beats(rot_drain_beats),
    .rot_flush      (rot_flush),
    .fill_done      (fill_done),
    .fill_started   (fill_started),
    .drain_done     (drain_done),
    .bist_active    (bist_active),
    .bist_pending   (bist_pending),
    .stream_idle    (stream_idle),
    .overflow       (overflow),
    .overflow_clear (overflow_clear),
    .block_open     (block_open),
    .fill_len       (fill_len)
  );

  // test selection
  string test_name;
  int    seed;
  int    errors;
  int    valid_percent;
  int    ready_percent;
  bit    rotate_sets;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20)
      $fatal(1, "BENCH FAIL: too many errors");
  endtask

  // slice bank model: input register (edge 1), SRAM (edge 2), output register (edge 3)
  logic [63:0]  bank [4][4][256];
  logic [3:0]   stage_en;
  logic [3:0]   stage_we;
  logic [1:0]   stage_sel [4];
  logic [7:0]   stage_addr [4];
  logic [63:0]  stage_wdata [4];
  logic [63:0]  sram_out [4];

  // fill-behind-drain monitor, kept two cycles behind the rotation like the accesses
  bit           drained [512];
  int           monitor_length;
  int           monitor_set;
  logic [1:0]   set_delay [2];
  logic [2:0]   rot_delay;
  int           length_delay [2];

  bit armed;

  always @(posedge clk) begin
    armed <= armed || core_rst;
    for (int s = 0; s < 4; s++) begin
      if (stage_en[s] && armed) begin
        int beat;
        beat = 2 * stage_addr[s] + s / 2;
        if (stage_sel[s] != set_delay[1])
          fail($sformatf("slice %0d accessed set %0d, stream set %0d", s, stage_sel[s], set_delay[1]));
        if (stage_we[s]) begin
          if (stage_sel[s] == 2'(monitor_set) && beat < monitor_length && !drained[beat])
            fail($sformatf("fill wrote beat %0d before the drain read it", beat));
          bank[s][stage_sel[s]][stage_addr[s]] <= stage_wdata[s];
        end else begin
          if (stage_sel[s] == 2'(monitor_set))
            drained[beat] = 1'b1;
        end
        sram_out[s] <= bank[s][stage_sel[s]][stage_addr[s]];
      end
      strm_rdata[64*s +: 64] <= sram_out[s];
    end
    if (core_rst) begin
      stage_en <= '0;
    end else begin
      stage_en <= strm_en;
    end
    stage_we <= strm_we;
    for (int s = 0; s < 4; s++) begin
      stage_sel[s]   <= strm_sel[2*s +: 2];
      stage_addr[s]  <= strm_addr[8*s +: 8];
      stage_wdata[s] <= strm_wdata[64*s +: 64];
    end
    set_delay[0]    <= stream_set;
    set_delay[1]    <= set_delay[0];
    rot_delay       <= {rot_delay[1:0], rot_fire && !core_rst};
    length_delay[0] <= rot_drain_beats > 512 ? 512 : int'(rot_drain_beats);
    length_delay[1] <= length_delay[0];
    if (rot_delay[1]) begin
      monitor_set    = int'(set_delay[1]);
      monitor_length = length_delay[1];
      for (int b = 0; b < 512; b++)
        drained[b] = 1'b0;
    end
    if (core_rst)
      monitor_length = 0;
  end

  // reference model
  logic [127:0] shadow [4][512];
  bit           known [4][512];
  logic [1:0]   map [3];
  logic [1:0]   model_set;
  int           model_count;
  bit           model_complete;
  int           tail_count;
  bit           model_dropping;
  bit           model_discard;
  bit           model_open;
  bit           model_overflow;
  int           drop_followers;
  logic [128:0] expected [$];
  logic [127:0] fill_beats [$];
  logic [128:0] next_beats [$];
  int           checked_beats;
  int           flushes;
  int           flush_races;
  int           carried_beats;
  int           expected_fill_len;
  bit           check_fill_len;

  // a complete fill reaches the set it was written in; a flush rotation keeps
  // the current fill, so beats that came before it go to the new set
  task automatic model_rotate(input int length, input bit flush, input int result_set);
    logic [1:0] old_stream;
    logic [1:0] old_first;
    int         limited;
    limited = length > 512 ? 512 : length;
    if (model_complete && !flush) begin
      foreach (fill_beats[b]) begin
        shadow[model_set][b] = fill_beats[b];
        known[model_set][b]  = 1'b1;
      end
    end
    if (rotate_sets) begin
      old_stream = model_set;
      old_first  = map[0];
      model_set  = map[result_set];
      map[0]     = old_stream;
      if (result_set != 0)
        map[result_set] = old_first;
    end
    for (int b = 0; b < limited; b++) begin
      if (!known[model_set][b])
        fail($sformatf("drain of set %0d reads beat %0d of unknown content", model_set, b));
      expected.push_back({b == limited - 1, shadow[model_set][b]});
    end
    expected_fill_len = flush ? 0 : model_count;
    check_fill_len    = 1'b1;
    if (model_complete && !flush) begin
      fill_beats.delete();
      model_count    = 0;
      model_complete = 1'b0;
      carried_beats += next_beats.size();

      // beats taken past the complete fill start the next one
      while (next_beats.size() > 0 && !model_complete) begin
        logic [128:0] beat;
        beat = next_beats.pop_front();
        fill_beats.push_back(beat[127:0]);
        model_count++;
        model_complete = beat[128];
      end
    end
  endtask

  // beats are attributed in port order: to the current fill until it is
  // complete, then to the fills after it
  task automatic model_accept(input logic [127:0] data, input bit last);
    bit ends;
    if (model_overflow)
      drop_followers++;
    if (model_discard) begin
      if (last)
        model_discard = 1'b0;
    end else if (model_dropping) begin
      if (!model_overflow)
        drop_followers = 0;
      model_overflow = 1'b1;
      if (last)
        model_dropping = 1'b0;
    end else begin
      tail_count++;
      ends = last || tail_count == 512;
      if (model_complete) begin
        next_beats.push_back({ends, data});
        if (next_beats.size() > 2)
          fail($sformatf("%0d beats taken past a complete fill", next_beats.size()));
      end else begin
        fill_beats.push_back(data);
        model_count++;
        model_complete = ends;
      end
      if (ends)
        tail_count = 0;
      if (ends && !last)
        model_dropping = 1'b1;
    end
    model_open = !last;
  endtask

  task automatic model_reset(input bit both);
    for (int b = 0; b < model_count; b++)
      known[model_set][b] = 1'b0;
    fill_beats.delete();
    next_beats.delete();
    model_discard  = both ? 1'b0 : model_open;
    model_open     = both ? 1'b0 : model_open;
    model_count    = 0;
    model_complete = 1'b0;
    tail_count     = 0;
    model_dropping = 1'b0;
    model_overflow = 1'b0;
    model_set      = 2'd3;
    map[0]         = 2'd0;
    map[1]         = 2'd1;
    map[2]         = 2'd2;
    expected.delete();
  endtask

  // sampled at each edge before the design's registers move
  logic [127:0] held_data;
  logic         held_last;
  bit           held_valid;

  always @(posedge clk) begin
    if (core_rst) begin
      model_reset(both_rst);
      held_valid <= 1'b0;
      stream_set <= 2'd3;
    end else begin
      if (block_open !== model_open)
        fail($sformatf("block_open %b, model %b", block_open, model_open));

      // a dropped beat may still wait in the skid buffer, but not once two
      // later beats have been taken
      if (overflow === 1'b1 && !model_overflow)
        fail("overflow 1 without a dropped beat");
      if (overflow !== 1'b1 && model_overflow && drop_followers >= 2)
        fail($sformatf("overflow %b, %0d beats taken after the first dropped beat", overflow, drop_followers));

      if (fill_started !== (model_count != 0))
        fail($sformatf("fill_started %b, model count %0d", fill_started, model_count));
      if (fill_done && !model_complete)
        fail("fill_done without a complete block");
      if (check_fill_len) begin
        if (fill_len !== 10'(expected_fill_len))
          fail($sformatf("fill_len %0d, expected %0d", fill_len, expected_fill_len));
        check_fill_len = 1'b0;
      end
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
        fail("output beat changed while waiting for ready");
      if (bist_active && m_axis_tvalid)
        fail("m_axis_tvalid during BIST");
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data  <= m_axis_tdata;
      held_last  <= m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail("output beat with none expected");
        end else begin
          logic [128:0] beat;
          beat = expected.pop_front();
          if (m_axis_tdata !== beat[127:0] || m_axis_tlast !== beat[128])
            fail($sformatf("output beat %0d: %h last %b, expected %h last %b", checked_beats, m_axis_tdata, m_axis_tlast,
                           beat[127:0], beat[128]));
          checked_beats++;
        end
      end
      if (overflow_clear)
        model_overflow = 1'b0;
      if (rot_fire && rot_flush && (model_count != 0 || (s_axis_tvalid && s_axis_tready)))
        flush_races++;
      if (rot_fire && rot_flush)
        flushes++;
      if (rot_fire)
        model_rotate(int'(rot_drain_beats), rot_flush, 2);
      stream_set <= model_set;
      if (s_axis_tvalid && s_axis_tready)
        model_accept(s_axis_tdata, s_axis_tlast);
    end
  end

  // input driver
  int           block_lengths [$];
  int           block_number;
  int           beat_number;
  int           accepted_beats;

  // the source is not reset with the core, so a beat stays offered through a core reset
  bit taken;

  always @(posedge clk) begin
    taken = s_axis_tvalid && s_axis_tready && !core_rst;
  end

  int pause;
  int gap_percent;

  always @(negedge clk) begin
    if (s_axis_tvalid && !taken) begin
      // held until taken
    end else if (pause > 0) begin
      s_axis_tvalid <= 1'b0;
      pause--;
    end else if (block_lengths.size() > 0 && $urandom_range(99) < valid_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= {16'(block_number), 16'(beat_number), $urandom(), $urandom(), $urandom()};
      s_axis_tlast  <= beat_number == block_lengths[0] - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && !core_rst) begin
      accepted_beats++;
      if (s_axis_tlast) begin
        void'(block_lengths.pop_front());
        block_number++;
        beat_number = 0;
        if ($urandom_range(99) < gap_percent)
          pause = $urandom_range(400);
      end else begin
        beat_number++;
      end
    end
  end

  // sequencer model: rotate when the fill is complete and the drain is done, or
  // flush when no beat of the next block has been accepted. As in the sequencer,
  // rot_fire comes one cycle after the decision, so beats may still arrive between.
  bit       allow_flush;
  bit       rot_fire_next;
  int       rotations;
  bit       decided;
  bit       decided_flush;
  bit [9:0] decided_beats;

  always @(negedge clk) begin
    rot_fire        <= decided && !core_rst;
    rot_flush       <= decided_flush;
    rot_drain_beats <= decided_beats;
    decided         = 1'b0;
    decided_flush   = 1'b0;
    if (!core_rst && !rot_fire && !rot_fire_next && drain_done && !bist_active) begin
      if (fill_done) begin
        decided       = 1'b1;
        decided_beats = rotate_sets ? 10'($urandom_range(512)) : 10'(model_count);
        rotations++;
      end else if (allow_flush && !fill_started && $urandom_range(99) < 10) begin
        decided       = 1'b1;
        decided_flush = 1'b1;
        decided_beats = rotate_sets ? 10'($urandom_range(512)) : 10'($urandom_range(3));
        rotations++;
      end
    end
    rot_fire_next = decided;
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_for_outputs(input int limit);
    int waited;
    waited = 0;
    while ((block_lengths.size() > 0 || expected.size() > 0 || !fill_done || !drain_done) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // ports closed from the first reset cycle on, and in the first cycle after it
  task automatic reset_core(input int cycles, input bit both);
    @(negedge clk);
    core_rst = 1'b1;
    both_rst = both;
    repeat (cycles) begin
      @(negedge clk);
      if (s_axis_tready || m_axis_tvalid)
        fail("a port open during a core reset");
    end
    core_rst = 1'b0;
    both_rst = 1'b0;
    @(posedge clk);
    if (s_axis_tready || m_axis_tvalid)
      fail("a port open in the first cycle after a core reset");
  endtask

  // the sequencer model rotates after each complete fill, so the last block
  // leaves once every block is in and the port is open and empty again
  task automatic drain_last(input int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while (block_lengths.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    allow_flush = 1'b0;
    while (quiet < 20 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (!fill_done && !fill_started && drain_done && expected.size() == 0 && !m_axis_tvalid)
        quiet++;
      else
        quiet = 0;
    end
    if (waited >= limit)
      fail($sformatf("timed out waiting for the drain: fill_done %b drain_done %b tready %b tvalid %b blocks %0d",
                     fill_done, drain_done, s_axis_tready, m_axis_tvalid, block_lengths.size()));
  endtask

  // bank contents against the model
  task automatic check_banks();
    for (int set = 0; set < 4; set++) begin
      for (int b = 0; b < 512; b++) begin
        if (known[set][b]) begin
          logic [127:0] stored;
          stored = {bank[2 * (b % 2) + 1][set][b / 2], bank[2 * (b % 2)][set][b / 2]};
          if (stored !== shadow[set][b])
            fail($sformatf("set %0d beat %0d holds %h, expected %h", set, b, stored, shadow[set][b]));
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors          = 0;
    armed           = 1'b0;
    valid_percent   = 70;
    gap_percent     = 0;
    pause           = 0;
    ready_percent   = 70;
    rotate_sets     = 1'b0;
    allow_flush     = 1'b0;
    core_rst        = 1'b1;
    both_rst        = 1'b1;
    s_axis_tvalid   = 1'b0;
    s_axis_tdata    = '0;
    s_axis_tlast    = 1'b0;
    m_axis_tready   = 1'b0;
    rot_fire        = 1'b0;
    rot_fire_next   = 1'b0;
    decided         = 1'b0;
    decided_flush   = 1'b0;
    decided_beats   = '0;
    rot_flush       = 1'b0;
    rot_drain_beats = '0;
    bist_active     = 1'b0;
    bist_pending    = 1'b0;
    overflow_clear  = 1'b0;
    stream_set      = 2'd3;
    model_open      = 1'b0;
    monitor_set     = 3;
    monitor_length  = 0;
    // the banks are filled once the reset has stopped any access from the start state
    settle(4);
    for (int set = 0; set < 4; set++) begin
      for (int row = 0; row < 256; row++) begin
        for (int s = 0; s < 4; s++)
          bank[s][set][row] = {$urandom(), $urandom()};
      end
      for (int b = 0; b < 512; b++) begin
        shadow[set][b] = {bank[2 * (b % 2) + 1][set][b / 2], bank[2 * (b % 2)][set][b / 2]};
        known[set][b]  = 1'b1;
      end
    end
    @(negedge clk);
    core_rst = 1'b0;
    both_rst = 1'b0;

    case (test_name)
      "basic": begin
        block_lengths = '{300, 600, 1, 2, 512, 513, 17, 511, 300};
        drain_last(200000);
      end
      "rotate": begin
        rotate_sets = 1'b1;
        allow_flush = 1'b1;
        gap_percent = 60;
        for (int k = 0; k < 14; k++)
          block_lengths.push_back($urandom_range(1, 700));
        drain_last(400000);
      end
      "reset": begin
        // reset in mid-block: the rest of the block is dropped
        block_lengths = '{300, 600, 40};
        wait (accepted_beats >= 350);
        reset_core(5, 1'b0);
        if (!model_discard)
          fail("no discard after a reset in mid-block");
        drain_last(200000);
        if (block_open)
          fail("block open at the end");
        // reset between blocks: the next block is kept
        settle(20);
        reset_core(3, 1'b0);
        if (model_discard)
          fail("discard after a reset between blocks");
        block_lengths = '{100, 64};
        drain_last(200000);
        // both domains in reset clear the flag, so the rest of the block counts as a new one
        begin
          int start_count;
          start_count   = accepted_beats;
          block_lengths = '{200};
          wait (accepted_beats >= start_count + 50);
          reset_core(4, 1'b1);
          if (block_open || model_discard)
            fail("block flag kept through a reset of both domains");
          block_lengths.push_back(90);
          drain_last(200000);
        end
      end
      "bist": begin
        // a refused request closes the port for a few cycles in the middle of a block
        block_lengths = '{64};
        wait (accepted_beats >= 20);
        @(negedge clk);
        bist_pending = 1'b1;
        repeat (3) begin
          @(negedge clk);
          if (s_axis_tready)
            fail("s_axis_tready while a BIST request is pending");
        end
        bist_pending = 1'b0;
        drain_last(100000);

        // an accepted request: pending for a cycle, then BIST
        wait (stream_idle);
        @(negedge clk);
        bist_pending = 1'b1;
        block_lengths = '{50};
        @(negedge clk);
        if (s_axis_tready)
          fail("s_axis_tready while a BIST request is pending");
        bist_active  = 1'b1;
        bist_pending = 1'b0;
        @(negedge clk);
        repeat (200) begin
          if (s_axis_tready)
            fail("s_axis_tready during BIST");
          if (strm_en != 4'd0)
            fail("bank access during BIST");
          @(negedge clk);
        end
        bist_active = 1'b0;
        drain_last(100000);
      end
      "rate": begin
        valid_percent = 100;
        ready_percent = 100;
        block_lengths = '{512, 512, 512, 512};
        begin
          int start_beats;
          int start_outputs;
          wait (checked_beats >= 520);
          start_beats   = accepted_beats;
          start_outputs = checked_beats;
          repeat (400) @(posedge clk);
          $display("FIGURE stream_in_beats_per_100_cycles %0d", (accepted_beats - start_beats) / 4);
          $display("FIGURE stream_out_beats_per_100_cycles %0d", (checked_beats - start_outputs) / 4);
          if (accepted_beats - start_beats < 390 || checked_beats - start_outputs < 390)
            fail("both ports together run below one beat per cycle");
        end
        drain_last(100000);
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    settle(20);
    check_banks();
    if (expected.size() != 0)
      fail($sformatf("%0d expected beats never left", expected.size()));
    if (overflow !== model_overflow)
      fail($sformatf("overflow %b at the end, model %b", overflow, model_overflow));
    $display("%s: %0d beats accepted, %0d beats checked, %0d rotations, %0d flushes, %0d with a beat arriving", test_name,
             accepted_beats, checked_beats, rotations, flushes, flush_races);
    $display("%s: %0d beats taken past a complete fill", test_name, carried_beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
