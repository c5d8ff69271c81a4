// Lane receiver

module lane_receiver #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  lane_bits,
  output logic        delay_loadn,
  output logic        delay_move,
  input  logic        delay_cflag,
  input  logic [3:0]  visit,
  input  logic        scan_load,
  input  logic        scan_step,
  input  logic        scan_observe,
  input  logic        scan_clear,
  input  logic        scan_relock,
  input  logic        scan_moved,
  input  logic        decide,
  input  logic        set_done,
  output logic        scanning,
  output logic        stepping,
  output logic        seen,
  output logic        bad,
  output logic        code_valid,
  output logic [12:0] code,
  output logic [1:0]  code_end,
  output logic        relock,
  input  logic        code_error,
  output logic        decoding,
  output logic        mark_hold,
  input  logic        frame_ok,
  input  logic        crc_error,
  input  logic        malformed,
  input  logic        mark_done,
  input  logic        mark_good,
  input  logic        time_zero,
  input  logic [3:0]  wait_cycles,
  input  logic        guard_open,
  input  logic        guard_open_before,
  input  logic        mark_late,
  output logic        mark_pending,
  output logic [3:0]  mark_stamp,
  output logic        mark_guard,
  output logic        mark_seal,
  input  logic        check_taken,
  input  logic        check_pass,
  input  logic        check_fail,
  output logic        lane_error,
  output logic        lane_fatal,
  output logic        mark_pass,
  output logic        frame_done
);

  // The first five states train the DELAYF tap on the side's shared scan
  typedef enum logic [2:0] {
    WAIT, JOIN, SCAN, SET, STEP, ALIGN, WAIT_MARK, READY
  } lane_state_t;

  typedef struct packed {
    lane_state_t state;
    logic        seen;
    logic        bad;
  } lane_t;

  typedef enum logic [1:0] {
    MARK_IDLE, MARK_PENDING, MARK_CHECKING
  } mark_state_t;

  lane_t       current, next;
  lane_state_t state;
  logic        loadn_next, move_next, visited, pulse;
  logic [3:0]  offset;
  logic        comma_here, comma_elsewhere;
  mark_state_t mark_state, mark_next;
  logic [1:0]  mark_bits;
  logic [3:0]  bits;

  logic        aligned;

  logic        well_formed, bad_mark;
  logic        fatal, recoverable;

  always_ff @(posedge clk) bits <= lane_bits;

  assign state    = current.state;
  assign decoding = state == WAIT_MARK || state == READY;
  assign scanning = state == SCAN;
  assign stepping = state == SET || state == STEP;
  assign seen     = current.seen;
  assign bad      = current.bad;

  // Symbol alignment, decoded by the sector's shared decoder
  // The comma search starts again at each scan setting and once the tap is
  // set.
  always_ff @(posedge clk) relock <= (state == SCAN && scan_relock) || (stepping && visited && set_done);

  comma_align align (
    .clk, .reset, .lane_bits(bits), .relock, .follow(state == ALIGN),
    .code_valid, .code, .code_end, .comma_here, .comma_elsewhere, .aligned
  );

  // Hold a well-formed mark until the shared check has answered
  // The check drops a mark that it takes at time zero or that is still in
  // its pipeline then, so time zero ends the wait in both cases.
  assign well_formed = mark_done && mark_good;

  always_comb begin
    mark_next = mark_state;
    case (mark_state)
      MARK_IDLE:     if (well_formed) mark_next = MARK_PENDING;
      MARK_PENDING:  if (check_taken) mark_next = time_zero ? MARK_IDLE : MARK_CHECKING;
      MARK_CHECKING: if (check_pass || check_fail || time_zero) mark_next = MARK_IDLE;
      default:       mark_next = MARK_IDLE;
    endcase
  end

  tmr_reg #(.WIDTH(2)) mark_reg (
    .clk, .reset, .enable(1'b1), .d(mark_next), .q(mark_bits)
  );

  assign mark_state   = mark_state_t'(mark_bits);
  assign mark_pending = mark_state == MARK_PENDING;
  assign mark_hold    = mark_state != MARK_IDLE;

  // Keep a parity of the stamp and the guard with them
  logic guard_taken;

  assign guard_taken = mark_late ? guard_open_before : guard_open;

  always_ff @(posedge clk) begin
    bad_mark <= mark_done && !well_formed && !reset;
    if (well_formed) begin
      mark_stamp <= wait_cycles;
      mark_guard <= guard_taken;
      mark_seal  <= ^{wait_cycles, guard_taken};
    end
  end

  // Lane state
  // The shared scan visits one lane a cycle and tells the visited lane
  // when to leave the scan and when its tap is reached. The answer comes two
  // cycles after the trainer picks the lane's flags. A lane steps four taps
  // in the eight cycles after each answer.
  assign fatal = decoding && (code_error || comma_elsewhere);
  assign recoverable = decoding && (crc_error || malformed || bad_mark || check_fail);

  assign visited = visit == 4'(LANE + 2);
  assign offset  = visit - 4'(LANE + 2);
  assign pulse   = offset == 4'd1 || offset == 4'd3 || offset == 4'd5 || offset == 4'd7;

  always_comb begin
    next       = current;
    loadn_next = 1'b1;
    move_next  = 1'b0;

    case (state)
      // Join the side's scan at its first setting, with the tap cleared
      // together with those of the scanning lanes
      WAIT:
        if (scan_load) begin
          loadn_next = 1'b0;
          next.state = JOIN;
        end

      JOIN:
        if (scan_clear) begin
          next.state = SCAN;
          next.seen  = 1'b0;
          next.bad   = 1'b0;
        end

      SCAN: begin
        if (scan_load) loadn_next = 1'b0;
        if (scan_step) move_next = 1'b1;

        if (scan_clear) begin
          next.seen = 1'b0;
          next.bad  = 1'b0;
        end else if (scan_observe) begin
          next.seen = current.seen || comma_here;
          next.bad  = current.bad || comma_elsewhere || code_error;
        end

        if (decide && visited) next.state = SET;

        // A carry flag mid-scan means the tap count is lost
        if (scan_moved && delay_cflag) next.state = WAIT;
      end

      // Step up from tap 0 to the chosen setting, one setting a visit
      SET, STEP: begin
        if (state == STEP && pulse) move_next = 1'b1;
        if (visited) next.state = set_done ? ALIGN : STEP;
      end

      ALIGN:     if (aligned) next.state = WAIT_MARK;
      WAIT_MARK: if (fatal) next.state = WAIT;
                 else if (check_pass && !time_zero) next.state = READY;
      READY:     if (fatal) next.state = WAIT;
                 else if (recoverable || time_zero) next.state = WAIT_MARK;
      default:   next.state = WAIT;
    endcase
  end

  tmr_reg #(.WIDTH($bits(lane_t))) state_reg (
    .clk, .reset, .enable(1'b1), .d(next), .q(current)
  );

  tmr_reg #(.WIDTH(2)) delay_reg (
    .clk, .reset, .enable(1'b1),
    .d({loadn_next, move_next}), .q({delay_loadn, delay_move})
  );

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
  end

endmodule
