module bank_tb;

  localparam logic [1:0] BANK = 2'd2;

  logic clk = 1'b0;
  logic x_en = 1'b0;
  logic [1:0] x_sel = '0;
  logic [7:0] x_addr = '0;
  logic y_en = 1'b0;
  logic [1:0] y_sel = '0;
  logic [7:0] y_addr = '0;
  logic z_en = 1'b0;
  logic [1:0] z_sel = '0;
  logic [7:0] z_addr = '0;
  logic [63:0] z_data = '0;
  logic strm_en = 1'b0;
  logic strm_we = 1'b0;
  logic [1:0] strm_sel = '0;
  logic [7:0] strm_addr = '0;
  logic [63:0] strm_wdata = '0;
  logic bist_busy = 1'b0;
  logic bist_ce = 1'b0;
  logic bist_we = 1'b0;
  logic [7:0] bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] rdata;

  vpu_bank #(
    .BANK(BANK)
  ) dut (
    .clk       (clk),
    .x_en      (x_en),
    .x_sel     (x_sel),
    .x_addr    (x_addr),
    .y_en      (y_en),
    .y_sel     (y_sel),
    .y_addr    (y_addr),
    .z_en      (z_en),
    .z_sel     (z_sel),
    .z_addr    (z_addr),
    .z_data    (z_data),
    .strm_en   (strm_en),
    .strm_we   (strm_we),
    .strm_sel  (strm_sel),
    .strm_addr (strm_addr),
    .strm_wdata(strm_wdata),
    .bist_busy (bist_busy),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .rdata     (rdata)
  );

  always #1 clk = ~clk;

  // shadow of the bank, and the word a read of the last edge must return
  logic [63:0] shadow [256];
  logic expect_valid = 1'b0;
  logic [63:0] expect_word;
  int reads = 0;
  int writes = 0;
  int errors = 0;
  int role_count [5];

  // the slice's rule: at most one role names this bank in a cycle
  always @(posedge clk) begin
    automatic int hits;
    hits = 0;
    hits += int'(x_en && x_sel == BANK);
    hits += int'(y_en && y_sel == BANK);
    hits += int'(z_en && z_sel == BANK);
    hits += int'(strm_en && strm_sel == BANK);
    assert (hits <= 1)
    else $error("%0d roles name bank %0d in one cycle", hits, BANK);
  end

  task automatic idle();
    x_en = 1'b0;
    y_en = 1'b0;
    z_en = 1'b0;
    strm_en = 1'b0;
    x_sel = 2'($urandom);
    y_sel = 2'($urandom);
    z_sel = 2'($urandom);
    strm_sel = 2'($urandom);
    x_addr = 8'($urandom);
    y_addr = 8'($urandom);
    z_addr = 8'($urandom);
    strm_addr = 8'($urandom);
    z_data = {$urandom, $urandom};
    strm_wdata = {$urandom, $urandom};
    strm_we = 1'($urandom);
    bist_ce = 1'($urandom);
    bist_we = 1'($urandom);
    bist_addr = 8'($urandom);
    bist_wdata = {$urandom, $urandom};
  endtask

  // requests of the other roles go to other banks
  task automatic others(int role);
    logic [1:0] other;
    other = BANK;
    while (other == BANK)
      other = 2'($urandom);
    if (role != 0 && $urandom_range(1, 0) == 1) begin
      x_en = 1'b1;
      x_sel = other;
    end
    if (role != 1 && $urandom_range(1, 0) == 1) begin
      y_en = 1'b1;
      y_sel = other ^ 2'd1;
      if (y_sel == BANK)
        y_sel = other;
    end
    if (role != 2 && $urandom_range(1, 0) == 1) begin
      z_en = 1'b1;
      z_sel = other;
    end
    if (role != 3 && role != 4 && $urandom_range(1, 0) == 1) begin
      strm_en = 1'b1;
      strm_sel = other;
    end
  endtask

  // one cycle: check the word of the last read, then drive a new request
  task automatic step(int role, logic busy, int address = -1);
    @(negedge clk);
    if (expect_valid) begin
      reads++;
      if (rdata !== expect_word) begin
        errors++;
        if (errors <= 10)
          $display("read returned %h, expected %h", rdata, expect_word);
      end
    end
    expect_valid = 1'b0;
    idle();
    bist_busy = busy;
    if (busy) begin
      // functional requests aim at this bank and must be ignored
      x_en = 1'($urandom);
      x_sel = BANK;
      z_en = !x_en;
      z_sel = BANK;
      bist_ce = 1'b1;
      if (bist_we) begin
        shadow[bist_addr] = bist_wdata;
        writes++;
      end else begin
        expect_valid = 1'b1;
        expect_word = shadow[bist_addr];
      end
      return;
    end
    others(role);
    if (address >= 0) begin
      x_addr = 8'(address);
      y_addr = 8'(address);
      z_addr = 8'(address);
      strm_addr = 8'(address);
    end
    if (role < 5)
      role_count[role]++;
    case (role)
      0: begin
        x_en = 1'b1;
        x_sel = BANK;
        expect_valid = 1'b1;
        expect_word = shadow[x_addr];
      end
      1: begin
        y_en = 1'b1;
        y_sel = BANK;
        expect_valid = 1'b1;
        expect_word = shadow[y_addr];
      end
      2: begin
        z_en = 1'b1;
        z_sel = BANK;
        shadow[z_addr] = z_data;
        writes++;
      end
      3: begin
        strm_en = 1'b1;
        strm_we = 1'b1;
        strm_sel = BANK;
        shadow[strm_addr] = strm_wdata;
        writes++;
      end
      4: begin
        strm_en = 1'b1;
        strm_we = 1'b0;
        strm_sel = BANK;
        expect_valid = 1'b1;
        expect_word = shadow[strm_addr];
      end
      default: begin
      end
    endcase
  endtask

  initial begin
    idle();

    // fill every word through the stream port, then through the z port
    for (int i = 0; i < 256; i++)
      step(3, 1'b0, i);
    for (int i = 0; i < 256; i++)
      step(0, 1'b0, i);
    for (int i = 0; i < 256; i++)
      step(2, 1'b0, i);
    for (int i = 0; i < 256; i++)
      step(1, 1'b0, i);

    // random roles, idle cycles and bist cycles
    for (int n = 0; n < 200000; n++)
      step($urandom_range(5, 0), $urandom_range(15, 0) == 0);

    @(negedge clk);
    $display("bank_tb: %0d reads checked, %0d writes, roles x %0d y %0d z %0d stream write %0d stream read %0d, %0d errors",
             reads, writes, role_count[0], role_count[1], role_count[2], role_count[3], role_count[4], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
