// Sector join, lane merge and crossing FIFO

module sector_join (
  input  logic        word_clk,
  input  logic        word_reset,
  input  logic [1:0]  lane_error,
  input  logic [1:0]  mark_pass,
  input  logic [1:0][15:0] mark_number,
  input  logic [1:0]  sync_want,
  input  logic        time_zero,
  input  logic [1:0]  frame_done,
  input  logic [1:0][1:0]  frame_last,
  input  logic [1:0][47:0] read_data,
  output logic [1:0]  read_index,
  output logic        discard,
  input  logic        auto_sync_enable,
  output logic        sync_request,
  output logic        joined,
  input  logic        engine_clk,
  input  logic        engine_reset,
  input  logic        flush,
  output logic        single_valid,
  input  logic        single_ready,
  output logic [47:0] single_data
);

  localparam logic [12:0] MARK_PERIOD = 13'd8191;

  typedef struct packed {
    logic [1:0]  passed;
    logic [15:0] number_0;
    logic [15:0] number_1;
    logic        joined;
  } join_t;

  typedef struct packed {
    logic [1:0] pending;
    logic [1:0] last_0;
    logic [1:0] last_1;
    logic       older;
    logic       draining;
    logic       lane;
    logic [1:0] index;
  } merge_t;

  typedef struct packed {
    logic        request;
    logic [12:0] holdoff;
  } sync_t;

  join_t       join_state, join_next;
  merge_t      merge, merge_next;
  sync_t       sync_state, sync_next;
  logic [1:0]  accept;
  logic        single_valid_word, codeword_valid;
  logic [47:0] single_word;
  logic [55:0] codeword, rd_data;
  logic        rd_valid, rd_ready, take;
  logic [47:0] corrected_data, hold_data;
  logic [55:0] stage_codeword;
  logic        stage_valid, out_valid, hold_valid, advance, stage_moves, to_hold;
  logic        stage_valid_next, out_valid_next, hold_valid_next;
  logic        unused_wr_ready, unused_wr_active, unused_rd_active;
  logic        unused_corrected, unused_uncorrectable;

  // Join on a common mark, mask on any error or time zero
  // An error on one lane clears the passed mark of both, so both must pass a
  // mark after the error before the sector joins again.
  assign discard = |lane_error;

  always_comb begin
    join_next = join_state;
    if (mark_pass[0]) begin
      join_next.passed[0] = 1'b1;
      join_next.number_0  = mark_number[0];
    end
    if (mark_pass[1]) begin
      join_next.passed[1] = 1'b1;
      join_next.number_1  = mark_number[1];
    end
    if (&join_state.passed && join_state.number_0 == join_state.number_1)
      join_next.joined = 1'b1;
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
  assign accept = join_state.joined && !discard && !time_zero ? frame_done : 2'b00;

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
    end else if (|merge.pending) begin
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

    // Drop frames still queued at time zero, because they carry the old time
    if (time_zero) begin
      merge_next.pending  = '0;
      merge_next.draining = 1'b0;
    end
  end

  tmr_reg #(.WIDTH($bits(merge_t))) merge_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(merge_next), .q(merge)
  );

  assign read_index = merge.index;

  // Encode and write; a single is dropped when the FIFO is full or in reset
  // Time zero also empties the two stages ahead of the FIFO.
  always_ff @(posedge word_clk) begin
    single_valid_word <= merge.draining && !word_reset && !time_zero;
    single_word       <= merge.lane ? read_data[1] : read_data[0];
    codeword_valid    <= single_valid_word && !word_reset && !time_zero;
    codeword          <= secded_pkg::secded48_encode(single_word);
  end

  cdc_fifo #(.WIDTH(56), .ADDR_BITS(9)) fifo (
    .wr_clk(word_clk), .wr_reset(word_reset),
    .wr_valid(codeword_valid && !time_zero), .wr_ready(unused_wr_ready), .wr_data(codeword),
    .rd_clk(engine_clk), .rd_reset(engine_reset),
    .rd_valid, .rd_ready, .rd_data,
    .wr_active(unused_wr_active), .rd_active(unused_rd_active)
  );

  // Correct on the engine side
  secded_decode #(.K(48), .R(8)) corrector (
    .codeword(stage_codeword), .data(corrected_data),
    .corrected(unused_corrected), .uncorrectable(unused_uncorrectable)
  );

  // Register the codeword, correct it, and register the result with a skid word
  // The EBR output has no register of its own, so the corrector gets a stage,
  // and single_ready only reaches local flops.
  assign rd_ready = !hold_valid || flush;
  assign take     = rd_valid && rd_ready && !flush;
  assign advance  = !out_valid || single_ready;

  assign stage_moves = stage_valid && (advance || !hold_valid);
  assign to_hold     = stage_valid && (advance ? hold_valid : !hold_valid);

  always_comb begin
    stage_valid_next = take || (stage_valid && !stage_moves);
    out_valid_next   = out_valid;
    hold_valid_next  = hold_valid;
    if (advance) begin
      out_valid_next  = hold_valid || stage_valid;
      hold_valid_next = hold_valid && stage_valid;
    end else begin
      hold_valid_next = hold_valid || stage_valid;
    end
    if (flush) begin
      stage_valid_next = 1'b0;
      out_valid_next   = 1'b0;
      hold_valid_next  = 1'b0;
    end
  end

  tmr_reg #(.WIDTH(3)) output_reg (
    .clk(engine_clk), .reset(engine_reset), .enable(1'b1),
    .d({stage_valid_next, out_valid_next, hold_valid_next}), .q({stage_valid, out_valid, hold_valid})
  );

  always_ff @(posedge engine_clk) begin
    if (take) stage_codeword <= rd_data;
    if (advance) single_data <= hold_valid ? hold_data : corrected_data;
    if (to_hold) hold_data <= corrected_data;
  end

  assign single_valid = out_valid && !flush;

  // Ask for an addressed sync at most once per mark period
  always_comb begin
    sync_next.request = auto_sync_enable && |sync_want && sync_state.holdoff == '0;
    sync_next.holdoff = sync_next.request ? MARK_PERIOD :
                        sync_state.holdoff == '0 ? '0 : sync_state.holdoff - 13'd1;
  end

  tmr_reg #(.WIDTH($bits(sync_t))) sync_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(sync_next), .q(sync_state)
  );

  assign sync_request = sync_state.request;

endmodule
