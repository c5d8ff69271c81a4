// DELAYF tap scan of one side

module lane_trainer #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic [4:0]       window,
  input  logic [4:0]       setting,
  input  logic [3:0]       visit,
  input  logic [LANES-1:0] scanning,
  input  logic [LANES-1:0] stepping,
  input  logic [LANES-1:0] seen,
  input  logic [LANES-1:0] bad,
  output logic             scan_load,
  output logic             scan_step,
  output logic             scan_observe,
  output logic             scan_clear,
  output logic             scan_relock,
  output logic             scan_moved,
  output logic             decide,
  output logic             set_done
);

  // Run of clean settings, kept per lane in the scan memory
  // run_start is the setting after the last one that was not clean, so it
  // is where the run of the next setting starts if that setting is clean.
  // After the scan best_start counts the settings still to be stepped.
  typedef struct packed {
    logic [4:0] run_start;
    logic       found;
    logic [4:0] best_start;
    logic [4:0] best_span;
  } run_t;

  localparam int RUN_BITS = $bits(run_t);

  logic       window_first, window_step, window_relock, window_observe, window_clear;
  logic       evaluate;
  logic [4:0] evaluated;

  // Decode the window for the lanes
  // A carry flag counts only after the first setting, where the tap moves.
  assign {window_first, window_step, window_relock, window_observe, window_clear} = window;

  assign scan_load    = window_first && setting == '0;
  assign scan_step    = window_step && setting != '0;
  assign scan_observe = window_observe;
  assign scan_clear   = window_clear;
  assign scan_relock  = window_relock;
  assign scan_moved   = window_observe && setting != '0;

  // Visit one lane a cycle
  // decide and set_done are meant for the visited lane. The lanes observe from cycle 16 of each setting, so in cycles 0 to 15
  // the seen and bad flags of the last setting are still held and a
  // scanning lane is scored. A lane stepping to its tap is visited every 16
  // cycles. Every visit writes the voted record back, which also scrubs the
  // memory.
  run_t       record, record_next;
  logic       lane_seen, lane_bad, lane_scanning, lane_setting, clean;
  logic       first, found_now, better, step;
  logic [4:0] start_now, span_now, chosen_new, chosen_old;

  assign evaluate  = !window_observe;
  assign evaluated = setting - 5'd1;

  tmr_lutram #(.WIDTH(RUN_BITS), .DEPTH(16)) record_ram (
    .clk, .write(1'b1), .write_address(visit), .write_data(record_next),
    .read_address(visit), .read_data(record)
  );

  always_comb begin
    lane_seen     = 1'b0;
    lane_bad      = 1'b0;
    lane_scanning = 1'b0;
    lane_setting  = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (visit == 4'(l)) begin
        lane_seen     = seen[l];
        lane_bad      = bad[l];
        lane_scanning = scanning[l];
        lane_setting  = stepping[l];
      end
    end
  end

  assign clean = lane_seen && !lane_bad;

  // Extend or end the clean run, starting afresh at setting 0
  // The sums and compares use only the stored record and the setting, so
  // the lane flags, which come through a 16-way select, only pick among
  // their results.
  assign first      = evaluated == '0;
  assign start_now  = first ? '0 : record.run_start;
  assign found_now  = !first && record.found;
  assign span_now   = evaluated - start_now;
  assign better     = !found_now || span_now > record.best_span;
  assign chosen_new = start_now + (span_now >> 1);
  assign chosen_old = record.best_start + (record.best_span >> 1);
  assign step       = evaluate && lane_scanning;

  always_comb begin
    record_next = record;
    if (step) begin
      record_next.found     = found_now;
      record_next.run_start = clean ? start_now : evaluated + 5'd1;
      if (clean && better) begin
        record_next.found      = 1'b1;
        record_next.best_start = start_now;
        record_next.best_span  = span_now;
      end
    end

    // Take the middle of the longest clean run after the last setting
    decide = step && evaluated == 5'd31 && (clean || found_now);
    if (decide) record_next.best_start = clean && better ? chosen_new : chosen_old;

    // Count down the settings to step
    set_done = record.best_start == '0;
    if (lane_setting && !set_done) record_next.best_start = record.best_start - 5'd1;
  end

endmodule
