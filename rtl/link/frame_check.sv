// Frame and mark parser

module frame_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        symbol_valid,
  input  logic        symbol_control,
  input  logic [7:0]  symbol_data,
  input  logic [1:0]  symbol_end,
  input  logic        discard,
  output logic        frame_done,
  output logic [1:0]  frame_last,
  output logic        crc_error,
  output logic        malformed,
  output logic        mark_done,
  output logic        mark_good,
  output logic [15:0] mark_number,
  output logic [7:0]  mark_delay,
  output logic [1:0]  mark_end,
  input  logic [1:0]  read_index,
  output logic [47:0] read_data
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K28_1 = 8'h3C;

  typedef enum logic [1:0] {
    HUNT, IDLE, FRAME, MARK
  } parse_t;

  typedef struct packed {
    parse_t      parse;
    logic [4:0]  count;
    logic        keep;
    logic [15:0] crc;
    logic [7:0]  mark_crc;
  } frame_t;

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value = crc;
    for (int i = 7; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value = crc;
    for (int i = 7; i >= 0; i--)
      value = {value[6:0], 1'b0} ^ ((value[7] ^ data[i]) ? 8'h07 : 8'h00);
    return value;
  endfunction

  frame_t      state, next;
  logic [15:0] crc_next;
  logic [7:0]  mark_crc_next;
  logic [39:0] partial;
  logic [7:0]  mark_high, mark_low;
  logic [47:0] buffer [4];
  logic        write_single;
  logic [1:0]  write_index;
  logic        done_next, crc_error_next, malformed_next, mark_done_next, mark_good_next;
  logic [1:0]  last_next;

  tmr_reg #(.WIDTH($bits(frame_t))) state_reg (
    .clk, .reset(reset || !enable), .enable(1'b1), .d(next), .q(state)
  );

  assign crc_next      = crc16_step(state.crc, symbol_data);
  assign mark_crc_next = crc8_step(state.mark_crc, symbol_data);

  // Byte 5 of each single completes it
  always_comb begin
    write_single = 1'b0;
    write_index  = '0;
    case (state.count)
      5'd5:  begin write_single = 1'b1; write_index = 2'd0; end
      5'd11: begin write_single = 1'b1; write_index = 2'd1; end
      5'd17: begin write_single = 1'b1; write_index = 2'd2; end
      5'd23: begin write_single = 1'b1; write_index = 2'd3; end
      default: ;
    endcase
  end

  // Frame length from the byte count at EOF
  always_comb begin
    last_next = '0;
    case (state.count)
      5'd14: last_next = 2'd1;
      5'd20: last_next = 2'd2;
      5'd26: last_next = 2'd3;
      default: ;
    endcase
  end

  always_comb begin
    next           = state;
    done_next      = 1'b0;
    crc_error_next = 1'b0;
    malformed_next = 1'b0;
    mark_done_next = 1'b0;
    mark_good_next = 1'b0;

    if (discard) next.keep = 1'b0;

    if (symbol_valid) begin
      case (state.parse)
        // Skip the tail of a frame cut by the start of parsing
        HUNT, IDLE:
          if (symbol_control && symbol_data == K27_7) begin
            next.parse = FRAME;
            next.count = '0;
            next.crc   = 16'hFFFF;
            next.keep  = !discard;
          end else if (symbol_control && symbol_data == K28_1) begin
            next.parse    = MARK;
            next.count    = '0;
            next.mark_crc = '0;
          end else if (symbol_control && symbol_data == K28_5) begin
            next.parse = IDLE;
          end else if (state.parse == IDLE) begin
            malformed_next = 1'b1;
          end else if (symbol_control) begin
            next.parse = IDLE;
          end

        FRAME:
          if (!symbol_control && state.count != 5'd26) begin
            next.count = state.count + 5'd1;
            next.crc   = crc_next;
          end else if (symbol_control && symbol_data == K29_7) begin
            next.parse = IDLE;
            if (state.count == 5'd8 || state.count == 5'd14 ||
                state.count == 5'd20 || state.count == 5'd26) begin
              done_next      = state.crc == '0 && next.keep;
              crc_error_next = state.crc != '0;
            end else begin
              malformed_next = 1'b1;
            end
          end else begin
            next.parse     = IDLE;
            malformed_next = 1'b1;
          end

        // Take M, D and the CRC-8; a control symbol ends the mark as failed
        MARK:
          if (symbol_control) begin
            next.parse     = IDLE;
            mark_done_next = 1'b1;
          end else begin
            next.count    = state.count + 5'd1;
            next.mark_crc = mark_crc_next;
            if (state.count == 5'd3) begin
              next.parse     = IDLE;
              mark_done_next = 1'b1;
              mark_good_next = mark_crc_next == '0;
            end
          end

      endcase
    end
  end

  // Assemble singles, most significant byte first
  always_ff @(posedge clk) begin
    if (symbol_valid && !symbol_control) begin
      partial <= {partial[31:0], symbol_data};
      if (state.parse == FRAME && write_single) buffer[write_index] <= {partial, symbol_data};
      if (state.parse == MARK && state.count == 5'd0) mark_high <= symbol_data;
      if (state.parse == MARK && state.count == 5'd1) mark_low <= symbol_data;
      if (state.parse == MARK && state.count == 5'd2) mark_delay <= symbol_data;
    end
  end

  assign read_data   = buffer[read_index];
  assign mark_number = {mark_high, mark_low};

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      frame_done <= 1'b0;
      crc_error  <= 1'b0;
      malformed  <= 1'b0;
      mark_done  <= 1'b0;
      mark_good  <= 1'b0;
    end else begin
      frame_done <= done_next;
      crc_error  <= crc_error_next;
      malformed  <= malformed_next;
      mark_done  <= mark_done_next;
      mark_good  <= mark_good_next;
    end
    frame_last <= last_next;
    mark_end   <= symbol_end;
  end

endmodule
