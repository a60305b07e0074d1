module vpu_ring_host
  import vpu_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        reset_near,
  output logic        in_valid,
  output logic        in_sof,
  output logic [31:0] in_data,
  input  logic        in_ready,
  input  logic        out_valid,
  input  logic        out_sof,
  input  logic [31:0] out_data,
  output logic        out_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned WAIT_LIMIT = 4000;
  localparam int unsigned REPORTS = 100;

  // requests not yet answered, in order
  logic [63:0]  to_send [$];
  header_t      posted_header [$];
  logic [31:0]  posted_data [$];
  int           posted_status [$];
  bit           posted_checked [$];
  logic [31:0]  posted_value [$];

  bit           data_beat = 1'b0;
  bit           header_held = 1'b0;
  header_t      header = '0;
  int unsigned  sent = 0;
  int unsigned  answered = 0;
  logic [2:0]   last_status = '0;
  logic [31:0]  last_value = '0;
  int unsigned  errors = 0;
  int unsigned  idle_cycles = 0;
  bit           lost = 1'b0;
  bit           hold_ready_low = 1'b0;
  string        label = "power-up";

  initial begin
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
  end

  // status is the answer's expected status, or ANSWER_ANY
  task automatic post(header_t frame_header, logic [31:0] frame_data, int status, bit checked, logic [31:0] value);
    posted_header.push_back(frame_header);
    posted_data.push_back(frame_data);
    posted_status.push_back(status);
    posted_checked.push_back(checked);
    posted_value.push_back(value);
    to_send.push_back({frame_header, frame_data});
  endtask

  function automatic int unsigned pending();
    return posted_header.size();
  endfunction

  // forgets everything in flight, for a ring reset
  task automatic clear();
    to_send.delete();
    posted_header.delete();
    posted_data.delete();
    posted_status.delete();
    posted_checked.delete();
    posted_value.delete();
    data_beat = 1'b0;
    header_held = 1'b0;
    in_valid <= 1'b0;
  endtask

  function automatic void complain(string text);
    errors++;
    if (errors <= REPORTS)
      $display("ERROR %s: %s (%0.3f ns)", label, text, $realtime);
  endfunction

  // holds a returned frame against the oldest request
  function automatic void check(header_t returned, logic [31:0] data);
    header_t     request;
    header_t     forwarded;
    logic [31:0] request_data;
    int          wanted;
    bit          checked;
    logic [31:0] value;
    if (posted_header.size() == 0) begin
      complain($sformatf("frame %h %h came back on ring_out with no request", returned, data));
      return;
    end
    request = posted_header.pop_front();
    request_data = posted_data.pop_front();
    wanted = posted_status.pop_front();
    checked = posted_checked.pop_front();
    value = posted_value.pop_front();
    last_status = returned.status;
    last_value = data;
    answered++;
    if (request.hop != 8'd1) begin
      forwarded = request;
      if (request.hop != 8'd0)
        forwarded.hop = request.hop - 8'd1;
      if (returned != forwarded || data != request_data)
        complain($sformatf("frame %h %h was forwarded as %h %h, expected %h %h",
                           request, request_data, returned, data, forwarded, request_data));
      return;
    end
    if (returned.hop != 8'd0 || returned.write != request.write || returned.reserved != request.reserved
        || returned.address != request.address)
      complain($sformatf("answer header %h to the request %h", returned, request));
    if (wanted != ANSWER_ANY && int'(returned.status) != wanted)
      complain($sformatf("%s of %s answered with status %0d, expected %0d",
                         request.write ? "write" : "read", register_name(request.address), returned.status, wanted));
    if (request.write && returned.status == 3'd0 && data != request_data)
      complain($sformatf("write of %h to %s came back with data %h", request_data, register_name(request.address), data));
    if (checked && returned.status == 3'd0 && data != value)
      complain($sformatf("%s reads %h, expected %h", register_name(request.address), data, value));
  endfunction

  // request side
  always @(posedge ring_clk) begin
    if (in_valid && in_ready && to_send.size() != 0) begin
      if (data_beat) begin
        void'(to_send.pop_front());
        sent++;
      end
      data_beat = !data_beat;
    end

    if (to_send.size() == 0) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_valid <= 1'b1;
      in_sof <= !data_beat;
      in_data <= data_beat ? to_send[0][31:0] : to_send[0][63:32];
    end
  end

  // answer side
  always @(posedge ring_clk) begin
    if (out_valid && out_ready && !reset_near) begin
      if (out_sof) begin
        if (header_held)
          complain($sformatf("ring_out header %h followed the header %h", out_data, header));
        header = out_data;
        header_held = 1'b1;
      end else if (!header_held) begin
        complain($sformatf("ring_out data beat %h without a header", out_data));
      end else begin
        check(header, out_data);
        header_held = 1'b0;
      end
    end

    if (pending() == 0 || (out_valid && out_ready))
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles == WAIT_LIMIT) begin
      complain($sformatf("nothing came back on ring_out for %0d cycles with %0d requests open",
                         WAIT_LIMIT, pending()));
      lost = 1'b1;
    end

    out_ready <= !hold_ready_low;
  end

endmodule
