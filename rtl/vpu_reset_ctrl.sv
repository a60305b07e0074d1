module vpu_reset_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic both_rst,
  output logic ring_rst,
  output logic core_down
);

  logic core_sync_n;
  logic core_raw;
  logic core_hold;
  logic core_request;
  logic core_acked;
  logic core_sees_ring;
  logic core_answer;

  logic ring_sync_n;
  logic ring_raw;
  logic ring_hold;
  logic ring_request;
  logic ring_acked;
  logic ring_sees_core;
  logic ring_answer;

  // port resets
  vpu_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_n)
  );

  vpu_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_sync_n)
  );

  assign core_raw = !core_sync_n;
  assign ring_raw = !ring_sync_n;

  // core hold, released once the ring domain has answered
  always_ff @(posedge clk) begin
    if (core_raw)
      core_hold <= 1'b1;
    else if (core_request && core_acked)
      core_hold <= 1'b0;
  end

  // a new request waits until the answer to the last one has fallen, so the
  // ring domain sees every core reset even when two follow closely
  always_ff @(posedge clk) begin
    if (core_hold && !core_acked)
      core_request <= 1'b1;
    else if (!core_raw && core_acked)
      core_request <= 1'b0;
  end

  // ring hold, released once the core domain has answered
  always_ff @(posedge ring_clk) begin
    if (ring_raw)
      ring_hold <= 1'b1;
    else if (ring_request && ring_acked)
      ring_hold <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_hold && !ring_acked)
      ring_request <= 1'b1;
    else if (!ring_raw && ring_acked)
      ring_request <= 1'b0;
  end

  // crossings
  vpu_sync #(.WIDTH(1)) u_core_request_sync (
    .clk     (ring_clk),
    .rst     (1'b0),
    .async_in(core_request),
    .sync_out(ring_sees_core)
  );

  vpu_sync #(.WIDTH(1)) u_ring_answer_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(ring_answer),
    .sync_out(core_acked)
  );

  vpu_sync #(.WIDTH(1)) u_ring_request_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(ring_request),
    .sync_out(core_sees_ring)
  );

  // cleared by the ring's port reset so that the handshake starts from a known
  // state. the ring request may then rise before the last answer has fallen, which
  // is safe because a ring reset lasts many core cycles and the core still sees it
  vpu_sync #(.WIDTH(1)) u_core_answer_sync (
    .clk     (ring_clk),
    .rst     (ring_raw),
    .async_in(core_answer),
    .sync_out(ring_acked)
  );

  // answers
  // the ring domain answers only outside its own reset, so a core reset that
  // meets a ring reset lasts until the ring reset ends
  always_ff @(posedge ring_clk) begin
    ring_answer <= ring_sees_core && !ring_hold && !ring_raw;
  end

  // the core answers even in its own reset, so the ring never waits for rst_n
  always_ff @(posedge clk) begin
    core_answer <= core_sees_ring;
  end

  // outputs
  assign core_rst  = test_mode ? core_raw : core_hold;
  assign ring_rst  = test_mode ? ring_raw : ring_hold;
  assign both_rst  = test_mode ? core_raw : core_hold && core_sees_ring;
  assign core_down = ring_sees_core;

endmodule
