// Start mark timing check

module mark_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        time_zero,
  input  logic [30:0] mark_base,
  input  logic        mark_done,
  input  logic        mark_good,
  input  logic [15:0] mark_number,
  input  logic [7:0]  mark_delay,
  input  logic [1:0]  mark_end,
  input  logic        latency_write,
  input  logic [16:0] latency_wdata,
  output logic        pass,
  output logic        fail,
  output logic        time_fail,
  output logic [15:0] pass_number,
  output logic [15:0] latency,
  output logic        latency_valid
);

  typedef struct packed {
    logic [15:0] latency;
    logic        valid;
    logic        armed;
  } latency_t;

  latency_t    state, next;
  logic        valid_1, good_1, valid_2, good_2;
  logic [30:0] due_1, offset_2;
  logic [15:0] number_1, number_2, calibration_2;
  logic [14:0] due_low_2;
  logic        on_time, fits;

  // Take D off the arrival bit
  // mark_base is A for the K28.1 of a mark whose CRC byte ends on bit 0 of a
  // word, so adding the end bit gives the arrival bit.
  always_ff @(posedge clk) begin
    valid_1  <= mark_done && !reset;
    good_1   <= mark_good && mark_delay <= 8'd9;
    due_1    <= mark_base + 31'(mark_end) - 31'(mark_delay);
    number_1 <= mark_number;
  end

  // Compare with L and form the calibration value
  always_ff @(posedge clk) begin
    valid_2       <= valid_1 && !reset;
    good_2        <= good_1;
    offset_2      <= due_1 - {{15{state.latency[15]}}, state.latency};
    calibration_2 <= due_1[30:15] - number_1;
    due_low_2     <= due_1[14:0];
    number_2      <= number_1;
  end

  // Check |e| <= 1 against M * 2^15, modulo 2^31
  // L is taken as a signed 16-bit value, because A starts at the time-zero
  // pulse after its synchronizer and can trail the front end's own zero.
  assign on_time = (offset_2[14:0] <= 15'd1 && offset_2[30:15] == number_2) ||
                   (offset_2[14:0] == 15'h7FFF && offset_2[30:15] == number_2 - 16'd1);
  assign fits    = calibration_2 == 16'h0000 || calibration_2 == 16'hFFFF;

  always_comb begin
    next = state;
    if (time_zero) begin
      next.valid = 1'b0;
      next.armed = 1'b1;
    end
    if (valid_2 && good_2 && !state.valid && state.armed && fits) begin
      next.latency = {calibration_2[0], due_low_2};
      next.valid   = 1'b1;
      next.armed   = 1'b0;
    end
    if (latency_write) begin
      next.latency = latency_wdata[15:0];
      next.valid   = latency_wdata[16];
    end
  end

  tmr_reg #(.WIDTH($bits(latency_t))) latency_reg (
    .clk, .reset, .enable(1'b1), .d(next), .q(state)
  );

  always_ff @(posedge clk) begin
    pass        <= valid_2 && good_2 && (state.valid ? on_time : state.armed && fits);
    fail        <= valid_2 && !(good_2 && (state.valid ? on_time : state.armed && fits));
    time_fail   <= valid_2 && good_2 && (state.valid ? !on_time : state.armed && !fits);
    pass_number <= number_2;
  end

  assign latency       = state.latency;
  assign latency_valid = state.valid;

endmodule
