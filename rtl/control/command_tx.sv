// Front-end command transmitter

module command_tx (
  input  logic        clk, reset,
  output logic [1:0]  ref_bits, cmd_bits,
  input  logic        global_sync_request,
  output logic        time_zero,
  output logic [15:0] sync_executed,
  input  logic [15:0] addressed_sync_request,
  input  logic        reg_valid, reg_write, input logic [15:0] reg_address, input logic [31:0] reg_wdata,
  output logic        reg_done, output logic [31:0] reg_rdata, output logic [2:0] reg_status
);

  localparam logic [2:0]  OP_GLOBAL_SYNC    = 3'd1;
  localparam logic [2:0]  OP_ADDRESSED_SYNC = 3'd2;
  localparam logic [15:0] SECTOR_SYNC       = 16'h0012;
  localparam logic [2:0]  STATUS_OK          = 3'd0;
  localparam logic [2:0]  STATUS_BAD_ADDRESS = 3'd3;
  localparam logic [2:0]  STATUS_BAD_VALUE   = 3'd4;

  // Steps from the start bit: bit 47 is the last CRC bit, the stop bit is 48, the
  // execution cycle is 16 after bit 47, and the next start bit may follow 16 idle cycles
  // after the stop bit.
  localparam int LAST_STEP      = 64;
  localparam int EXECUTE_STEP   = 63;
  localparam int FRAME_CYCLES   = LAST_STEP + 1;

  // Reference runs from a constant, so no reset can stop it
  assign ref_bits = 2'b01;

  function automatic logic [7:0] crc8(input logic [39:0] message);
    logic [7:0] crc;
    crc = '0;
    for (int i = 39; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Opcode, sector and value are 39 bits. The CRC takes them as a 40-bit number with a
  // leading zero, which gives the same CRC as the 39 bits alone because it starts from 0.
  function automatic logic [48:0] command_frame(input logic [2:0] opcode, input logic [3:0] sector,
                                                input logic [31:0] value);
    return {1'b1, opcode, sector, value, crc8({1'b0, opcode, sector, value}), 1'b0};
  endfunction

  typedef struct packed {
    logic [31:0] t_out;
    logic        t_valid;
    logic        request_seen;
    logic        global_pending;
    logic [15:0] addressed_pending;
    logic        busy;
    logic        global_frame;
    logic [6:0]  step;
    logic [48:0] frame;
    logic [3:0]  frame_sector;
    logic        time_zero;
    logic [15:0] executed;
    logic        reg_done;
    logic [2:0]  reg_status;
  } state_t;

  state_t state, next;

  tmr_reg #(.WIDTH($bits(state_t))) state_reg (
    .clk, .reset, .enable(1'b1), .d(next), .q(state)
  );

  // Lowest pending sector
  logic [3:0] next_sector;

  always_comb begin
    next_sector = '0;
    for (int sector = 15; sector >= 0; sector--) begin
      if (state.addressed_pending[sector]) next_sector = 4'(sector);
    end
  end

  logic register_write, sector_in_range;

  assign register_write  = reg_valid && reg_write && reg_address == SECTOR_SYNC;
  assign sector_in_range = reg_wdata < 32'd16;

  always_comb begin
    next = state;

    // Advance the board time
    next.t_out = state.t_out + 32'd2;

    // Collect requests
    next.request_seen = global_sync_request;
    if (global_sync_request && !state.request_seen) next.global_pending = 1'b1;

    if (state.t_valid) next.addressed_pending = state.addressed_pending | addressed_sync_request;

    if (register_write && state.t_valid && sector_in_range) begin
      next.addressed_pending[reg_wdata[3:0]] = 1'b1;
    end

    // Shift out the current frame
    next.time_zero = 1'b0;
    next.executed  = '0;

    if (state.busy) begin
      next.frame = {state.frame[47:0], 1'b0};
      next.step  = state.step + 7'd1;

      if (state.global_frame && state.step == 7'(EXECUTE_STEP - 1)) begin
        next.t_out     = '0;
        next.t_valid   = 1'b1;
        next.time_zero = 1'b1;
      end

      if (!state.global_frame && state.step == 7'(EXECUTE_STEP - 1)) begin
        next.executed[state.frame_sector] = 1'b1;
      end

      if (state.step == 7'(LAST_STEP)) next.busy = 1'b0;
    end

    // Start the next frame, global syncs first
    // An addressed sync carries the time that T_out will hold at its execution cycle.
    if (!state.busy || state.step == 7'(LAST_STEP)) begin
      if (state.global_pending) begin
        next.global_pending = 1'b0;
        next.busy           = 1'b1;
        next.global_frame   = 1'b1;
        next.step           = '0;
        next.frame          = command_frame(OP_GLOBAL_SYNC, 4'd0, 32'd0);
      end else if (state.addressed_pending != '0 && state.t_valid) begin
        next.addressed_pending[next_sector] = 1'b0;
        next.frame_sector = next_sector;
        next.busy         = 1'b1;
        next.global_frame = 1'b0;
        next.step         = '0;
        next.frame        = command_frame(OP_ADDRESSED_SYNC, next_sector,
                                          state.t_out + 32'(2 * (FRAME_CYCLES - 1)));
      end
    end

    // Answer register accesses in the next cycle
    next.reg_done   = reg_valid;
    next.reg_status = STATUS_OK;
    if (reg_address != SECTOR_SYNC)                              next.reg_status = STATUS_BAD_ADDRESS;
    else if (reg_write && (!state.t_valid || !sector_in_range)) next.reg_status = STATUS_BAD_VALUE;
  end

  // Echo the written sector, reads return 0
  always_ff @(posedge clk) begin
    if (reset)          reg_rdata <= '0;
    else if (reg_valid) reg_rdata <= reg_write && reg_address == SECTOR_SYNC && sector_in_range ? reg_wdata : '0;
  end

  assign cmd_bits   = {2{state.frame[48]}};
  assign time_zero  = state.time_zero;
  assign sync_executed = state.executed;
  assign reg_done   = state.reg_done;
  assign reg_status = state.reg_status;

endmodule
