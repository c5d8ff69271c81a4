// Comma alignment and 4-to-10 gearbox

module comma_align (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] lane_bits,
  input  logic       relock,
  input  logic       follow,
  output logic       code_valid,
  output logic [12:0] code,
  output logic [1:0] code_end,
  output logic       comma_here,
  output logic       comma_elsewhere,
  output logic       aligned
);

  logic [8:0]  history;
  logic [12:0] window;
  logic [3:0]  fill, fill_next, comma_fill;
  logic        locked;
  logic [2:0]  count, count_next;
  logic        comma_found, comma_matches, symbol_found;
  logic [1:0]  comma_index, symbol_index;

  // Keep the last nine bits, oldest in bit 0
  assign window = {lane_bits, history};

  always_ff @(posedge clk) history <= window[12:4];

  // Find a comma ending on one of the new bits
  always_comb begin
    comma_found = 1'b0;
    comma_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (window[9+k -: 7] == 7'b1111100 || window[9+k -: 7] == 7'b0000011) begin
        comma_found = 1'b1;
        comma_index = 2'(k);
      end
    end
  end

  // fill counts the bits of the current symbol that arrived before this word
  // A comma ending on new bit k started 6 - k bits before the word, and the
  // symbol holding it ends on new bit 9 - fill once fill reaches 6.
  assign comma_matches = fill == 4'd6 - 4'(comma_index);
  assign comma_fill    = comma_index == 2'd0 ? 4'd0 : 4'd10 - 4'(comma_index);
  assign symbol_found  = fill >= 4'd6;
  assign symbol_index  = 2'(4'd9 - fill);

  // Lock on the first comma, then count repeats at that position
  // The search is locked whenever the count is not zero.
  assign locked = count != '0;

  always_comb begin
    fill_next  = symbol_found ? fill - 4'd6 : fill + 4'd4;
    count_next = count;
    if (relock) begin
      count_next = '0;
    end else if (comma_found) begin
      if (!locked || (follow && !comma_matches)) begin
        fill_next  = comma_fill;
        count_next = 3'd1;
      end else if (comma_matches && count != 3'd4) begin
        count_next = count + 3'd1;
      end
    end
  end

  tmr_reg #(.WIDTH(7)) align_reg (
    .clk, .reset, .enable(1'b1),
    .d({fill_next, count_next}), .q({fill, count})
  );

  assign aligned = count == 3'd4;

  // Hold the window of each symbol until the next, because the shared
  // decoder may take it one cycle late. The symbol starts at window bit
  // code_end, and the decoder of the sector selects it.
  always_ff @(posedge clk) begin
    code_valid      <= locked && symbol_found && !relock;
    if (symbol_found) begin
      code     <= window;
      code_end <= symbol_index;
    end
    comma_here      <= comma_found && !relock && (!locked || comma_matches);
    comma_elsewhere <= comma_found && !relock && locked && !comma_matches;
  end

endmodule
