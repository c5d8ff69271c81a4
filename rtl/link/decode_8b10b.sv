// 8b/10b decoder of one sector

module decode_8b10b (
  input  logic       clk,
  input  logic       reset,
  input  logic       turn,
  input  logic [1:0] resync,
  input  logic [1:0] code_valid,
  input  logic [1:0][12:0] code,
  input  logic [1:0][1:0] code_end,
  output logic [1:0] symbol_valid,
  output logic       symbol_control,
  output logic [7:0] symbol_data,
  output logic [1:0] symbol_end,
  output logic       symbol_late,
  output logic [1:0] code_error
);

  // Sub-block classes by the running disparity they need
  // NEUTRAL_N and NEUTRAL_P are the balanced forms of D.7 and D.x.3, which the
  // encoder picks by running disparity, so the wrong one counts as an error.
  // Bit 0 of a class is set where a positive disparity is wrong, bit 1 where a
  // negative one is, and bit 2 where the sub-block flips the disparity.
  localparam logic [2:0] ANY       = 3'b000;
  localparam logic [2:0] PLUS      = 3'b101;
  localparam logic [2:0] MINUS     = 3'b110;
  localparam logic [2:0] NEUTRAL_N = 3'b001;
  localparam logic [2:0] NEUTRAL_P = 3'b010;
  localparam logic [2:0] INVALID   = 3'b011;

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

  function automatic logic disparity_wrong(input logic [1:0] needs, input logic positive);
    return positive ? needs[0] : needs[1];
  endfunction

  logic       disparity_known, disparity_positive;
  logic [1:0] take, late, serve;
  logic [1:0][1:0] lane_disparity;
  logic [9:0] word;
  logic [1:0] word_end;
  sub_block_t six, four;
  logic       six_flips, four_flips;
  logic       middle_known, middle_positive, after_known, after_positive;
  logic       k28, k_x7, alternate, primary;
  logic       low_a7_set, high_a7_set;
  logic [2:0] high_value;
  logic       control, code_bad, disparity_bad;
  logic [7:0] data;

  // Serve lane 0 in even and lane 1 in odd cycles
  // A lane delivers a code at most every second cycle and holds it in its
  // output register until the next one, so a code that arrives in the other
  // lane's cycle is decoded one cycle late and marked so. The mark check
  // takes the late cycle off the arrival.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [1:0] state;

    assign serve[l] = turn == 1'(l);
    assign take[l]  = serve[l] && (code_valid[l] || late[l]);

    always_ff @(posedge clk) late[l] <= code_valid[l] && !serve[l] && !reset && !resync[l];

    tmr_reg #(.WIDTH(2)) disparity_reg (
      .clk, .reset(reset || resync[l]), .enable(1'b1),
      .d(take[l] ? {after_known, after_positive} : state), .q(state)
    );

    assign lane_disparity[l] = state;

    always_ff @(posedge clk) begin
      symbol_valid[l] <= take[l] && !reset && !resync[l];
      code_error[l]   <= take[l] && !reset && !resync[l] && (code_bad || disparity_bad);
    end
  end

  // Take the symbol out of the held window, first bit received in word[9]
  logic [12:0] window;
  logic [11:0] half;

  assign window   = code[turn];
  assign word_end = code_end[turn];

  always_comb begin
    for (int i = 0; i < 12; i++) half[i] = word_end[0] ? window[i + 1] : window[i];
    for (int m = 0; m < 10; m++) word[9-m] = word_end[1] ? half[m + 2] : half[m];
  end
  assign {disparity_known, disparity_positive} = lane_disparity[turn];

  // Split into sub-blocks
  assign six  = decode_six(word[9:4]);
  assign four = decode_four(word[3:0]);
  assign six_flips  = six.kind[2];
  assign four_flips = four.kind[2];

  // Track running disparity through both sub-blocks
  assign middle_known    = disparity_known || six_flips;
  assign middle_positive = six_flips ? six.kind[0] : disparity_positive;
  assign after_known     = middle_known || four_flips;
  assign after_positive  = four_flips ? four.kind[0] : middle_positive;

  assign disparity_bad = (disparity_known && disparity_wrong(six.kind[1:0], disparity_positive)) ||
                         (middle_known && disparity_wrong(four.kind[1:0], middle_positive));

  // Classify the y = 7 forms
  // Every class is matched on the code bits rather than on the decoded
  // values, which keeps the error flag a few LUT levels behind the select.
  logic [5:0] abcdei;
  logic [3:0] fghj;
  logic       k28_allowed, k_x7_refused;

  assign abcdei = word[9:4];
  assign fghj   = word[3:0];

  assign alternate   = fghj == 4'b0111 || fghj == 4'b1000;
  assign primary     = fghj == 4'b1110 || fghj == 4'b0001;
  assign low_a7_set  = abcdei == 6'b100011 || abcdei == 6'b010011 || abcdei == 6'b001011;
  assign high_a7_set = abcdei == 6'b110100 || abcdei == 6'b101100 || abcdei == 6'b011100;
  assign k28  = abcdei == 6'b001111 || abcdei == 6'b110000;
  assign k_x7 = alternate && (abcdei == 6'b111010 || abcdei == 6'b000101 || abcdei == 6'b110110 ||
                              abcdei == 6'b001001 || abcdei == 6'b101110 || abcdei == 6'b010001 ||
                              abcdei == 6'b011110 || abcdei == 6'b100001);
  assign control = k28 || k_x7;

  // K28 after 110000 swaps the balanced codes of y = 1, 2, 5 and 6
  // Every other K28 is rejected below, so the swap is applied to all of them.
  assign high_value = abcdei == 6'b110000 ? ~four.value[2:0] : four.value[2:0];

  assign data = {high_value, six.value};

  // Reject illegal forms and the control symbols the link never sends
  // K28.1 and K28.5 are the only K28 codes, and K27.7 and K29.7 the only
  // K.x.7 codes, that the link sends.
  assign k28_allowed  = (abcdei == 6'b001111 && (fghj == 4'b1001 || fghj == 4'b1010)) ||
                        (abcdei == 6'b110000 && (fghj == 4'b0110 || fghj == 4'b0101));
  assign k_x7_refused = alternate && (abcdei == 6'b111010 || abcdei == 6'b000101 ||
                                      abcdei == 6'b011110 || abcdei == 6'b100001);

  always_comb begin
    code_bad = six.kind == INVALID || four.kind == INVALID;
    if (alternate && !control && !(low_a7_set && fghj == 4'b0111) && !(high_a7_set && fghj == 4'b1000))
      code_bad = 1'b1;
    if (primary && (k28 || (low_a7_set && fghj == 4'b1110) || (high_a7_set && fghj == 4'b0001)))
      code_bad = 1'b1;
    if ((k28 && !k28_allowed) || k_x7_refused)
      code_bad = 1'b1;
  end

  // Shared symbol outputs, qualified per lane by symbol_valid
  always_ff @(posedge clk) begin
    symbol_control <= control;
    symbol_data    <= data;
    symbol_end     <= word_end;
    symbol_late    <= late[turn];
  end

endmodule
