module vpu_bist_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         slice_bist_start,
  input  logic [3:0]   slice_bist_done,
  input  logic [15:0]  slice_bist_fail,
  output logic         bist_active,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [17:0]  fail_map,
  output logic         program_ce,
  output logic         program_we,
  output logic [7:0]   program_addr,
  output logic [127:0] program_wdata,
  input  logic [127:0] pm_rdata,
  output logic         table_ce,
  output logic         table_we,
  output logic [7:0]   table_addr,
  output logic [255:0] table_wdata,
  input  logic [255:0] tb_rdata
);

  logic [1:0] launch_delay;
  logic       launch;
  logic       program_done;
  logic       program_fail;
  logic       table_done;
  logic       table_fail;
  logic [5:0] engine_done;
  logic [5:0] running;
  logic [5:0] seen_low;
  logic [5:0] finishing;
  logic [5:0] still_running;
  logic [17:0] result_map;

  // the start pulse leaves a cycle after bist_active rises, so the stream ports'
  // registered ready is low and their last bank access has landed before the
  // engines take the banks
  always_ff @(posedge clk) begin
    if (rst)
      launch_delay <= '0;
    else
      launch_delay <= {launch_delay[0], start};
  end

  assign launch           = launch_delay[1];
  assign slice_bist_start = launch;

  // top engines
  vpu_march #(.WIDTH(128), .COUNT(1)) u_program_march (
    .clk      (clk),
    .rst      (rst),
    .start    (launch),
    .busy     (),
    .done     (program_done),
    .fail     (program_fail),
    .mem_ce   (program_ce),
    .mem_we   (program_we),
    .mem_addr (program_addr),
    .mem_wdata(program_wdata),
    .mem_rdata(pm_rdata)
  );

  vpu_march #(.WIDTH(256), .COUNT(1)) u_table_march (
    .clk      (clk),
    .rst      (rst),
    .start    (launch),
    .busy     (),
    .done     (table_done),
    .fail     (table_fail),
    .mem_ce   (table_ce),
    .mem_we   (table_we),
    .mem_addr (table_addr),
    .mem_wdata(table_wdata),
    .mem_rdata(tb_rdata)
  );

  // completion of every engine
  // an engine counts as finished only after its done has been seen low, because
  // a done left over from the previous run may still be high just after the start
  assign engine_done   = {table_done, program_done, slice_bist_done};
  assign finishing     = running & seen_low & engine_done;
  assign still_running = running & ~finishing;
  assign result_map    = {table_fail, program_fail, slice_bist_fail};

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= '0;
      seen_low    <= '0;
      bist_active <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
      fail_map    <= '0;
    end else if (start) begin
      running     <= '1;
      seen_low    <= '0;
      bist_active <= 1'b1;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
      fail_map    <= '0;
    end else begin
      running  <= still_running;
      seen_low <= seen_low | ~engine_done;
      if (bist_active && still_running == '0) begin
        bist_active <= 1'b0;
        mbist_done  <= 1'b1;
        mbist_fail  <= |result_map;
        fail_map    <= result_map;
      end
    end
  end

endmodule
