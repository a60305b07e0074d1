module vpu_cmd_cdc (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_request,
  input  logic [4:0]   ring_address,
  input  logic         ring_write,
  input  logic [3:0]   ring_write_data,
  input  logic         ring_table,
  input  logic [7:0]   ring_row,
  input  logic [2:0]   ring_word,
  input  logic [9:0]   ring_start_pc,
  input  logic [127:0] ring_program_stage,
  input  logic [255:0] ring_table_stage,
  output logic         ring_acked,
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  output logic         core_valid,
  output logic [4:0]   core_address,
  output logic         core_write,
  output logic [3:0]   core_write_data,
  output logic [7:0]   core_row,
  output logic [2:0]   core_word,
  output logic [9:0]   core_start_pc,
  output logic [255:0] core_row_data,
  input  logic         core_done
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACK
  } cdc_state_t;

  cdc_state_t state;

  logic request_seen;
  logic core_ack;
  logic capture;
  logic row_clk;

  // request into the core
  vpu_sync #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .rst     (core_rst),
    .async_in(ring_request),
    .sync_out(request_seen)
  );

  assign capture = state == IDLE && request_seen;

  // the command fields are held by the ring side until the acknowledge; of the write
  // data only the control bits cross, since the core writes no other register
  always_ff @(posedge clk) begin
    if (capture) begin
      core_address    <= ring_address;
      core_write      <= ring_write;
      core_write_data <= ring_write_data;
      core_row        <= ring_row;
      core_word       <= ring_word;
      core_start_pc   <= ring_start_pc;
    end
  end

  vpu_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (capture || core_rst),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (core_rst)
      core_row_data <= '0;
    else
      core_row_data <= {ring_table_stage[255:128], ring_table ? ring_table_stage[127:0] : ring_program_stage};
  end

  // one execution per request, acknowledged until the request falls
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state      <= IDLE;
      core_valid <= 1'b0;
      core_ack   <= 1'b0;
    end else begin
      core_valid <= capture;
      case (state)
        IDLE:
          if (request_seen)
            state <= BUSY;
        BUSY:
          if (core_done) begin
            state    <= ACK;
            core_ack <= 1'b1;
          end
        ACK:
          if (!request_seen) begin
            state    <= IDLE;
            core_ack <= 1'b0;
          end
        default: ;
      endcase
    end
  end

  // acknowledge back to the ring
  vpu_sync #(.WIDTH(1)) u_ack_sync (
    .clk     (ring_clk),
    .rst     (ring_rst),
    .async_in(core_ack),
    .sync_out(ring_acked)
  );

endmodule
