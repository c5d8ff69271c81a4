// Link receivers of one side

module link_side #(
  parameter int SIDE        = 0,
  parameter bit SYNC_PULSES = 1'b0
) (
  input  logic        word_clk,
  input  logic        word_reset,
  input  logic        engine_down = 1'b0,
  input  logic [3:0]  lane_bits [16],
  output logic [15:0] delay_loadn,
  output logic [15:0] delay_move,
  output logic [15:0] delay_direction,
  input  logic [15:0] delay_cflag,
  input  logic        time_zero,
  input  logic        auto_sync_enable,
  output logic [7:0]  sync_request,
  output logic [7:0]  sector_joined,
  input  logic        engine_clk,
  input  logic        engine_reset,
  input  logic        flush,
  output logic [7:0]  single_valid,
  input  logic [7:0]  single_ready,
  output logic [47:0] single_data [8],
  output logic [1:0]  ecc_corrected,
  output logic [1:0]  ecc_uncorrectable,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,
  input  logic [7:0]  sync_executed = '0,
  input  logic        beacon = 1'b0,
  input  logic [18:0] beacon_number = '0
);

  // Bits from the K28.1 of a mark to the end of its CRC byte, and the four
  // cycles from the pins to the mark capture less the check stage that
  // reads A
  localparam logic [8:0] MARK_OFFSET = 9'(-(49 + 4 * (4 - 1)));

  // Calibration stays closed for 800 bits from a sync to a mark's first bit,
  // plus the 16 cycles from that bit to the mark's capture in its lane
  localparam logic [7:0] GUARD_CYCLES = 8'd215;

  localparam logic [11:0] LATENCY_PAGE = 12'h004 + 12'(SIDE);
  localparam logic [11:0] ERRORS_PAGE  = 12'h00B + 12'(SIDE);

  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_BUSY        = 3'd1;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;
  localparam logic [2:0] STATUS_BAD_VALUE   = 3'd4;

  logic [30:0] bit_count;
  logic [8:0]  window_cycle, window_cycle_next;
  logic [4:0]  window;

  logic [15:0]       slot_latency;
  logic              slot_latency_valid;
  logic [15:0][15:0] mark_number;
  logic [15:0][3:0]  mark_delay;
  logic [15:0][2:0]  mark_end;
  logic [15:0][12:0] code;
  logic [15:0][1:0]  code_end;
  logic [15:0]       code_valid, relock, symbol_valid, decoding, mark_hold;
  logic [15:0]       frame_ok, crc_error, malformed, mark_done, mark_good;
  logic [7:0]        symbol_control, symbol_late;
  logic [7:0][7:0]   symbol_data;
  logic [7:0][1:0]   symbol_end;
  logic [15:0][3:0]  mark_stamp;
  logic [15:0]       mark_parity, mark_seal;
  logic [15:0] error_count;
  logic        errors_done;
  logic [16:0] request_value;
  logic [15:0] lane_error, lane_fatal, mark_pass, frame_done;
  logic [7:0]  discard;
  logic [15:0] mark_pending, mark_guard, check_taken, check_pass, check_fail, sync_want;
  logic        check_matches, pass_matches;
  logic [15:0] scanning, stepping, seen, bad, code_error;
  logic        scan_load, scan_step, scan_observe, scan_clear, scan_relock, scan_moved, decide, set_done;
  logic [7:0]  guard_open, guard_open_before;
  logic [4:0]  last_setting;
  logic        latency_hit, errors_hit, request, request_write;
  logic        request_latency, request_errors, errors_read;
  logic        latency_waiting, latency_turn, latency_answer;
  logic        request_parity, request_intact, answer_intact, request_refused, answer_refused;
  logic [3:0]  request_lane;
  logic [14:0] unused_wdata;
  logic [1:0]  frame_last [16];
  logic [7:0]  read_lane;
  logic [1:0]  read_index [8];
  logic [55:0] read_data [8];

  // Side bit counter A
  // A side reset can stop the word clock, so A is taken from the next beacon
  // after it. The beacon and time zero cross on separate synchronizers, so
  // the reload can land one word cycle off the count A would have reached,
  // and the mark check re-anchors each lane's L once to absorb it.
  logic time_lost;

  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) time_lost_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1),
    .d(time_lost && !time_zero && !beacon), .q(time_lost)
  );

  logic [30:0] bit_count_next;

  assign bit_count_next = beacon && time_lost ? {beacon_number, 12'd0} : bit_count + 31'd4;

  tmr_reg #(.WIDTH(31)) bit_count_reg (
    .clk(word_clk), .reset(time_zero), .enable(1'b1), .d(bit_count_next), .q(bit_count)
  );

  // Copy the phase for the mark check
  // The check selects one of 16 lane records with bits 5:2 of A ahead of a
  // sum, so it keeps its own copy of them, loaded and reset exactly like A.
  logic [3:0] check_phase;

  tmr_reg #(.WIDTH(4)) check_phase_reg (
    .clk(word_clk), .reset(time_zero), .enable(1'b1), .d(bit_count_next[5:2]), .q(check_phase)
  );

  // Mark period tick for the sync requests
  // The tick falls half a period after A passes a multiple of 2^15 bits,
  // where no lane's mark arrives, because latencies lie in -1,024 to 96
  // bits.
  logic period_tick;

  tmr_reg #(.WIDTH(1)) period_tick_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(bit_count[14:2] == 13'h0FFF), .q(period_tick)
  );

  // Shared training window
  // Each tap setting gets 320 cycles: four tap steps in cycles 0 to 7, a
  // relock of the comma search at cycle 11 and counting from cycle 16, so the
  // tap move and symbols decoded before it never count. The trainer scores
  // the closed setting of each lane in cycles 0 to 15 and clears the flags
  // at cycle 15. The cycle flags are decoded once here, a cycle ahead, to
  // keep compares off the lane paths.
  assign window_cycle_next = window_cycle == 9'd319 ? 9'd0 : window_cycle + 9'd1;

  tmr_reg #(.WIDTH(9)) window_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(window_cycle_next), .q(window_cycle)
  );

  tmr_reg #(.WIDTH(5), .RESET_VALUE(5'b11000)) window_flag_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1),
    .d({window_cycle_next == 9'd0, window_cycle_next < 9'd8 && !window_cycle_next[0],
        window_cycle_next == 9'd11, window_cycle_next >= 9'd16, window_cycle_next == 9'd15}),
    .q(window)
  );

  // Shared scan setting
  // Every lane in training scans the 32 settings in step with the others,
  // joining at setting 0. The first scan starts with the second window after
  // a reset, as a lane's own scan did. The register holds the setting before
  // the current one, which is the one the trainer scores, so its sums need
  // no decrement.
  tmr_reg #(.WIDTH(5), .RESET_VALUE(5'd30)) setting_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1),
    .d(window_cycle_next == 9'd0 ? last_setting + 5'd1 : last_setting), .q(last_setting)
  );

  // Sync guard per sector
  // time_zero counts as a sync to every sector, so calibration after a
  // global sync works even while sync_executed is tied low. Set SYNC_PULSES
  // once the core drives sync_executed.
  for (genvar s = 0; s < 8; s++) begin : g_guard
    logic [7:0] guard, guard_next;

    // Count one cycle further, so the guard can also be read as it was a
    // cycle before, for a mark whose last byte was decoded late
    always_comb begin
      guard_next = guard == '0 ? '0 : guard - 8'd1;
      if (time_zero || sync_executed[s]) guard_next = GUARD_CYCLES + 8'd1;
    end

    tmr_reg #(.WIDTH(8)) guard_reg (
      .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(guard_next), .q(guard)
    );

    assign guard_open[s]        = guard[7:1] == '0;
    assign guard_open_before[s] = guard == '0;
  end

  // Decode the wait of a mark captured now, per lane
  // The mark check serves lane l when bit_count[5:2] is l, so a mark captured
  // in this cycle waits l - 1 - bit_count[5:2] cycles (modulo 16) beyond the
  // first. Decoding it here for every lane keeps a subtract off the select in
  // the check.
  logic [15:0][3:0] mark_wait;

  for (genvar l = 0; l < 16; l++) begin : g_wait
    assign mark_wait[l] = 4'(l - 1) - bit_count[5:2];
  end

  // Tap scan, shared by the lanes of the side
  lane_trainer #(.LANES(16)) trainer (
    .clk(word_clk), .reset(word_reset), .window, .last_setting, .visit(window_cycle[3:0]),
    .scanning, .stepping, .seen, .bad,
    .scan_load, .scan_step, .scan_observe, .scan_clear, .scan_relock, .scan_moved, .decide, .set_done
  );

  assign delay_direction = '0;

  // Lanes
  for (genvar l = 0; l < 16; l++) begin : g_lane
    lane_receiver #(.LANE(l)) lane (
      .clk(word_clk), .reset(word_reset), .lane_bits(lane_bits[l]),
      .delay_loadn(delay_loadn[l]), .delay_move(delay_move[l]), .delay_cflag(delay_cflag[l]),
      .visit(window_cycle[3:0]), .scan_load, .scan_step, .scan_observe, .scan_clear, .scan_relock,
      .scan_moved, .decide, .set_done,
      .scanning(scanning[l]), .stepping(stepping[l]), .seen(seen[l]), .bad(bad[l]),
      .code_valid(code_valid[l]), .code(code[l]), .code_end(code_end[l]), .relock(relock[l]),
      .code_error(code_error[l]), .decoding(decoding[l]), .mark_hold(mark_hold[l]),
      .frame_ok(frame_ok[l]), .crc_error(crc_error[l]), .malformed(malformed[l]),
      .mark_done(mark_done[l]), .mark_good(mark_good[l]),
      .time_zero, .wait_cycles(mark_wait[l]), .guard_open(guard_open[l / 2]),
      .guard_open_before(guard_open_before[l / 2]), .mark_late(mark_end[l][2]),
      .mark_pending(mark_pending[l]), .mark_stamp(mark_stamp[l]), .mark_guard(mark_guard[l]),
      .mark_seal(mark_seal[l]),
      .check_taken(check_taken[l]), .check_pass(check_pass[l]), .check_fail(check_fail[l]),
      .lane_error(lane_error[l]), .lane_fatal(lane_fatal[l]), .mark_pass(mark_pass[l]),
      .frame_done(frame_done[l])
    );
  end

  // Decoders and parsers, one per sector
  // Each sector keeps its own copy of the lane turn, because the shared
  // window count is too far from most decoders for a select that starts a
  // long decode.
  for (genvar s = 0; s < 8; s++) begin : g_decode
    logic turn;

    tmr_reg #(.WIDTH(1)) turn_reg (
      .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(window_cycle_next[0]), .q(turn)
    );

    decode_8b10b decoder (
      .clk(word_clk), .reset(word_reset), .turn, .resync(relock[2*s +: 2]),
      .code_valid(code_valid[2*s +: 2]), .code(code[2*s +: 2]), .code_end(code_end[2*s +: 2]),
      .symbol_valid(symbol_valid[2*s +: 2]), .symbol_control(symbol_control[s]),
      .symbol_data(symbol_data[s]), .symbol_end(symbol_end[s]), .symbol_late(symbol_late[s]),
      .code_error(code_error[2*s +: 2])
    );

    frame_check parser (
      .clk(word_clk), .reset(word_reset), .turn, .enable(decoding[2*s +: 2]),
      .symbol_valid(symbol_valid[2*s +: 2]), .symbol_control(symbol_control[s]),
      .symbol_data(symbol_data[s]), .symbol_end(symbol_end[s]), .symbol_late(symbol_late[s]),
      .discard(discard[s]), .mark_hold(mark_hold[2*s +: 2]),
      .frame_done(frame_ok[2*s +: 2]), .frame_last({frame_last[2*s+1], frame_last[2*s]}),
      .crc_error(crc_error[2*s +: 2]), .malformed(malformed[2*s +: 2]),
      .mark_done(mark_done[2*s +: 2]), .mark_good(mark_good[2*s +: 2]),
      .mark_number(mark_number[2*s +: 2]), .mark_delay(mark_delay[2*s +: 2]), .mark_end(mark_end[2*s +: 2]),
      .mark_parity(mark_parity[2*s +: 2]),
      .read_lane(read_lane[s]), .read_index(read_index[s]), .read_data(read_data[s])
    );
  end

  // Mark check, shared by the lanes of the side
  mark_check #(.LANES(16), .SYNC_PULSES(SYNC_PULSES), .BASE_OFFSET(MARK_OFFSET)) check (
    .clk(word_clk), .reset(word_reset), .time_zero,
    .sync_executed, .mark_base(bit_count), .phase(check_phase),
    .pending(mark_pending), .pending_number(mark_number), .pending_delay(mark_delay),
    .pending_end(mark_end), .pending_wait(mark_stamp), .pending_guard(mark_guard), .guard_open,
    .pending_parity(mark_parity), .pending_seal(mark_seal),
    .lane_error, .lane_fatal,
    .host_waiting(latency_waiting && !word_reset), .host_write(request_write && request_intact && !request_refused),
    .host_lane(request_lane),
    .host_value(request_value), .host_turn(latency_turn),
    .taken(check_taken), .pass(check_pass), .fail(check_fail), .sync_want,
    .pass_matches(check_matches), .slot_latency, .slot_latency_valid
  );

  // Delay the number compare of a pass like the lane's pass report
  tmr_reg #(.WIDTH(1)) pass_matches_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(check_matches), .q(pass_matches)
  );

  // Sector FIFO reset handshake
  // All eight sector FIFOs share word_reset and engine_reset, so one bridge
  // serves them all. The word side also closes on engine_down, the engine's
  // reset source in word_clk, because a stopped engine_clk never starts the
  // round that would close it.
  logic fifo_word_active, fifo_word_clear, fifo_engine_active, fifo_engine_clear;

  cdc_reset_bridge fifo_bridge (
    .a_clk(word_clk), .a_reset(word_reset || engine_down), .a_active(fifo_word_active), .a_clear(fifo_word_clear),
    .b_clk(engine_clk), .b_reset(engine_reset), .b_active(fifo_engine_active), .b_clear(fifo_engine_clear)
  );

  // Correctors, one for each group of four sectors
  // The sectors of a group take the corrector in turn, one engine cycle in
  // four. A store books at most two singles a slice, and a turn comes 2.25
  // times a slice. An upset of the turn count only moves the turns within
  // the group, so it is a plain register.
  logic [1:0]  engine_turn;
  logic [55:0] codeword [8];
  logic [47:0] corrected [2];
  logic [1:0]  group_corrected, group_uncorrectable;
  logic [7:0]  single_taken;

  always_ff @(posedge engine_clk) engine_turn <= engine_reset ? 2'd0 : engine_turn + 2'd1;

  for (genvar g = 0; g < 2; g++) begin : g_group
    single_corrector corrector (
      .codeword(codeword[4*g + 32'(engine_turn)]), .data(corrected[g]),
      .corrected(group_corrected[g]), .uncorrectable(group_uncorrectable[g])
    );
  end

  // Count a word as its sector takes it
  // Only the sector whose turn it is can take a word, so the flags of the
  // group's corrector belong to that word.
  always_ff @(posedge engine_clk) begin
    for (int g = 0; g < 2; g++) begin
      ecc_corrected[g]     <= !engine_reset && |single_taken[4*g +: 4] && group_corrected[g];
      ecc_uncorrectable[g] <= !engine_reset && |single_taken[4*g +: 4] && group_uncorrectable[g];
    end
  end

  // Sectors
  for (genvar s = 0; s < 8; s++) begin : g_sector
    logic sector_discard;

    sector_join sector (
      .word_clk, .word_reset,
      .lane_error(lane_error[2*s +: 2]), .mark_pass(mark_pass[2*s +: 2]),
      .pass_matches, .sync_want(sync_want[2*s +: 2]),
      .time_zero,
      .frame_done(frame_done[2*s +: 2]), .frame_last({frame_last[2*s+1], frame_last[2*s]}),
      .read_data(read_data[s]), .read_lane(read_lane[s]), .read_index(read_index[s]), .discard(sector_discard),
      .auto_sync_enable, .period_tick, .sync_request(sync_request[s]), .joined(sector_joined[s]),
      .engine_clk, .engine_reset, .flush,
      .word_active(fifo_word_active), .word_clear(fifo_word_clear),
      .engine_active(fifo_engine_active), .engine_clear(fifo_engine_clear),
      .engine_turn(engine_turn == 2'(s % 4)), .codeword(codeword[s]), .corrected(corrected[s / 4]),
      .single_valid(single_valid[s]), .single_ready(single_ready[s]), .single_data(single_data[s]),
      .single_taken(single_taken[s])
    );

    assign discard[s] = sector_discard;
  end

  // Registers
  // A latency access waits for its lane's turn in the mark check, which
  // reads L into a register that cycle. A write lands on the same edge, so
  // the answer carries the value held before it. An error count is answered
  // when the counter unit next visits the lane. Both answers come within
  // 19 cycles, or 35 when a calibration or a re-anchor takes the latency
  // write port. A latency write is never made in a reset cycle, and its
  // answer follows one cycle later even if the reset comes then.

  assign unused_wdata = reg_wdata[30:16];
  assign latency_hit  = reg_address[15:4] == LATENCY_PAGE;
  assign errors_hit   = reg_address[15:4] == ERRORS_PAGE;

  always_ff @(posedge word_clk) begin
    if (reg_valid) begin
      request_write   <= reg_write;
      request_latency <= latency_hit;
      request_errors  <= errors_hit;
      request_lane    <= reg_address[3:0];
      request_value   <= {reg_wdata[31], reg_wdata[15:0]};
      request_parity  <= ^{reg_write, reg_address[3:0], reg_wdata[31], reg_wdata[15:0]};
    end
    request <= reg_valid && !word_reset;
  end

  // Check the held request while it waits
  // The plain request fields wait up to 35 cycles for the lane's turn, so
  // their parity is taken at capture and checked at the turn. A request that
  // fails the check writes nothing and is answered BUSY.
  assign request_intact = request_parity == ^{request_write, request_lane, request_value};

  // Refuse a valid latency outside the calibration range
  // The closing delay of the engine absorbs no more than 96 bits, so a
  // written L must meet the same range as a calibrated one.
  assign request_refused = request_write && request_value[16]
                        && !((request_value[15:7] == '0 && !(request_value[6:5] == 2'b11 && request_value[4:0] != '0))
                             || request_value[15:10] == '1);

  // Wait for the lane's turn
  always_ff @(posedge word_clk) begin
    if (word_reset) begin
      latency_waiting <= 1'b0;
      latency_answer  <= 1'b0;
    end else begin
      if (request && request_latency) latency_waiting <= 1'b1;
      if (latency_turn) latency_waiting <= 1'b0;
      latency_answer <= latency_turn;
    end
    answer_intact  <= request_intact;
    answer_refused <= request_refused;
  end

  assign errors_read = request && request_errors && !request_write && !request_latency;

  error_counts errors (
    .clk(word_clk), .reset(word_reset), .lane_error, .visit(window_cycle[3:0]),
    .read_valid(errors_read && !word_reset), .read_lane(request_lane),
    .read_done(errors_done), .read_count(error_count)
  );

  // Answer
  always_ff @(posedge word_clk) begin
    reg_done   <= ((request && !request_latency && !errors_read) || errors_done) && !word_reset || latency_answer;
    reg_rdata  <= '0;
    reg_status <= STATUS_BAD_ADDRESS;
    if (errors_done) begin
      reg_rdata  <= {16'd0, error_count};
      reg_status <= STATUS_OK;
    end else if (latency_answer) begin
      reg_rdata  <= {slot_latency_valid, 15'd0, slot_latency};
      reg_status <= answer_intact ? STATUS_OK : STATUS_BUSY;
      if (answer_intact && answer_refused) reg_status <= STATUS_BAD_VALUE;
    end
  end

endmodule
