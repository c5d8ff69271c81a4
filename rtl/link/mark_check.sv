// Shared start mark check

module mark_check #(
  parameter int LANES       = 4,
  parameter bit SYNC_PULSES = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        time_zero,
  input  logic [LANES/2-1:0] sync_executed,
  input  logic [30:0] mark_base,
  input  logic [1:0]  phase,
  input  logic [LANES-1:0] pending,
  input  logic [LANES-1:0][15:0] pending_number,
  input  logic [LANES-1:0][4:0] pending_skew,
  input  logic [LANES-1:0][1:0] pending_stamp,
  input  logic [LANES-1:0] pending_guard,
  input  logic [LANES/2-1:0] guard_open,
  input  logic [LANES-1:0] lane_error,
  input  logic [LANES-1:0] lane_fatal,
  input  logic [LANES-1:0] latency_write,
  input  logic [16:0] latency_wdata,
  output logic [LANES-1:0] taken,
  output logic [LANES-1:0] pass,
  output logic [LANES-1:0] fail,
  output logic [LANES-1:0] sync_want,
  output logic [15:0] slot_latency,
  output logic        slot_latency_valid
);

  localparam int SLOT_BITS = $clog2(LANES);

  typedef struct packed {
    logic [15:0] latency;
    logic        valid;
    logic        enabled;
  } latency_t;

  latency_t              lane_state [LANES];
  logic [SLOT_BITS-1:0]  slot, slot_1, slot_2, slot_3;
  logic                  valid_1, valid_2, valid_3;
  logic [30:0]           base_1;
  logic [15:0]           number_1;
  logic [6:0]            adjust_1;
  logic [15:0]           latency_1, latency_2;
  logic                  latency_valid_1, latency_valid_2;
  logic                  enabled_1, enabled_2, open_1, open_2;
  logic [30:0]           measured_2, measured_3, error_3;
  logic                  latency_valid_3, enabled_3, open_3;
  logic                  resync, guarded_now, on_time, fits, calibrated, pass_now, time_fail_now;
  logic [2:0]            age;
  logic                  calibrate_4, host_write;
  logic [15:0]           calibration_4, write_value;

  // A sync drops the calibration of every mark in flight, and time zero
  // drops the marks, because A and the front end's time have both moved.
  assign resync = time_zero || |sync_executed;

  // Serve one lane a cycle, in turn
  assign slot = SLOT_BITS'(phase);

  always_comb begin
    taken = '0;
    taken[slot] = pending[slot];
  end

  // Take the record and the lane's L
  // A mark waits one to LANES cycles, counted from its stamp, and the base
  // is moved back by that wait plus the cycle the lane spends capturing it.
  assign age = 3'((phase - pending_stamp[slot] - 2'd1) & 2'(LANES - 1)) + 3'd1;

  always_ff @(posedge clk) begin
    valid_1         <= pending[slot] && !reset && !time_zero;
    slot_1          <= slot;
    base_1          <= mark_base;
    number_1        <= pending_number[slot];
    adjust_1        <= {{2{pending_skew[slot][4]}}, pending_skew[slot]} - {2'b00, age, 2'b00} - 7'd4;
    latency_1       <= lane_state[slot].latency;
    latency_valid_1 <= lane_state[slot].valid;
    enabled_1       <= lane_state[slot].enabled;
    open_1          <= pending_guard[slot] && guard_open[slot / 2] && !resync;
  end

  // Take D and M * 2^15 off the arrival bit
  always_ff @(posedge clk) begin
    valid_2         <= valid_1 && !reset && !time_zero;
    slot_2          <= slot_1;
    measured_2      <= base_1 + {{24{adjust_1[6]}}, adjust_1} - {number_1, 15'd0};
    latency_2       <= latency_1;
    latency_valid_2 <= latency_valid_1;
    enabled_2       <= enabled_1;
    open_2          <= open_1 && !resync;
  end

  assign slot_latency       = latency_1;
  assign slot_latency_valid = latency_valid_1;

  // Compare with L
  always_ff @(posedge clk) begin
    valid_3         <= valid_2 && !reset && !time_zero;
    slot_3          <= slot_2;
    error_3         <= measured_2 - {{15{latency_2[15]}}, latency_2};
    measured_3      <= measured_2;
    latency_valid_3 <= latency_valid_2;
    enabled_3       <= enabled_2;
    open_3          <= open_2 && !resync;
  end

  // Accept an error of -1, 0 or +1 bit, modulo 2^31
  // A new L must lie in -1,024 to 3,071
  assign on_time = error_3[30:1] == '0 || error_3 == '1;
  assign fits    = (measured_3[30:12] == '0 && measured_3[11:10] != 2'b11) || measured_3[30:10] == '1;

  assign calibrated    = valid_3 && !latency_valid_3 && enabled_3 && open_3 && fits;
  assign pass_now      = valid_3 && (latency_valid_3 ? on_time : enabled_3 && open_3 && fits);
  assign guarded_now   = valid_3 && !latency_valid_3 && !open_3;
  assign time_fail_now = valid_3 && latency_valid_3 && !on_time;

  // Write L at the lane's next turn
  // Host writes also come only at the lane's turn, so each check needs one
  // write bus, and a host write in the same cycle wins over calibration.
  always_ff @(posedge clk) begin
    calibrate_4   <= calibrated && !reset && !time_zero;
    calibration_4 <= measured_3[15:0];
  end

  assign host_write  = |latency_write;
  assign write_value = host_write ? latency_wdata[15:0] : calibration_4;

  // Keep L, its valid flag and the calibration enable per lane
  // Two kinds of error leave calibration enabled and ask for no sync: a mark
  // failed only by the guard or by a sync during its check (its error comes
  // back from the lane one cycle after the fail), and a frame or mark error
  // inside the guard. Both come from traffic sent on the old time, and
  // counting them would call for an addressed sync to every sector whose
  // frame the sync cut. Code errors always count, because a front end that
  // restarts shows them.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    latency_t next;
    logic     guarded, excused, counted, calibrate;

    assign counted   = lane_error[l] && !excused && !lane_state[l].valid && (lane_fatal[l] || guard_open[l / 2]);
    assign calibrate = calibrate_4 && slot == SLOT_BITS'(l) && !lane_state[l].valid;

    always_comb begin
      next = lane_state[l];

      // Disable calibration only where addressed syncs are seen, because
      // nothing else would enable it again before a global sync
      if (counted && SYNC_PULSES) next.enabled = 1'b0;
      if (calibrate || latency_write[l]) next.latency = write_value;
      if (calibrate) begin
        next.valid   = 1'b1;
        next.enabled = 1'b0;
      end
      if (sync_executed[l / 2]) next.enabled = 1'b1;
      if (time_zero) begin
        next.valid   = 1'b0;
        next.enabled = 1'b1;
      end
      if (latency_write[l]) next.valid = latency_wdata[16];
    end

    tmr_reg #(.WIDTH($bits(latency_t))) latency_reg (
      .clk, .reset, .enable(1'b1), .d(next), .q(lane_state[l])
    );

    always_ff @(posedge clk) begin
      pass[l]      <= !reset && !time_zero && pass_now && slot_3 == SLOT_BITS'(l);
      fail[l]      <= !reset && !time_zero && valid_3 && !pass_now && slot_3 == SLOT_BITS'(l);
      guarded      <= !reset && !time_zero && guarded_now && slot_3 == SLOT_BITS'(l);
      excused      <= guarded;
      sync_want[l] <= !reset && ((time_fail_now && slot_3 == SLOT_BITS'(l)) || (counted && lane_state[l].enabled));
    end
  end

endmodule
