module vpu_stream_sink (
  input  logic         clk,
  input  logic         reset_near,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [128:0] expected [$];
  int unsigned  ready_percent = 100;
  string        label = "";
  int unsigned  received = 0;
  int unsigned  mismatches = 0;
  int unsigned  unexpected = 0;
  int unsigned  protocol_errors = 0;
  int unsigned  cycle = 0;
  realtime      block_end_ns [$];
  logic [31:0]  random_state = 32'h8765_4321;
  logic [128:0] waiting_beat = '0;
  bit           waiting = 1'b0;

  localparam int unsigned REPORTS = 8;

  initial
    tready = 1'b1;

  function automatic bit chance(int unsigned percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  task automatic seed(int unsigned value);
    random_state = 32'h7f4a_7c15 ^ (value * 32'hc2b2_ae35);
    if (random_state == 0)
      random_state = 1;
  endtask

  task automatic clear(string name);
    expected.delete();
    label = name;
    received = 0;
    cycle = 0;
    block_end_ns.delete();
  endtask

  function automatic int unsigned errors();
    return mismatches + unexpected + protocol_errors;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // a beat offered and not taken must stay as it is, except across a core reset
    if (waiting && !reset_near && !(tvalid && {tlast, tdata} == waiting_beat)) begin
      protocol_errors++;
      if (protocol_errors <= REPORTS)
        $display("ERROR %s: m_axis beat %h changed before it was taken (cycle %0d, %0.3f ns)",
                 label, waiting_beat, cycle, $realtime);
    end
    waiting = tvalid && !tready;
    waiting_beat = {tlast, tdata};

    // beats around a core reset are not judged here; the bench checks that the port is quiet
    if (tvalid && tready && !reset_near) begin
      if (tlast)
        block_end_ns.push_back($realtime);
      if (expected.size() == 0) begin
        unexpected++;
        if (unexpected <= REPORTS)
          $display("ERROR %s: unexpected m_axis beat %0d %h (cycle %0d, %0.3f ns)",
                   label, received, {tlast, tdata}, cycle, $realtime);
      end else begin
        logic [128:0] want;
        want = expected.pop_front();
        if (want != {tlast, tdata}) begin
          mismatches++;
          if (mismatches <= REPORTS)
            $display("ERROR %s: m_axis beat %0d (cycle %0d, %0.3f ns): expected %h, got %h",
                     label, received, cycle, $realtime, want, {tlast, tdata});
        end
      end
      received++;
    end

    tready <= chance(ready_percent);
  end

endmodule
