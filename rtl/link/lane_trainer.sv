// DELAYF tap training

module lane_trainer (
  input  logic       clk,
  input  logic       reset,
  input  logic       active,
  input  logic [4:0] window,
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
    logic [4:0] setting;
    logic       seen;
    logic       bad;
    logic [4:0] run_start;
    logic [5:0] run_length;
    logic [4:0] best_start;
    logic [5:0] best_length;
    logic [6:0] pulses;
    logic       pause;
  } train_t;

  train_t state, next;
  logic   window_first, window_step, window_relock, window_observe, window_last;
  logic   observe, seen_now, bad_now, clean;
  logic   loadn_next, move_next;

  tmr_reg #(.WIDTH($bits(train_t))) state_reg (
    .clk, .reset, .enable(1'b1), .d(next), .q(state)
  );

  assign {window_first, window_step, window_relock, window_observe, window_last} = window;

  assign observe    = state.phase == SCAN && window_observe;
  assign relock     = state.phase == SCAN && window_relock;
  assign seen_now   = state.seen || (observe && comma_here);
  assign bad_now    = state.bad || (observe && (comma_elsewhere || code_error || disparity_error));
  assign clean      = seen_now && !bad_now;

  always_comb begin
    next       = state;
    loadn_next = 1'b1;
    move_next  = 1'b0;

    case (state.phase)
      IDLE:
        if (active) next.phase = WAIT;

      // Start the scan on a window boundary
      WAIT:
        if (window_last) begin
          next.phase       = SCAN;
          next.setting     = '0;
          next.seen        = 1'b0;
          next.bad         = 1'b0;
          next.run_length  = '0;
          next.best_length = '0;
        end

      SCAN: begin
        // Step the tap, from zero for the first setting
        if (window_first && state.setting == '0) loadn_next = 1'b0;
        if (window_step && state.setting != '0) move_next = 1'b1;

        next.seen = seen_now;
        next.bad  = bad_now;

        // Close the setting and extend or end the clean run
        if (window_last) begin
          next.seen = 1'b0;
          next.bad  = 1'b0;
          if (clean) begin
            next.run_length = state.run_length + 6'd1;
            if (state.run_length == '0) next.run_start = state.setting;
            if (state.run_length + 6'd1 > state.best_length) begin
              next.best_length = state.run_length + 6'd1;
              next.best_start  = state.run_length == '0 ? state.setting : state.run_start;
            end
          end else begin
            next.run_length = '0;
          end
          next.setting = state.setting + 5'd1;
          if (state.setting == 5'd31) next.phase = DECIDE;
        end

        // A carry flag mid-scan means the tap count is lost
        if (observe && state.setting != '0 && delay_cflag) next.phase = WAIT;
      end

      // Take the middle of the longest clean run or scan again
      DECIDE:
        if (state.best_length == '0) begin
          next.phase = WAIT;
        end else begin
          loadn_next   = 1'b0;
          next.setting = state.best_start + 5'((state.best_length - 6'd1) >> 1);
          next.pulses  = {state.best_start + 5'((state.best_length - 6'd1) >> 1), 2'b00};
          next.pause   = 1'b1;
          next.phase   = SET;
        end

      // Step up to the chosen tap, one pulse every other cycle
      SET:
        if (state.pause) begin
          next.pause = 1'b0;
        end else if (state.pulses != '0) begin
          move_next   = 1'b1;
          next.pulses = state.pulses - 7'd1;
          next.pause  = 1'b1;
        end else begin
          next.phase = DONE;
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
