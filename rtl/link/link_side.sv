// Link receivers of one side

module link_side #(
  parameter int SIDE = 0
) (
  input  logic        word_clk,
  input  logic        word_reset,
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
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status
);

  // Bits from the K28.1 of a mark to the end of its CRC byte, and the four
  // cycles from the pins to the mark check less the two mark_base registers
  localparam logic [30:0] MARK_OFFSET = 31'(-(49 + 4 * (4 - 2)));

  localparam logic [11:0] LATENCY_PAGE = 12'h004 + 12'(SIDE);
  localparam logic [11:0] ERRORS_PAGE  = 12'h00B + 12'(SIDE);

  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;

  logic [30:0] bit_count, mark_base;
  logic [8:0]  window_cycle, window_cycle_next;
  logic [4:0]  window;

  logic [15:0] latency [16];
  logic [15:0] latency_valid;
  logic [15:0] error_count [16];
  logic [15:0] latency_write;
  logic [16:0] request_value;
  logic [15:0] lane_error, mark_pass, time_fail, frame_done, discard;
  logic [15:0] mark_number [16];
  logic [1:0]  frame_last [16];
  logic [1:0]  read_index [16];
  logic [47:0] read_data [16];

  // Side bit counter A
  tmr_reg #(.WIDTH(31)) bit_count_reg (
    .clk(word_clk), .reset(time_zero), .enable(1'b1), .d(bit_count + 31'd4), .q(bit_count)
  );

  always_ff @(posedge word_clk) mark_base <= bit_count + MARK_OFFSET;

  // Shared training window
  // Each tap setting gets 320 cycles: four tap steps in cycles 0 to 7, a
  // relock of the comma search at cycle 11 and counting from cycle 16, so the
  // tap move and symbols decoded before it never count. The cycle flags are
  // decoded once here, a cycle ahead, to keep compares off the lane paths.
  assign window_cycle_next = window_cycle == 9'd319 ? 9'd0 : window_cycle + 9'd1;

  tmr_reg #(.WIDTH(9)) window_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1), .d(window_cycle_next), .q(window_cycle)
  );

  tmr_reg #(.WIDTH(5), .RESET_VALUE(5'b11000)) window_flag_reg (
    .clk(word_clk), .reset(word_reset), .enable(1'b1),
    .d({window_cycle_next == 9'd0, window_cycle_next < 9'd8 && !window_cycle_next[0],
        window_cycle_next == 9'd11, window_cycle_next >= 9'd16, window_cycle_next == 9'd319}),
    .q(window)
  );

  // Lanes
  for (genvar l = 0; l < 16; l++) begin : g_lane
    lane_receiver lane (
      .clk(word_clk), .reset(word_reset), .lane_bits(lane_bits[l]),
      .delay_loadn(delay_loadn[l]), .delay_move(delay_move[l]),
      .delay_direction(delay_direction[l]), .delay_cflag(delay_cflag[l]),
      .window, .mark_base, .time_zero,
      .latency_write(latency_write[l]), .latency_wdata(request_value),
      .latency(latency[l]), .latency_valid(latency_valid[l]), .error_count(error_count[l]),
      .lane_error(lane_error[l]), .mark_pass(mark_pass[l]), .mark_number(mark_number[l]),
      .time_fail(time_fail[l]), .discard(discard[l]),
      .frame_done(frame_done[l]), .frame_last(frame_last[l]),
      .read_index(read_index[l]), .read_data(read_data[l])
    );
  end

  // Sectors
  for (genvar s = 0; s < 8; s++) begin : g_sector
    logic sector_discard;
    logic [1:0] sector_index;

    sector_join sector (
      .word_clk, .word_reset,
      .lane_error(lane_error[2*s +: 2]), .mark_pass(mark_pass[2*s +: 2]),
      .mark_number({mark_number[2*s+1], mark_number[2*s]}), .time_fail(time_fail[2*s +: 2]),
      .frame_done(frame_done[2*s +: 2]), .frame_last({frame_last[2*s+1], frame_last[2*s]}),
      .read_data({read_data[2*s+1], read_data[2*s]}), .read_index(sector_index), .discard(sector_discard),
      .auto_sync_enable, .sync_request(sync_request[s]), .joined(sector_joined[s]),
      .engine_clk, .engine_reset, .flush,
      .single_valid(single_valid[s]), .single_ready(single_ready[s]), .single_data(single_data[s])
    );

    assign discard[2*s +: 2]  = {2{sector_discard}};
    assign read_index[2*s]     = sector_index;
    assign read_index[2*s + 1] = sector_index;
  end

  // Registers
  // The answer takes two cycles, so the lane values reach one mux from
  // across the die in a cycle of their own. A write of L lands in the second
  // cycle, and the answer carries the value held before it.
  logic        latency_hit, errors_hit, request, request_write;
  logic        request_latency, request_errors;
  logic [3:0]  request_lane;
  logic [14:0] unused_wdata;

  assign unused_wdata = reg_wdata[30:16];
  assign latency_hit  = reg_address[15:4] == LATENCY_PAGE;
  assign errors_hit   = reg_address[15:4] == ERRORS_PAGE;

  always_ff @(posedge word_clk) begin
    request         <= reg_valid && !word_reset;
    request_write   <= reg_write;
    request_latency <= latency_hit;
    request_errors  <= errors_hit;
    request_lane    <= reg_address[3:0];
    request_value   <= {reg_wdata[31], reg_wdata[15:0]};
  end

  always_comb begin
    latency_write = '0;
    if (request && request_write && request_latency && !word_reset) latency_write[request_lane] = 1'b1;
  end

  always_ff @(posedge word_clk) begin
    reg_done   <= request && !word_reset;
    reg_rdata  <= '0;
    reg_status <= STATUS_BAD_ADDRESS;
    if (request_latency) begin
      reg_rdata  <= {latency_valid[request_lane], 15'd0, latency[request_lane]};
      reg_status <= STATUS_OK;
    end else if (request_errors && !request_write) begin
      reg_rdata  <= {16'd0, error_count[request_lane]};
      reg_status <= STATUS_OK;
    end
  end

endmodule
