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
  input  logic [4:0]  setting,
  input  logic [5:0]  block,
  input  logic        step,
  input  logic        time_zero,
  input  logic [1:0]  phase,
  input  logic        guard_open,
  output logic        mark_pending,
  output logic [15:0] mark_number,
  output logic [4:0]  mark_skew,
  output logic [1:0]  mark_stamp,
  output logic        mark_guard,
  input  logic        check_taken,
  input  logic        check_pass,
  input  logic        check_fail,
  output logic        lane_error,
  output logic        lane_fatal,
  output logic        mark_pass,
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
  logic        well_formed, bad_mark, pending_next;
  logic        fatal, recoverable;
  logic [1:0]  parsed_last;

  always_ff @(posedge clk) bits <= lane_bits;

  assign decoding = state == WAIT_MARK || state == READY;

  // Tap training
  lane_trainer trainer (
    .clk, .reset, .active(state == TRAIN), .window, .setting, .block, .step,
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

  // Hold a well-formed mark for the shared check
  // A mark with a bad CRC-8 or D above 9 fails here at once. Well-formed
  // marks are at least 12 cycles apart, far longer than the check's wait.
  assign well_formed  = mark_done && mark_good && mark_delay <= 8'd9;
  assign pending_next = well_formed || (mark_pending && !check_taken);

  tmr_reg #(.WIDTH(1)) pending_reg (
    .clk, .reset, .enable(1'b1), .d(pending_next), .q(mark_pending)
  );

  always_ff @(posedge clk) begin
    bad_mark <= mark_done && !well_formed && !reset;
    if (well_formed) begin
      mark_number <= parsed_number;
      mark_skew   <= 5'(mark_end) - 5'(mark_delay);
      mark_stamp  <= phase;
      mark_guard  <= guard_open;
    end
  end

  // Lane state
  assign fatal = decoding && (code_error || disparity_error || comma_elsewhere);
  assign recoverable = decoding && (crc_error || malformed || bad_mark || check_fail);

  always_comb begin
    state_next = state;
    case (state)
      TRAIN:     if (train_done) state_next = ALIGN;
      ALIGN:     if (aligned) state_next = WAIT_MARK;
      WAIT_MARK: if (fatal) state_next = TRAIN;
                 else if (check_pass && !time_zero) state_next = READY;
      READY:     if (fatal) state_next = TRAIN;
                 else if (recoverable || time_zero) state_next = WAIT_MARK;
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
      lane_fatal <= 1'b0;
      mark_pass  <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      lane_error <= fatal || recoverable;
      lane_fatal <= fatal;
      mark_pass  <= decoding && check_pass && !fatal && !time_zero;
      frame_done <= decoding && frame_ok;
    end
    frame_last <= parsed_last;
  end

endmodule
