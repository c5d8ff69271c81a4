// Two-clock crossing test block

module crossing_pair (
  input  logic        clk_a,
  input  logic        reset_a,
  input  logic        clk_b,
  input  logic        reset_b,
  input  logic        level_in,
  input  logic        send,
  input  logic [15:0] word_in,
  output logic        level_out,
  output logic        sent,
  output logic [15:0] word_out,
  output logic        raw_out
);

  logic        level_a, level_b, level_d, dst_valid;
  logic [15:0] dst_data;

  // Carry a level through a synchronizer, or a mix of both domains as a planted fault
  always_ff @(posedge clk_a) level_a <= level_in;

`ifdef MIXED_INPUT
  assign level_d = level_a ^ level_out;
`else
  assign level_d = level_a;
`endif

  cdc_sync_bits #(.WIDTH(1)) level_sync (.clk(clk_b), .reset(reset_b), .d(level_d), .q(level_b));

  always_ff @(posedge clk_b) level_out <= level_b;

  // Carry a word through a handshake
  cdc_handshake #(.WIDTH(16), .ANSWER_WIDTH(1)) word_crossing (
    .src_clk(clk_a), .src_reset(reset_a), .src_valid(send), .src_ready(), .src_data(word_in),
    .src_answer_valid(sent), .src_answer(),
    .dst_clk(clk_b), .dst_reset(reset_b), .dst_valid, .dst_data,
    .dst_answer_valid(dst_valid), .dst_answer(1'b1)
  );

  // Take the word at dst_valid, or in every cycle as a planted fault
`ifdef UNGATED_WORD
  always_ff @(posedge clk_b) word_out <= dst_data;
`else
  always_ff @(posedge clk_b) if (dst_valid) word_out <= dst_data;
`endif

  // Sample the clk_a level directly as a planted fault
`ifdef RAW_PATH
  always_ff @(posedge clk_b) raw_out <= level_a;
`else
  assign raw_out = 1'b0;
`endif

endmodule
