// RGMII receive MAC

module rgmii_rx #(
  parameter int FORWARD_BYTES = 64
) (
  input  logic       clk, reset,
  input  logic [3:0] rxd_rise, rxd_fall,
  input  logic       rx_ctl_rise, rx_ctl_fall,
  output logic       fifo_valid,
  input  logic       fifo_ready,
  output logic [9:0] fifo_data,
  output logic       tap_valid,
  output logic [9:0] tap_data,
  output logic       discard_valid,
  input  logic       discard_ready
);

  // Residue of the CRC register after a frame and its correct FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          MIN_FRAME   = 64;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FINISH, DISCARD} phase_t;

  typedef struct packed {
    phase_t     phase;
    logic [6:0] length;
    logic       error;
    logic       overflow;
    logic       fifo_valid;
  } state_t;

  state_t state, next;

  tmr_reg #(.WIDTH($bits(state_t))) state_reg (
    .clk, .reset, .enable(1'b1), .d(next), .q(state)
  );

  // Register the pins
  logic [7:0] rx_byte;
  logic       rx_valid, rx_error;

  always_ff @(posedge clk) begin
    rx_byte  <= {rxd_fall, rxd_rise};
    rx_valid <= rx_ctl_rise;
    rx_error <= rx_ctl_rise ^ rx_ctl_fall;
  end

  // Frame check sequence
  logic [31:0] crc, crc_next;

  ethernet_crc fcs (.crc, .data(rx_byte), .next(crc_next));

  always_ff @(posedge clk) begin
    if (state.phase != DATA) crc <= '1;
    else if (rx_valid)       crc <= crc_next;
  end

  // Note entries the FIFO refused
  logic lost;

  always_ff @(posedge clk) lost <= state.fifo_valid && !fifo_ready;

  // Note RX_ER in a frame dropped before its start delimiter
  // Such a frame writes no FIFO entry, and error marks a dropped frame whose RX_ER has been
  // noted, so each frame is reported once.
  logic early_error;

  assign early_error = rx_valid && rx_error &&
                       (state.phase inside {IDLE, PREAMBLE} || (state.phase == DISCARD && !state.error));

  // Report discarded frames that the parser never sees
  // A frame whose end entry is refused never reaches the parser either, so the first refused
  // entry of each frame and every early RX_ER go to sys_clk on their own crossing for LED 2.
  // The report is held while the crossing is in its reset round, because the FIFO refuses
  // every entry then as well.
  always_ff @(posedge clk) begin
    if (reset) discard_valid <= 1'b0;
    else       discard_valid <= (discard_valid && !discard_ready) || (lost && !state.overflow) || early_error;
  end

  // Frame state and FIFO entries
  // Only the first FORWARD_BYTES bytes go to sys_clk, which holds every header the board
  // answers and keeps the FIFO from filling behind a stalled parser. An entry is
  // {start, end, byte}, and the end entry, written one cycle after the frame so that
  // every refused entry has been noted, carries {overflow, good}.
  logic line_good, good;

  assign line_good = crc == CRC_RESIDUE && state.length >= 7'(MIN_FRAME) && !state.error;
  assign good      = line_good && !state.overflow && !lost;

  logic [9:0] entry;

  always_comb begin
    next            = state;
    next.fifo_valid = 1'b0;
    entry           = {2'b00, rx_byte};

    if (lost) next.overflow = 1'b1;

    case (state.phase)
      IDLE, PREAMBLE:
        if (!rx_valid)                          next.phase = IDLE;
        else if (rx_error) begin
          next.phase    = DISCARD;
          next.error    = 1'b1;
        end
        else if (rx_byte == 8'hD5) begin
          next.phase    = DATA;
          next.length   = '0;
          next.error    = 1'b0;
          next.overflow = 1'b0;
        end
        else if (rx_byte == 8'h55)              next.phase = PREAMBLE;
        else begin
          next.phase    = DISCARD;
          next.error    = 1'b0;
        end

      DATA:
        if (rx_valid) begin
          if (rx_error) next.error = 1'b1;
          if (state.length != '1) next.length = state.length + 7'd1;
          if (state.length < 7'(FORWARD_BYTES)) begin
            next.fifo_valid = 1'b1;
            entry           = {state.length == '0, 1'b0, rx_byte};
          end
        end else begin
          next.phase = FINISH;
        end

      FINISH: begin
        next.phase      = IDLE;
        next.fifo_valid = 1'b1;
        entry           = {2'b01, 6'd0, state.overflow || lost, good};
      end

      default:
        if (!rx_valid)     next.phase = IDLE;
        else if (rx_error) next.error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) fifo_data <= entry;

  assign fifo_valid = state.fifo_valid;

  // The same entries for PAUSE detection, whose end entry tells only the frame's own
  // checks, so a PAUSE counts even when the FIFO had no room for it
  always_ff @(posedge clk) tap_data <= {entry[9:1], state.phase == FINISH ? line_good : entry[0]};

  assign tap_valid = state.fifo_valid;

endmodule
