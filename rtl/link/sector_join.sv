// Sector join, lane merge and crossing FIFO

module sector_join (
  input  logic        word_clk,
  input  logic        word_reset,
  input  logic [1:0]  lane_error,
  input  logic [1:0]  mark_pass,
  input  logic        pass_matches,
  input  logic [1:0]  sync_want,
  input  logic        time_zero,
  input  logic [1:0]  frame_done,
  input  logic [1:0][1:0]  frame_last,
  input  logic [55:0] read_data,
  output logic        read_lane,
  output logic [1:0]  read_index,
  output logic        discard,
  input  logic        auto_sync_enable,
  input  logic        period_tick,
  output logic        sync_request,
  output logic        joined,
  input  logic        engine_clk,
  input  logic        engine_reset,
  input  logic        word_active,
  input  logic        word_clear,
  input  logic        engine_active,
  input  logic        engine_clear,
  input  logic        flush,
  input  logic        engine_turn,
  output logic [55:0] codeword,
  input  logic [47:0] corrected,
  output logic        single_valid,
  input  logic        single_ready,
  output logic [47:0] single_data,
  output logic        single_taken
);

  typedef struct packed {
    logic [1:0] passed;
    logic       joined;
  } join_t;

  typedef struct packed {
    logic [1:0] pending;
    logic [1:0] last_0;
    logic [1:0] last_1;
    logic       older;
    logic       held;
    logic       draining;
    logic       lane;
    logic [1:0] index;
  } merge_t;

  typedef struct packed {
    logic request;
    logic held;
  } sync_t;

  join_t       join_state, join_next;
  merge_t      merge, merge_next;
  sync_t       sync_state, sync_next;
  logic [1:0]  accept;
  logic [55:0] rd_data;
  logic        rd_valid, rd_ready;
  logic        out_valid, refill;
  logic        unused_wr_ready, unused_wr_active, unused_rd_active;

  // Join on a common mark, mask on any error or time zero
  // An error on one lane clears the passed marks of both lanes. A pass with
  // another number than the sector's pass before it restarts the pair, so
  // both flags set means that both lanes passed one number. The shared mark
  // check passes one lane a cycle, keeps the number of the latest pass of
  // each sector and sends the compare with the pass. Should both lanes pass
  // in one cycle, lane 1 alone counts, which can only delay a join.
  logic conflict, refuse, abandon;

  assign discard = |lane_error;

  // Hold frames of a lane that passed while its sector waits for the other
  // A frame that completes after its lane's pass can end before the other
  // lane's pass of the same mark reaches the sector, so it waits in its
  // buffer half for the join. A second frame on that lane, or a frame while
  // frames of the joined state still drain, would overwrite or mix with it,
  // so the pair starts again at the next mark instead of losing a frame.
  // Held frames are dropped once their lane loses its pass or passes again.
  assign conflict = |(frame_done & join_state.passed) && |merge.pending;
  assign refuse   = discard || time_zero || (!join_state.joined && conflict);
  assign abandon  = merge.held && !join_state.joined && |(merge.pending & (~join_state.passed | mark_pass));

  always_comb begin
    join_next = join_state;
    if (|mark_pass) begin
      if (!pass_matches) join_next.passed = '0;
      join_next.passed[mark_pass[1]] = 1'b1;
    end
    if (&join_state.passed)
      join_next.joined = 1'b1;
    if (conflict && !join_state.joined)
      join_next.passed = '0;
    if (discard || time_zero) begin
      join_next.passed = '0;
      join_next.joined = 1'b0;
    end
  end

  tmr_reg #(.WIDTH($bits(join_t))) join_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(join_next), .q(join_state)
  );

  assign joined = join_state.joined;

  // Queue completed frames in completion order, lane 0 first on a tie
  assign accept = refuse ? 2'b00 : frame_done & (join_state.passed | {2{join_state.joined}});

  always_comb begin
    merge_next = merge;

    if (merge.draining) begin
      if (merge.index == (merge.lane ? merge.last_1 : merge.last_0)) begin
        merge_next.draining = 1'b0;
        if (merge.lane) merge_next.pending[1] = 1'b0;
        else merge_next.pending[0] = 1'b0;
      end else begin
        merge_next.index = merge.index + 2'd1;
      end
    end else if (|merge.pending && !merge.held) begin
      merge_next.draining = 1'b1;
      merge_next.lane     = &merge.pending ? merge.older : merge.pending[1];
      merge_next.index    = '0;
    end

    if (accept[0]) begin
      merge_next.pending[0] = 1'b1;
      merge_next.last_0     = frame_last[0];
    end
    if (accept[1]) begin
      merge_next.pending[1] = 1'b1;
      merge_next.last_1     = frame_last[1];
    end
    if (accept == 2'b11) merge_next.older = 1'b0;
    else if (accept[0]) merge_next.older = merge.pending[1];
    else if (accept[1]) merge_next.older = !merge.pending[0];

    // Release held frames at the join, drop them when the pair fails
    merge_next.held = !join_state.joined && !abandon && (merge.held || |accept);
    if (abandon) merge_next.pending = '0;

    // Drop frames still queued at time zero, because they carry the old time
    if (time_zero) begin
      merge_next.pending  = '0;
      merge_next.held     = 1'b0;
      merge_next.draining = 1'b0;
    end
  end

  tmr_reg #(.WIDTH($bits(merge_t))) merge_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(merge_next), .q(merge)
  );

  assign read_lane  = merge.lane;
  assign read_index = merge.index;

  // Take the single out of its lane
  // The buffer holds each single as a codeword tagged with its lane. Time
  // zero drops the word, because it carries the old time.
  logic word_valid;

  assign word_valid = merge.draining && !word_reset && !time_zero;

  // Write the codeword
  // A single is dropped when the FIFO is full or in reset. The reset
  // handshake of the FIFO comes from the side, which runs one for all its
  // sectors.
  cdc_fifo #(
    .WIDTH(56), .ADDR_BITS(9), .BINARY_POINTER(1'b0), .OUTPUT_REGISTER(1'b1), .SHARED_BRIDGE(1'b1)
  ) fifo (
    .wr_clk(word_clk), .wr_reset(word_reset),
    .wr_valid(word_valid), .wr_ready(unused_wr_ready),
    .wr_data(read_data),
    .rd_clk(engine_clk), .rd_reset(engine_reset),
    .rd_valid, .rd_ready, .rd_data,
    .wr_active(unused_wr_active), .rd_active(unused_rd_active),
    .shared_wr_active(word_active), .shared_wr_clear(word_clear),
    .shared_rd_active(engine_active), .shared_rd_clear(engine_clear),
    .wr_discard_valid(), .wr_discard_count()
  );

  // Hold the corrected single
  // Four sectors share one corrector and take turns at it, so a sector
  // refills its output register only in its own engine cycle. The engine can
  // still take the held single in any cycle. single_ready reaches the FIFO
  // read logic, which is safe because the store drives it from its own
  // flip-flops.
  assign codeword = rd_data;
  assign refill   = engine_turn && (!out_valid || single_ready);
  assign rd_ready = refill || flush;

  tmr_reg #(.WIDTH(1)) output_reg (
    .clk(engine_clk), .reset(engine_reset), .enable(1'b1),
    .d(!flush && (refill ? rd_valid : out_valid && !single_ready)), .q(out_valid)
  );

  always_ff @(posedge engine_clk) begin
    if (refill) single_data <= corrected;
  end

  assign single_valid = out_valid && !flush;

  // Mark the word that enters the output register
  // A head word can wait under the corrector for many turns, so the side
  // counts its corrections only in the cycle it is taken. Words thrown away
  // by a flush are not counted.
  assign single_taken = refill && rd_valid && !flush;

  // Ask for an addressed sync at most once per mark period
  // The side ticks once a mark period, half a period away from the marks, so
  // a request holds the next one off until the period has ended. Both lanes
  // failing one mark therefore ask once.
  always_comb begin
    sync_next.request = auto_sync_enable && |sync_want && !sync_state.held;
    sync_next.held    = sync_next.request || (sync_state.held && !period_tick);
  end

  tmr_reg #(.WIDTH($bits(sync_t))) sync_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(sync_next), .q(sync_state)
  );

  assign sync_request = sync_state.request;

endmodule


// Single word corrector

/* verilator lint_off DECLFILENAME */
module single_corrector (
  input  logic [55:0] codeword,
  output logic [47:0] data,
  output logic        corrected,
  output logic        uncorrectable
);
/* verilator lint_on DECLFILENAME */

  // The syndrome is split into groups of 3, 3 and 2 bits, each decoded to
  // one-hot lines, so every data bit needs one LUT for its flip and the
  // shared lines cost 19 LUTs. Column j is the j-th byte of weight three, as
  // in secded_pkg.
  function automatic logic [47:0][7:0] columns();
    logic [47:0][7:0] result;
    int count;
    result = '0;
    count  = 0;
    for (int value = 0; value < 256 && count < 48; value++) begin
      if ($countones(value) == 3) begin
        result[count] = 8'(value);
        count++;
      end
    end
    return result;
  endfunction

  localparam logic [47:0][7:0] COLUMNS = columns();

  function automatic logic [255:0] column_set();
    logic [255:0] result;
    result = '0;
    for (int j = 0; j < 48; j++) result[COLUMNS[j]] = 1'b1;
    return result;
  endfunction

  localparam logic [255:0] COLUMN_SET = column_set();

  logic [7:0] syndrome;
  logic [7:0] low_line, middle_line;
  logic [2:0] high_line;

  assign syndrome = secded_pkg::secded48_syndrome(codeword);

  // Flag the word
  // A syndrome of weight 1 is a check-bit error and a data column a data-bit
  // error. The eight weight-3 values that are no column of the (56, 48) code
  // take three errors, so they count as uncorrectable.
  logic [3:0] weight;

  always_comb begin
    weight = '0;
    for (int i = 0; i < 8; i++) weight += 4'(syndrome[i]);
  end

  assign corrected     = weight == 4'd1 || COLUMN_SET[syndrome];
  assign uncorrectable = syndrome != '0 && !corrected;

`ifdef SYNTHESIS
  // Keep the lines as LUT4 cells, because synthesis otherwise folds the
  // whole syndrome compare into every data bit
  for (genvar value = 0; value < 8; value++) begin : g_line
    (* keep *) LUT4 #(.INIT(16'(1) << value)) low (
      .A(syndrome[0]), .B(syndrome[1]), .C(syndrome[2]), .D(1'b0), .Z(low_line[value])
    );
    (* keep *) LUT4 #(.INIT(16'(1) << value)) middle (
      .A(syndrome[3]), .B(syndrome[4]), .C(syndrome[5]), .D(1'b0), .Z(middle_line[value])
    );
  end

  for (genvar value = 0; value < 3; value++) begin : g_high
    (* keep *) LUT4 #(.INIT(16'(1) << value)) high (
      .A(syndrome[6]), .B(syndrome[7]), .C(1'b0), .D(1'b0), .Z(high_line[value])
    );
  end

  for (genvar j = 0; j < 48; j++) begin : g_flip
    (* keep *) LUT4 #(.INIT(16'h6AAA)) flip (
      .A(codeword[j]), .B(low_line[COLUMNS[j][2:0]]), .C(middle_line[COLUMNS[j][5:3]]),
      .D(high_line[COLUMNS[j][7:6]]), .Z(data[j])
    );
  end
`else
  always_comb begin
    for (int value = 0; value < 8; value++) begin
      low_line[value]    = syndrome[2:0] == 3'(value);
      middle_line[value] = syndrome[5:3] == 3'(value);
    end
    for (int value = 0; value < 3; value++) high_line[value] = syndrome[7:6] == 2'(value);
    for (int j = 0; j < 48; j++) begin
      data[j] = codeword[j]
              ^ (low_line[COLUMNS[j][2:0]] & middle_line[COLUMNS[j][5:3]] & high_line[COLUMNS[j][7:6]]);
    end
  end
`endif

endmodule
