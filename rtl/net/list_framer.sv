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

  logic [63:0] read_word, read_word_q;

  sdp_ram #(.WIDTH(64), .ADDR_BITS(9)) buffer (
    .wr_clk(clk), .wr_enable(store), .wr_address({state.fill, state.fill_count}), .wr_data(pair_data),
    .rd_clk(clk), .rd_enable(1'b1), .rd_address({state.send, word_index}), .rd_data(read_word)
  );

  // Correct the word on its way out
  // The transmitter loads a word at least seven cycles after it moved the
  // index, so the two registers here add no wait. An uncorrectable word is
  // sent as it was stored.
  logic [7:0] syndrome, check_flips;

  always_comb begin
    syndrome = secded_pkg::secded56_syndrome(read_word_q);
    for (int i = 0; i < 8; i++) check_flips[i] = syndrome == 8'(1) << i;
  end

  always_ff @(posedge clk) begin
    read_word_q <= read_word;
    word_data   <= read_word_q ^ {check_flips, secded_pkg::secded56_flips(syndrome)};
  end

  assign frame_ready  = state.closed[state.send];
  assign frame_count  = state.send ? state.count_1 : state.count_0;
  assign frame_number = state.frame_number;

endmodule
