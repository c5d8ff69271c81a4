// DELAYF tap training

module lane_trainer (
  input  logic       clk,
  input  logic       reset,
  input  logic       active,
  input  logic [4:0] window,
  input  logic [4:0] setting,
  input  logic [5:0] block,
  input  logic       step,
  input  logic       comma_here,
  input  logic       comma_elsewhere,
  input  logic       code_error,
  input  logic       disparity_error,
  input  logic       delay_cflag,
  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,
  output logic       relock,
  output logic       done
);

  typedef enum logic [2:0] {
    IDLE, WAIT, SCAN, DECIDE, SET, DONE
  } phase_t;

  typedef struct packed {
    phase_t     phase;
    logic       seen;
    logic       bad;
    logic       in_run;
    logic [4:0] run_start;
    logic       found;
    logic [4:0] best_start;
    logic [4:0] best_span;
  } train_t;

  train_t     state, next;
  logic       window_first, window_step, window_relock, window_observe, window_last;
  logic       observe, seen_now, bad_now, clean;
  logic       loadn_next, move_next;
  logic [4:0] start_now, span_now;

  tmr_reg #(.WIDTH($bits(train_t))) state_reg (
    .clk, .reset, .enable(1'b1), .d(next), .q(state)
  );

  assign {window_first, window_step, window_relock, window_observe, window_last} = window;

  assign observe    = state.phase == SCAN && window_observe;
  assign relock     = state.phase == SCAN && window_relock;
  assign seen_now   = state.seen || (observe && comma_here);
  assign bad_now    = state.bad || (observe && (comma_elsewhere || code_error || disparity_error));
  assign clean      = seen_now && !bad_now;
  assign start_now  = state.in_run ? state.run_start : setting;
  assign span_now   = setting - start_now;

  always_comb begin
    next       = state;
    loadn_next = 1'b1;
    move_next  = 1'b0;

    case (state.phase)
      IDLE:
        if (active) next.phase = WAIT;

      // Join the side's scan at its first setting
      WAIT:
        if (window_last && setting == 5'd31) begin
          next.phase       = SCAN;
          next.seen        = 1'b0;
          next.bad         = 1'b0;
          next.in_run      = 1'b0;
          next.found       = 1'b0;
        end

      SCAN: begin
        // Step the tap with the side's scan, from zero for the first setting
        if (window_first && setting == '0) loadn_next = 1'b0;
        if (window_step && setting != '0) move_next = 1'b1;

        next.seen = seen_now;
        next.bad  = bad_now;

        // Close the setting and extend or end the clean run
        if (window_last) begin
          next.seen   = 1'b0;
          next.bad    = 1'b0;
          next.in_run = clean;
          if (clean) begin
            next.run_start = start_now;
            if (!state.found || span_now > state.best_span) begin
              next.found      = 1'b1;
              next.best_start = start_now;
              next.best_span  = span_now;
            end
          end

          // Scan again at once when no setting passed
          if (setting == 5'd31) begin
            if (!next.found) begin
              next.in_run = 1'b0;
            end else begin
              next.phase = DECIDE;
            end
          end
        end

        // A carry flag mid-scan means the tap count is lost
        if (observe && setting != '0 && delay_cflag) next.phase = WAIT;
      end

      // Take the middle of the longest clean run
      DECIDE: begin
        loadn_next      = 1'b0;
        next.best_start = state.best_start + (state.best_span >> 1);
        next.phase      = SET;
      end

      // Step up to the chosen tap, four pulses in each 8-cycle block
      SET:
        if (block > {1'b0, state.best_start}) begin
          next.phase = DONE;
        end else if (block != '0 && step) begin
          move_next = 1'b1;
        end

      DONE: ;

      default:
        next.phase = IDLE;
    endcase

    if (!active) next.phase = IDLE;
  end

  tmr_reg #(.WIDTH(2)) delay_reg (
    .clk, .reset, .enable(1'b1),
    .d({loadn_next, move_next}), .q({delay_loadn, delay_move})
  );

  assign delay_direction = 1'b0;
  assign done = state.phase == DONE;

endmodule
