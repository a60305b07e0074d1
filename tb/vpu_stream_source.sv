module vpu_stream_source (
  input  logic         clk,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [128:0] beats [$];
  int unsigned  valid_percent = 100;
  bit           paused = 1'b0;
  int unsigned  accepted = 0;
  bit           block_open = 1'b0;
  realtime      block_start_ns [$];
  logic [31:0]  random_state = 32'h1234_5678;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  function automatic bit chance(int unsigned percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  task automatic seed(int unsigned value);
    random_state = 32'h9e37_79b9 ^ (value * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
  endtask

  task automatic push(logic [128:0] beat);
    beats.push_back(beat);
  endtask

  // drops the queue and the offered beat; only used around resets
  task automatic flush();
    beats.delete();
    tvalid <= 1'b0;
  endtask

  task automatic clear_counts();
    accepted = 0;
    block_start_ns.delete();
  endtask

  // transfer at this edge, then the beat for the next one
  always @(posedge clk) begin
    if (tvalid && tready && beats.size() > 0) begin
      void'(beats.pop_front());
      accepted++;
      if (!block_open)
        block_start_ns.push_back($realtime);
      block_open = !tlast;
    end

    if (paused || beats.size() == 0) begin
      tvalid <= 1'b0;
    end else if (tvalid && !tready) begin
      tvalid <= 1'b1;
    end else if (chance(valid_percent)) begin
      tvalid <= 1'b1;
      tdata <= beats[0][127:0];
      tlast <= beats[0][128];
    end else begin
      tvalid <= 1'b0;
    end
  end

endmodule
