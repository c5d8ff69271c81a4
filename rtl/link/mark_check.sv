// Shared start mark check

module mark_check #(
  parameter int LANES       = 16,
  parameter bit SYNC_PULSES = 1'b0,
  parameter logic [8:0] BASE_OFFSET = '0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        time_zero,
  input  logic [LANES/2-1:0] sync_executed,
  input  logic [30:0] mark_base,
  input  logic [$clog2(LANES)-1:0] phase,
  input  logic [LANES-1:0] pending,
  input  logic [LANES-1:0][15:0] pending_number,
  input  logic [LANES-1:0][3:0] pending_delay,
  input  logic [LANES-1:0][2:0] pending_end,
  input  logic [LANES-1:0][$clog2(LANES)-1:0] pending_wait,
  input  logic [LANES-1:0] pending_guard,
  input  logic [LANES-1:0] pending_parity,
  input  logic [LANES-1:0] pending_seal,
  input  logic [LANES/2-1:0] guard_open,
  input  logic [LANES-1:0] lane_error,
  input  logic [LANES-1:0] lane_fatal,
  input  logic        host_waiting,
  input  logic        host_write,
  input  logic [$clog2(LANES)-1:0] host_lane,
  input  logic [16:0] host_value,
  output logic        host_turn,
  output logic [LANES-1:0] taken,
  output logic [LANES-1:0] pass,
  output logic [LANES-1:0] fail,
  output logic [LANES-1:0] sync_want,
  output logic        pass_matches,
  output logic [15:0] slot_latency,
  output logic        slot_latency_valid
);

  localparam int SLOT_BITS = $clog2(LANES);

  typedef struct packed {
    logic valid;
    logic enabled;
    logic anchor;
  } flags_t;

  localparam flags_t FLAGS_RESET = '{valid: 1'b0, enabled: 1'b0, anchor: 1'b1};

  flags_t                flags [LANES];
  logic [SLOT_BITS-1:0]  slot, slot_1, slot_2, slot_3, result_slot, excused_slot;
  logic                  valid_1, valid_2, valid_3;
  logic                  intact_1, intact_2, intact_3;
  logic [15:0]           number_1, number_2, number_3;
  logic [8:0]            adjust_1;
  logic [15:0]           latency_read, latency_2;
  logic                  latency_valid_2, latency_valid_3;
  logic                  enabled_2, enabled_3, open_1, open_2, open_3;
  logic                  anchor_2, host_wrote_2, anchor_pass_3;
  logic [30:0]           measured_2, error_2;
  logic [15:0]           latency_3, last_number;
  logic                  fits_3, on_time_3, step_up_3, step_down_3;
  logic                  resync, guarded_now, on_time, fits, calibrated, pass_now, time_fail_now;
  logic                  valid_at_3, calibrate_now, anchor_now, latency_write_now, host_write_now;
  logic                  result_pass, result_fail, result_guarded, excused_any;
  logic [LANES-1:0]      sync_next;

  // A sync drops the calibration of every mark in flight, and time zero
  // drops the marks, because A and the front end's time have both moved.
  assign resync = time_zero || |sync_executed;

  // Serve one lane a cycle, in turn
  assign slot = phase;

  always_comb begin
    taken = '0;
    taken[slot] = pending[slot];
  end

  // Take the record and check its two parity bits together
  // A mark waits one to LANES cycles. Its lane stamps the wait less one
  // when it captures the mark, because the lane knows the slot it is served
  // in, so no subtract follows the select here. The base is moved back by
  // that wait, by the cycle the lane spends capturing the mark, by the cycle
  // between this stage and the sum, which reads mark_base directly, and by
  // the cycle of a late decode (bit 2 of the end). The constant offset of
  // mark_base rides in the same sum.
  logic [8:0] wait_term;
  logic [5:0] mark_term;

  assign wait_term = BASE_OFFSET - 9'd12 - 9'({pending_wait[slot], 2'b00});
  assign mark_term = {{3{pending_end[slot][2]}}, pending_end[slot]} - 6'(pending_delay[slot]);

  // Hold the stages in triplicated registers
  // A stage upset could calibrate a wrong L, pass a mark on another lane or
  // leave a lane waiting for an answer that never comes, so every field of
  // the three stages and of the results is voted.
  tmr_reg #(.WIDTH(1 + SLOT_BITS + 16 + 9 + 1 + 1)) stage_1_reg (
    .clk, .reset, .enable(1'b1),
    .d({pending[slot] && !reset && !time_zero, slot, pending_number[slot], wait_term + {{3{mark_term[5]}}, mark_term},
        pending_guard[slot] && guard_open[slot / 2] && !resync,
        !(^{pending_number[slot], pending_delay[slot], pending_end[slot], pending_parity[slot],
            pending_wait[slot], pending_guard[slot], pending_seal[slot]})}),
    .q({valid_1, slot_1, number_1, adjust_1, open_1, intact_1})
  );

  // Lane latencies
  // The lane of stage 1 is read every cycle and written back voted, so every
  // word is scrubbed every LANES cycles. A calibration or a re-anchor writes
  // its own lane instead, and a host write takes the place of the scrub at
  // its lane. The write is registered in the memory, because the reset and
  // the host turn reach it from across the side.
  logic [SLOT_BITS-1:0] write_slot;
  logic [15:0]          write_value;

  tmr_lutram #(.WIDTH(16), .DEPTH(LANES), .WRITE_STAGE(1'b1)) latency_ram (
    .clk, .write(1'b1), .write_address(write_slot), .write_data(write_value),
    .read_address(slot_1), .read_data(latency_read)
  );

  always_comb begin
    write_slot  = slot_1;
    write_value = latency_read;
    if (latency_write_now) begin
      write_slot  = slot_3;
      write_value = latency_3 + {{13{step_down_3}}, step_up_3 || step_down_3, 2'b00};
    end else if (host_write_now) begin
      write_value = host_value[15:0];
    end
  end

  // Host access at the lane's turn in stage 1, unless stage 3 writes
  assign latency_write_now = calibrate_now || anchor_now;
  assign host_turn         = host_waiting && slot_1 == host_lane && !latency_write_now;
  assign host_write_now    = host_turn && host_write;

  // Take D and M * 2^15 off the arrival bit
  // The low sum sets bit 15 when adding the negative adjust borrows from the
  // high half.
  logic [15:0] low_sum;

  assign low_sum = {1'b0, mark_base[14:0]} + {{7{adjust_1[8]}}, adjust_1};

  // A host write lands in the cycle in which its lane is in stage 1, so
  // host_wrote_2 marks the record whose L was replaced behind it.
  tmr_reg #(.WIDTH(1 + SLOT_BITS + 16 + 31 + 16 + 6)) stage_2_reg (
    .clk, .reset, .enable(1'b1),
    .d({valid_1 && !reset && !time_zero, slot_1, number_1,
        mark_base[30:15] - number_1 - {15'd0, low_sum[15]}, low_sum[14:0], latency_read,
        flags[slot_1].valid, flags[slot_1].enabled, flags[slot_1].anchor, host_write_now,
        open_1 && !resync, intact_1}),
    .q({valid_2, slot_2, number_2, measured_2, latency_2, latency_valid_2, enabled_2, anchor_2, host_wrote_2,
        open_2, intact_2})
  );

  assign slot_latency       = latency_2;
  assign slot_latency_valid = latency_valid_2;

  // Compare with L
  // A new L must lie in -1,024 to 96
  assign fits = (measured_2[30:7] == '0 && !(measured_2[6:5] == 2'b11 && measured_2[4:0] != '0))
             || measured_2[30:10] == '1;

  // Take the valid flag of the lane as it will stand in stage 3
  // The flag that a stage-3 calibration tests is read here with this
  // cycle's changes applied in the order of the flag update below, so the
  // 16-way select is off the latency write path.
  logic valid_now_2, valid_next_2;

  always_comb begin
    valid_now_2 = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (slot_2 == SLOT_BITS'(l)) valid_now_2 = flags[l].valid;
    end
    valid_next_2 = valid_now_2;
    if (calibrate_now && slot_3 == slot_2) valid_next_2 = 1'b1;
    if (time_zero) valid_next_2 = 1'b0;
    if (host_write_now && host_lane == slot_2) valid_next_2 = host_value[16];
  end

  // Accept an error of -1, 0 or +1 bit, modulo 2^31
  // The test is made here and only its result is staged, so the pass that
  // writes the number memory in stage 3 starts from a register.
  assign error_2 = measured_2 - {{15{latency_2[15]}}, latency_2};

  // Take a whole word cycle of A as a step while the lane re-anchors
  // A side reset reloads A through a crossing whose latency can differ by
  // one word cycle from that of the time-zero pulse, so an error within a
  // bit of -4 or +4 moves L by 4 once. The staged value is then L instead
  // of the measured calibration. The decision is staged whole, so the host
  // turn that it blocks starts from one register.
  logic near_step, step_up_2, step_down_2, on_time_2;

  assign near_step   = latency_valid_2 && anchor_2 && error_2[2:0] >= 3'd3 && error_2[2:0] <= 3'd5;
  assign step_up_2   = near_step && error_2[30:3] == '0;
  assign step_down_2 = near_step && error_2[30:3] == '1;
  assign on_time_2   = error_2[30:1] == '0 || error_2 == '1 || step_up_2 || step_down_2;

  tmr_reg #(.WIDTH(1 + SLOT_BITS + 16 + 1 + 1 + 16 + 8)) stage_3_reg (
    .clk, .reset, .enable(1'b1),
    .d({valid_2 && !reset && !time_zero, slot_2, number_2, on_time_2, fits,
        latency_valid_2 ? latency_2 : measured_2[15:0], latency_valid_2, enabled_2, open_2 && !resync, intact_2,
        valid_next_2, valid_2 && !reset && !time_zero && intact_2 && latency_valid_2 && anchor_2 && !host_wrote_2
        && on_time_2,
        step_up_2, step_down_2}),
    .q({valid_3, slot_3, number_3, on_time_3, fits_3, latency_3, latency_valid_3, enabled_3, open_3, intact_3,
        valid_at_3, anchor_pass_3, step_up_3, step_down_3})
  );

  assign on_time = on_time_3;

  // A record that fails its parity fails like a mark with a bad CRC-8
  assign calibrated    = valid_3 && intact_3 && !latency_valid_3 && enabled_3 && open_3 && fits_3;
  assign pass_now      = valid_3 && intact_3 && (latency_valid_3 ? on_time : enabled_3 && open_3 && fits_3);
  assign guarded_now   = valid_3 && intact_3 && !latency_valid_3 && !open_3;
  assign time_fail_now = valid_3 && intact_3 && latency_valid_3 && !on_time;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (valid_at_3 != flags[slot_3].valid) $error("mark_check: staged valid flag differs from lane %0d", slot_3);
  end
`endif

  assign calibrate_now = calibrated && !valid_at_3 && !reset && !time_zero;

  // Re-anchor a lane at its first on-time mark, unless the host has just
  // replaced its L, which then re-anchors at the next mark instead
  assign anchor_now = anchor_pass_3 && !reset && !time_zero;

  // Number of the latest pass of each sector
  // The sector joins only on two passes of one number, so the check compares
  // each pass with the one before it in the same sector and sends the result
  // instead of the number. Both lanes of a sector meet one word, and every
  // word is written back voted twice in LANES cycles. The two lanes of a
  // sector come in consecutive cycles, so the second reads the first one's
  // write through the memory's forwarding.
  logic [SLOT_BITS-2:0] sector_3;
  logic                 record_pass;

  assign sector_3    = slot_3[SLOT_BITS-1:1];
  assign record_pass = !reset && !time_zero && pass_now;

  tmr_lutram #(.WIDTH(16), .DEPTH(LANES / 2), .WRITE_STAGE(1'b1)) number_ram (
    .clk, .write(1'b1), .write_address(sector_3), .write_data(record_pass ? number_3 : last_number),
    .read_address(sector_3), .read_data(last_number)
  );

  // Results, one lane a cycle
  tmr_reg #(.WIDTH(3 + SLOT_BITS + 1)) result_reg (
    .clk, .reset, .enable(1'b1),
    .d({record_pass, !reset && !time_zero && valid_3 && !pass_now, !reset && !time_zero && guarded_now, slot_3,
        number_3 == last_number}),
    .q({result_pass, result_fail, result_guarded, result_slot, pass_matches})
  );

  tmr_reg #(.WIDTH(1 + SLOT_BITS)) excused_reg (
    .clk, .reset, .enable(1'b1), .d({result_guarded, result_slot}), .q({excused_any, excused_slot})
  );

  // Keep the valid flag and the calibration enable per lane
  // Two kinds of error leave calibration enabled and ask for no sync: a mark
  // failed only by the guard or by a sync during its check (its error comes
  // back from the lane one cycle after the fail), and a frame or mark error
  // inside the guard. Both come from traffic sent on the old time, and
  // counting them would call for an addressed sync to every sector whose
  // frame the sync cut. Code errors always count, because a front end that
  // restarts shows them.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    flags_t next;
    logic   excused, counted, calibrate, anchored, host_here;

    assign excused   = excused_any && excused_slot == SLOT_BITS'(l);
    assign counted   = lane_error[l] && !excused && !flags[l].valid && (lane_fatal[l] || guard_open[l / 2]);
    assign calibrate = calibrate_now && slot_3 == SLOT_BITS'(l);
    assign anchored  = anchor_now && slot_3 == SLOT_BITS'(l);
    assign host_here = host_write_now && host_lane == SLOT_BITS'(l);

    always_comb begin
      next = flags[l];

      // Disable calibration only where addressed syncs are seen, because
      // nothing else would enable it again before a global sync
      if (counted && SYNC_PULSES) next.enabled = 1'b0;
      if (calibrate) begin
        next.valid   = 1'b1;
        next.enabled = 1'b0;
      end
      if (sync_executed[l / 2]) next.enabled = 1'b1;
      if (anchored) next.anchor = 1'b0;
      if (time_zero) begin
        next.valid   = 1'b0;
        next.enabled = 1'b1;
        next.anchor  = 1'b0;
      end
      if (host_here) next.valid = host_value[16];
    end

    // A side reset sets the re-anchor flag, because it can leave A one word
    // cycle off the count that a written-back L was measured on
    tmr_reg #(.WIDTH($bits(flags_t)), .RESET_VALUE(FLAGS_RESET)) flags_reg (
      .clk, .reset, .enable(1'b1), .d(next), .q(flags[l])
    );

    assign pass[l] = result_pass && result_slot == SLOT_BITS'(l);
    assign fail[l] = result_fail && result_slot == SLOT_BITS'(l);

    assign sync_next[l] = (time_fail_now && slot_3 == SLOT_BITS'(l)) || (counted && flags[l].enabled);
  end

  tmr_reg #(.WIDTH(LANES)) sync_want_reg (
    .clk, .reset, .enable(1'b1), .d(sync_next), .q(sync_want)
  );

endmodule
