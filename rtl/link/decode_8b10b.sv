// 8b/10b decoder

module decode_8b10b (
  input  logic       clk,
  input  logic       reset,
  input  logic       resync,
  input  logic       code_valid,
  input  logic [9:0] code,
  input  logic [1:0] code_end,
  output logic       symbol_valid,
  output logic       symbol_control,
  output logic [7:0] symbol_data,
  output logic [1:0] symbol_end,
  output logic       code_error,
  output logic       disparity_error
);

  // Sub-block classes by the running disparity they need
  // NEUTRAL_N and NEUTRAL_P are the balanced forms of D.7 and D.x.3, which the
  // encoder picks by running disparity, so the wrong one counts as an error.
  localparam logic [2:0] ANY       = 3'd0;
  localparam logic [2:0] PLUS      = 3'd1;
  localparam logic [2:0] MINUS     = 3'd2;
  localparam logic [2:0] NEUTRAL_N = 3'd3;
  localparam logic [2:0] NEUTRAL_P = 3'd4;
  localparam logic [2:0] INVALID   = 3'd7;

  typedef struct packed {
    logic [2:0] kind;
    logic [4:0] value;
  } sub_block_t;

  // Look up abcdei
  function automatic sub_block_t decode_six(input logic [5:0] six);
    case (six)
      6'b100111: return {PLUS, 5'd0};
      6'b011000: return {MINUS, 5'd0};
      6'b011101: return {PLUS, 5'd1};
      6'b100010: return {MINUS, 5'd1};
      6'b101101: return {PLUS, 5'd2};
      6'b010010: return {MINUS, 5'd2};
      6'b110001: return {ANY, 5'd3};
      6'b110101: return {PLUS, 5'd4};
      6'b001010: return {MINUS, 5'd4};
      6'b101001: return {ANY, 5'd5};
      6'b011001: return {ANY, 5'd6};
      6'b111000: return {NEUTRAL_N, 5'd7};
      6'b000111: return {NEUTRAL_P, 5'd7};
      6'b111001: return {PLUS, 5'd8};
      6'b000110: return {MINUS, 5'd8};
      6'b100101: return {ANY, 5'd9};
      6'b010101: return {ANY, 5'd10};
      6'b110100: return {ANY, 5'd11};
      6'b001101: return {ANY, 5'd12};
      6'b101100: return {ANY, 5'd13};
      6'b011100: return {ANY, 5'd14};
      6'b010111: return {PLUS, 5'd15};
      6'b101000: return {MINUS, 5'd15};
      6'b011011: return {PLUS, 5'd16};
      6'b100100: return {MINUS, 5'd16};
      6'b100011: return {ANY, 5'd17};
      6'b010011: return {ANY, 5'd18};
      6'b110010: return {ANY, 5'd19};
      6'b001011: return {ANY, 5'd20};
      6'b101010: return {ANY, 5'd21};
      6'b011010: return {ANY, 5'd22};
      6'b111010: return {PLUS, 5'd23};
      6'b000101: return {MINUS, 5'd23};
      6'b110011: return {PLUS, 5'd24};
      6'b001100: return {MINUS, 5'd24};
      6'b100110: return {ANY, 5'd25};
      6'b010110: return {ANY, 5'd26};
      6'b110110: return {PLUS, 5'd27};
      6'b001001: return {MINUS, 5'd27};
      6'b001110: return {ANY, 5'd28};
      6'b001111: return {PLUS, 5'd28};
      6'b110000: return {MINUS, 5'd28};
      6'b101110: return {PLUS, 5'd29};
      6'b010001: return {MINUS, 5'd29};
      6'b011110: return {PLUS, 5'd30};
      6'b100001: return {MINUS, 5'd30};
      6'b101011: return {PLUS, 5'd31};
      6'b010100: return {MINUS, 5'd31};
      default:   return {INVALID, 5'd0};
    endcase
  endfunction

  // Look up fghj
  function automatic sub_block_t decode_four(input logic [3:0] four);
    case (four)
      4'b1011: return {PLUS, 5'd0};
      4'b0100: return {MINUS, 5'd0};
      4'b1001: return {ANY, 5'd1};
      4'b0101: return {ANY, 5'd2};
      4'b1100: return {NEUTRAL_N, 5'd3};
      4'b0011: return {NEUTRAL_P, 5'd3};
      4'b1101: return {PLUS, 5'd4};
      4'b0010: return {MINUS, 5'd4};
      4'b1010: return {ANY, 5'd5};
      4'b0110: return {ANY, 5'd6};
      4'b1110: return {PLUS, 5'd7};
      4'b0001: return {MINUS, 5'd7};
      4'b0111: return {PLUS, 5'd7};
      4'b1000: return {MINUS, 5'd7};
      default: return {INVALID, 5'd0};
    endcase
  endfunction

  function automatic logic disparity_wrong(input logic [2:0] kind, input logic positive);
    return ((kind == PLUS || kind == NEUTRAL_N) && positive) ||
           ((kind == MINUS || kind == NEUTRAL_P) && !positive);
  endfunction

  logic       disparity_known, disparity_positive;
  sub_block_t six, four;
  logic       six_flips, four_flips;
  logic       middle_known, middle_positive, after_known, after_positive;
  logic       k28, k_x7, alternate, primary;
  logic       low_a7_set, high_a7_set;
  logic [2:0] high_value;
  logic       control, code_bad, disparity_bad;
  logic [7:0] data;

  tmr_reg #(.WIDTH(2)) disparity_reg (
    .clk, .reset(reset || resync), .enable(1'b1),
    .d(code_valid ? {after_known, after_positive} : {disparity_known, disparity_positive}),
    .q({disparity_known, disparity_positive})
  );

  // Split into sub-blocks
  assign six  = decode_six(code[9:4]);
  assign four = decode_four(code[3:0]);
  assign six_flips  = six.kind == PLUS || six.kind == MINUS;
  assign four_flips = four.kind == PLUS || four.kind == MINUS;

  // Track running disparity through both sub-blocks
  assign middle_known    = disparity_known || six_flips;
  assign middle_positive = six_flips ? six.kind == PLUS : disparity_positive;
  assign after_known     = middle_known || four_flips;
  assign after_positive  = four_flips ? four.kind == PLUS : middle_positive;

  assign disparity_bad = (disparity_known && disparity_wrong(six.kind, disparity_positive)) ||
                         (middle_known && disparity_wrong(four.kind, middle_positive));

  // Classify the y = 7 forms
  assign alternate  = code[3:0] == 4'b0111 || code[3:0] == 4'b1000;
  assign primary    = code[3:0] == 4'b1110 || code[3:0] == 4'b0001;
  assign low_a7_set  = six.value == 5'd17 || six.value == 5'd18 || six.value == 5'd20;
  assign high_a7_set = six.value == 5'd11 || six.value == 5'd13 || six.value == 5'd14;
  assign k28  = code[9:4] == 6'b001111 || code[9:4] == 6'b110000;
  assign k_x7 = alternate && (six.value == 5'd23 || six.value == 5'd27 ||
                              six.value == 5'd29 || six.value == 5'd30);
  assign control = k28 || k_x7;

  // K28 after 110000 swaps the balanced codes of y = 1, 2, 5 and 6
  always_comb begin
    high_value = four.value[2:0];
    if (k28 && !middle_positive && (high_value == 3'd1 || high_value == 3'd2 ||
                                    high_value == 3'd5 || high_value == 3'd6))
      high_value = 3'd7 - high_value;
  end

  assign data = {high_value, six.value};

  // Reject illegal forms and the control symbols the link never sends
  always_comb begin
    code_bad = six.kind == INVALID || four.kind == INVALID;
    if (alternate && !control && !(low_a7_set && code[3:0] == 4'b0111) &&
        !(high_a7_set && code[3:0] == 4'b1000))
      code_bad = 1'b1;
    if (primary && (k28 || (low_a7_set && code[3:0] == 4'b1110) ||
                    (high_a7_set && code[3:0] == 4'b0001)))
      code_bad = 1'b1;
    if (control && data != 8'h3C && data != 8'hBC && data != 8'hFB && data != 8'hFD)
      code_bad = 1'b1;
  end

  always_ff @(posedge clk) begin
    symbol_valid    <= code_valid && !reset && !resync;
    symbol_control  <= control;
    symbol_data     <= data;
    symbol_end      <= code_end;
    code_error      <= code_valid && !reset && !resync && code_bad;
    disparity_error <= code_valid && !reset && !resync && disparity_bad;
  end

endmodule
