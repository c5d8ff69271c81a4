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

  // Reference runs from a constant, so no reset can stop it
  assign ref_bits = 2'b01;

  // First steps of the sector, value and CRC fields. The opcode starts at
  // step 1 and the stop bit is step 48.
  localparam int SECTOR_STEP = 4;
  localparam int VALUE_STEP  = 8;
  localparam int CRC_STEP    = 40;

  typedef struct packed {
    logic        t_valid;
    logic        request_seen;
    logic        global_pending;
    logic [15:0] addressed_pending;
    logic        busy;
    logic        global_frame;
    logic [6:0]  step;
    logic [3:0]  frame_sector;
    logic [7:0]  crc;
    logic        time_zero;
    logic        executed;
    logic        reg_done;
    logic [2:0]  reg_status;
    logic        line;
  } state_t;

  state_t      state, next;
  logic [31:0] t_out;
  logic        t_restart;

  tmr_reg #(.WIDTH($bits(state_t))) state_reg (
    .clk, .reset, .enable(1'b1), .d(next), .q(state)
  );

  // Advance the board time, and load zero at the execution cycle of a global
  // sync through the reset of the flip-flops
  assign t_restart = reset || (state.busy && state.global_frame && state.step == 7'(EXECUTE_STEP - 1));

  tmr_reg #(.WIDTH(32)) time_reg (
    .clk, .reset(t_restart), .enable(1'b1), .d(t_out + 32'd2), .q(t_out)
  );

  // Lowest pending sector
  logic [3:0] next_sector;

  always_comb begin
    next_sector = '0;
    for (int sector = 15; sector >= 0; sector--) begin
      if (state.addressed_pending[sector]) next_sector = 4'(sector);
    end
  end

  // Build the frame bits as they go out. The frame is not stored: an
  // addressed sync carries the time that T_out will hold at the execution
  // cycle, which is T_out now plus two for every step still to come, so it
  // stays the same through the frame, and the CRC is shifted in as the bits
  // go out. The value is sent in steps 8 to 39, where 2 * (EXECUTE_STEP -
  // step) is the inverted step shifted left.
  logic [31:0] frame_value;

  assign frame_value = state.global_frame ? 32'd0 : t_out + {25'd0, ~state.step[5:0], 1'b0};

  function automatic logic in_message(input logic [6:3] step);
    return !step[6] && !(step[5] && step[4:3] != '0);
  endfunction

  function automatic logic in_crc(input logic [6:4] step);
    return !step[6] && !(step[5] && step[4]);
  endfunction

  function automatic logic message_bit(input logic [6:0] step, input logic global_frame, input logic [3:0] sector,
                                       input logic [31:0] value);
    logic [2:0] opcode;
    opcode = global_frame ? OP_GLOBAL_SYNC : OP_ADDRESSED_SYNC;
    if (step[6:2] == '0) return opcode[2'(SECTOR_STEP - 1 - int'(step))];
    if (step[6:3] == '0) return sector[2'(VALUE_STEP - 1 - int'(step))];
    return value[5'(CRC_STEP - 1 - int'(step))];
  endfunction

  logic [6:0] step_after;

  assign step_after = state.step + 7'd1;

  logic register_write, sector_in_range;

  assign register_write  = reg_valid && reg_write && reg_address == SECTOR_SYNC;
  assign sector_in_range = reg_wdata[31:4] == '0;

  always_comb begin
    next = state;

    // Collect requests
    next.request_seen = global_sync_request;
    if (global_sync_request && !state.request_seen) next.global_pending = 1'b1;

    if (state.t_valid) next.addressed_pending = state.addressed_pending | addressed_sync_request;

    if (register_write && state.t_valid && sector_in_range) begin
      next.addressed_pending[reg_wdata[3:0]] = 1'b1;
    end

    // Step through the current frame
    next.time_zero = 1'b0;
    next.executed  = 1'b0;

    if (state.busy) begin
      next.step = step_after;

      // Shift the CRC, with feedback over the message bits on the line
      next.crc = {state.crc[6:0], 1'b0};
      if (state.step != '0 && in_message(state.step[6:3]) && (state.crc[7] ^ state.line)) begin
        next.crc = {state.crc[6:0], 1'b0} ^ 8'h07;
      end

      if (state.global_frame && state.step == 7'(EXECUTE_STEP - 1)) begin
        next.t_valid   = 1'b1;
        next.time_zero = 1'b1;
      end

      if (!state.global_frame && state.step == 7'(EXECUTE_STEP - 1)) next.executed = 1'b1;

      if (state.step == 7'(LAST_STEP)) next.busy = 1'b0;
    end

    // Start the next frame, global syncs first
    if (!state.busy || state.step == 7'(LAST_STEP)) begin
      if (state.global_pending) begin
        next.global_pending = 1'b0;
        next.busy           = 1'b1;
        next.global_frame   = 1'b1;
        next.frame_sector   = '0;
        next.step           = '0;
        next.crc            = '0;
      end else if (state.addressed_pending != '0 && state.t_valid) begin
        next.addressed_pending[next_sector] = 1'b0;
        next.frame_sector = next_sector;
        next.busy         = 1'b1;
        next.global_frame = 1'b0;
        next.step         = '0;
        next.crc          = '0;
      end
    end

    // Register the line bit of the next step. Within a frame the next step is
    // this step plus one, the value stays the same, and the next CRC bit is
    // bit 6 of the CRC now.
    next.line = 1'b0;
    if (next.busy && next.step == '0) begin
      next.line = 1'b1;
    end else if (state.busy && in_message(step_after[6:3])) begin
      next.line = message_bit(step_after, state.global_frame, state.frame_sector, frame_value);
    end else if (state.busy && in_crc(step_after[6:4])) begin
      next.line = state.crc[6];
    end

    // Answer register accesses in the next cycle
    // The request word comes from sys_clk and is steady only while reg_valid
    // is high, so the status is loaded in that cycle alone.
    next.reg_done = reg_valid;
    if (reg_valid) begin
      next.reg_status = STATUS_OK;
      if (reg_address != SECTOR_SYNC)                              next.reg_status = STATUS_BAD_ADDRESS;
      else if (reg_write && (!state.t_valid || !sector_in_range)) next.reg_status = STATUS_BAD_VALUE;
    end
  end

  // Echo the written sector, reads return 0
  always_ff @(posedge clk) begin
    if (reset)          reg_rdata <= '0;
    else if (reg_valid) reg_rdata <= {28'd0, reg_write && reg_address == SECTOR_SYNC && sector_in_range
                                             ? reg_wdata[3:0] : 4'd0};
  end

  assign cmd_bits      = {2{state.line}};
  assign time_zero     = state.time_zero;
  assign sync_executed = state.executed ? 16'(1) << state.frame_sector : 16'd0;
  assign reg_done      = state.reg_done;
  assign reg_status    = state.reg_status;

endmodule
