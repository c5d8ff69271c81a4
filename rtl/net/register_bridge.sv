// Register crossing with answer status

module register_bridge #(
  parameter int TIMEOUT = 64
) (
  input  logic        sys_clk, sys_reset,
  input  logic        req_valid, req_write,
  input  logic [15:0] req_address,
  input  logic [31:0] req_wdata,
  output logic        resp_valid, resp_busy,
  output logic [31:0] resp_rdata,
  output logic [2:0]  resp_status,
  input  logic        target_clk, target_reset,
  output logic        target_valid, target_write,
  output logic [15:0] target_address,
  output logic [31:0] target_wdata,
  input  logic        target_done,
  input  logic [31:0] target_rdata,
  input  logic [2:0]  target_status
);

  localparam int TIMER_BITS = $clog2(TIMEOUT + 1);

  logic                  pending, sent, abort, start, answered, expired, source_ready, answer_valid;
  logic [TIMER_BITS-1:0] timer;
  logic [34:0]           answer;

  // Track the outstanding access
  // The protocol issues a request only when the previous one has been answered.
  assign start    = req_valid;
  assign answered = pending && sent && answer_valid;
  assign expired  = pending && timer == TIMER_BITS'(TIMEOUT - 1);

  tmr_reg #(.WIDTH(3 + TIMER_BITS)) access_reg (
    .clk(sys_clk), .reset(sys_reset), .enable(1'b1),
    .d({start || (pending && !answered && !expired),
        start ? source_ready : sent,
        expired && sent && !answered,
        start ? '0 : timer + TIMER_BITS'(pending)}),
    .q({pending, sent, abort, timer})
  );

  // Register the answer flags
  // The crossing's answer flag comes out of the reset handshake logic, and the
  // four bridges are ORed far away in the protocol, so the answer leaves one
  // cycle later from a register. The answer word holds until the next request.
  tmr_reg #(.WIDTH(2)) response_reg (
    .clk(sys_clk), .reset(sys_reset), .enable(1'b1),
    .d({answered || expired, !answered}),
    .q({resp_valid, resp_busy})
  );

  // Data and status are zero unless answered, so several bridges can be ORed
  assign resp_rdata  = resp_valid && !resp_busy ? answer[31:0] : '0;
  assign resp_status = resp_valid && !resp_busy ? answer[34:32] : 3'd0;

  // Cross with a reset handshake
  // A timed-out access resets the sys side of the crossing, which drops a late answer
  // and keeps the target side idle until its clock runs again.
  cdc_handshake #(.WIDTH(49), .ANSWER_WIDTH(35)) crossing (
    .src_clk(sys_clk), .src_reset(sys_reset || abort),
    .src_valid(start), .src_ready(source_ready), .src_data({req_write, req_address, req_wdata}),
    .src_answer_valid(answer_valid), .src_answer(answer),
    .dst_clk(target_clk), .dst_reset(target_reset),
    .dst_valid(target_valid), .dst_data({target_write, target_address, target_wdata}),
    .dst_answer_valid(target_done), .dst_answer({target_status, target_rdata})
  );

endmodule
