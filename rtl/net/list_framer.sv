// List-mode frame buffer

module list_framer #(
  parameter int MAX_WORDS      = 182,
  parameter int TIMEOUT_CYCLES = 2500
) (
  input  logic        clk, reset,
  input  logic        list_enable,

  // pair stream
  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [63:0] pair_data,

  // transmitter side
  output logic        frame_ready,
  output logic [7:0]  frame_count,
  output logic [31:0] frame_number,
  input  logic [7:0]  word_index,
  output logic [63:0] word_data,
  input  logic        frame_sent
);

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  typedef struct packed {
    logic                  fill;
    logic                  send;
    logic [1:0]            closed;
    logic [7:0]            fill_count;
    logic [7:0]            count_0;
    logic [7:0]            count_1;
    logic [TIMER_BITS-1:0] timer;
    logic [31:0]           frame_number;
  } state_t;

  state_t state, next;

  tmr_reg #(.WIDTH($bits(state_t))) state_reg (
    .clk, .reset, .enable(1'b1), .d(next), .q(state)
  );

  logic accept, store;

  // Discard words while list mode is off, so the pair FIFO never fills
  assign pair_ready = !list_enable || !state.closed[state.fill];
  assign accept     = pair_valid && pair_ready;
  assign store      = accept && list_enable;

  always_comb begin
    logic close;

    next = state;

    // Append to the filling buffer
    if (store) next.fill_count = state.fill_count + 8'd1;

    // Close on full or on the age of its first word
    close = store && state.fill_count == 8'(MAX_WORDS - 1);
    if (state.fill_count != '0) begin
      next.timer = state.timer + 1'b1;
      if (state.timer == TIMER_BITS'(TIMEOUT_CYCLES - 1)) close = 1'b1;
    end

    if (close) begin
      if (state.fill) next.count_1 = next.fill_count;
      else            next.count_0 = next.fill_count;
      next.closed[state.fill] = 1'b1;
      next.fill               = !state.fill;
      next.fill_count         = '0;
      next.timer              = '0;
    end

    // Free the sent buffer
    if (frame_sent) begin
      next.closed[state.send] = 1'b0;
      next.send               = !state.send;
      next.frame_number       = state.frame_number + 32'd1;
    end
  end

  // Double buffer in two EBRs
  // The buffer being sent is never written, so a read and a write of one
  // word in the same cycle cannot matter. no_rw_check keeps Yosys from
  // building a bypass for that case, about 140 flip-flops and 80 LUTs.
  (* no_rw_check *) logic [63:0] buffer [512];
  logic [63:0] read_word, read_word_q;

  always_ff @(posedge clk) begin
    if (store) buffer[{state.fill, state.fill_count}] <= pair_data;
  end

  always_ff @(posedge clk) read_word <= buffer[{state.send, word_index}];

  // Correct the word on its way out
  // The transmitter loads a word eight cycles after it moved the index, so
  // the two read registers add no wait, and the corrected word goes straight
  // into its shift register. An uncorrectable word is sent as it was stored.
  logic [7:0] syndrome, check_flips;

  always_comb begin
    syndrome = secded_pkg::secded56_syndrome(read_word_q);
    for (int i = 0; i < 8; i++) check_flips[i] = syndrome == 8'(1) << i;
  end

  always_ff @(posedge clk) read_word_q <= read_word;

  assign word_data = read_word_q ^ {check_flips, secded_pkg::secded56_flips(syndrome)};

  assign frame_ready  = state.closed[state.send];
  assign frame_count  = state.send ? state.count_1 : state.count_0;
  assign frame_number = state.frame_number;

endmodule
