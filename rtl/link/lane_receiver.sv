// Lane receiver

module lane_receiver (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  lane_bits,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic        delay_cflag,
  input  logic [4:0]  window,
  input  logic [30:0] mark_base,
  input  logic        time_zero,
  input  logic        latency_write,
  input  logic [16:0] latency_wdata,
  output logic [15:0] latency,
  output logic        latency_valid,
  output logic [15:0] error_count,
  output logic        lane_error,
  output logic        mark_pass,
  output logic [15:0] mark_number,
  output logic        time_fail,
  input  logic        discard,
  output logic        frame_done,
  output logic [1:0]  frame_last,
  input  logic [1:0]  read_index,
  output logic [47:0] read_data
);

  typedef enum logic [1:0] {
    TRAIN, ALIGN, WAIT_MARK, READY
  } lane_state_t;

  lane_state_t state, state_next;
  logic [1:0]  state_bits;
  logic [4:0]  local_window;
  logic [30:0] local_mark_base;
  logic        decoding;
  logic [3:0]  bits;

  logic        train_relock, train_done, relock;
  logic        code_valid, comma_here, comma_elsewhere, aligned;
  logic [9:0]  code;
  logic [1:0]  code_end;

  logic        symbol_valid, symbol_control, code_error, disparity_error;
  logic [7:0]  symbol_data;
  logic [1:0]  symbol_end;

  logic        frame_ok, crc_error, malformed;
  logic        mark_done, mark_good;
  logic [15:0] parsed_number;
  logic [7:0]  mark_delay;
  logic [1:0]  mark_end;
  logic        check_pass, check_fail, check_time_fail;
  logic        fatal, recoverable;
  logic [15:0] count_next, passed_number;
  logic [1:0]  parsed_last;

  always_ff @(posedge clk) bits <= lane_bits;

  // Take local copies of the shared window flags and mark base
  // Both fan out across the die, so each lane re-registers them, and the
  // flags stay triplicated because a false flag would end a tap setting.
  tmr_reg #(.WIDTH(5)) window_reg (
    .clk, .reset, .enable(1'b1), .d(window), .q(local_window)
  );

  always_ff @(posedge clk) local_mark_base <= mark_base;

  assign decoding = state == WAIT_MARK || state == READY;

  // Tap training
  lane_trainer trainer (
    .clk, .reset, .active(state == TRAIN), .window(local_window),
    .comma_here, .comma_elsewhere, .code_error, .disparity_error, .delay_cflag,
    .delay_loadn, .delay_move, .delay_direction,
    .relock(train_relock), .done(train_done)
  );

  // Symbol alignment and decoding
  always_ff @(posedge clk) relock <= train_relock || (state == TRAIN && train_done);

  comma_align align (
    .clk, .reset, .lane_bits(bits), .relock, .follow(state == ALIGN),
    .code_valid, .code, .code_end, .comma_here, .comma_elsewhere, .aligned
  );

  decode_8b10b decoder (
    .clk, .reset, .resync(relock), .code_valid, .code, .code_end,
    .symbol_valid, .symbol_control, .symbol_data, .symbol_end, .code_error, .disparity_error
  );

  // Frames and marks
  frame_check frames (
    .clk, .reset, .enable(decoding),
    .symbol_valid, .symbol_control, .symbol_data, .symbol_end, .discard,
    .frame_done(frame_ok), .frame_last(parsed_last), .crc_error, .malformed,
    .mark_done, .mark_good, .mark_number(parsed_number), .mark_delay, .mark_end,
    .read_index, .read_data
  );

  mark_check marks (
    .clk, .reset, .time_zero, .mark_base(local_mark_base),
    .mark_done, .mark_good, .mark_number(parsed_number), .mark_delay, .mark_end,
    .latency_write, .latency_wdata,
    .pass(check_pass), .fail(check_fail), .time_fail(check_time_fail), .pass_number(passed_number),
    .latency, .latency_valid
  );

  // Lane state
  assign fatal = decoding && (code_error || disparity_error || comma_elsewhere);
  assign recoverable  = decoding && (crc_error || malformed || check_fail);

  always_comb begin
    state_next = state;
    case (state)
      TRAIN:     if (train_done) state_next = ALIGN;
      ALIGN:     if (aligned) state_next = WAIT_MARK;
      WAIT_MARK: if (fatal) state_next = TRAIN;
                 else if (check_pass) state_next = READY;
      READY:     if (fatal) state_next = TRAIN;
                 else if (recoverable) state_next = WAIT_MARK;
    endcase
  end

  tmr_reg #(.WIDTH(2), .RESET_VALUE(2'(TRAIN))) state_reg (
    .clk, .reset, .enable(1'b1), .d(state_next), .q(state_bits)
  );

  assign state = lane_state_t'(state_bits);

  // Report to the sector
  // Every event leaves through one register, so the sector sees errors,
  // passes and completed frames in the order the lane produced them.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_error <= 1'b0;
      mark_pass  <= 1'b0;
      time_fail  <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      lane_error <= fatal || recoverable;
      mark_pass  <= decoding && check_pass && !fatal;
      time_fail  <= decoding && check_time_fail;
      frame_done <= decoding && frame_ok;
    end
    frame_last  <= parsed_last;
    mark_number <= passed_number;
  end

  // Count errors, saturating
  assign count_next = error_count == 16'hFFFF ? error_count : error_count + 16'd1;

  tmr_reg #(.WIDTH(16)) error_reg (
    .clk, .reset, .enable(fatal || recoverable), .d(count_next), .q(error_count)
  );

endmodule
