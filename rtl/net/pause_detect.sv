// PAUSE detection at the receive MAC

// PAUSE frames are found in the rx_clk domain, on the receive MAC's own entry
// stream, so a PAUSE takes effect while the frame parser still holds an earlier
// request. The stream has the FIFO's entry format ({start, end, byte}, and an end
// entry {end, good}), but its end entry tells only the frame's own checks (FCS,
// length, RX_ER) and not whether the receive FIFO had room. The destination and
// pause time cross to sys_clk in one handshake, and the destination is compared
// with LOCAL_MAC there.

/* verilator lint_off ASCRANGE */

module pause_detect (
  input  logic        rx_clk, rx_reset,
  input  logic        tap_valid,
  input  logic [9:0]  tap_data,
  input  logic        sys_clk, sys_reset,
  input  logic [47:0] local_mac,
  output logic        pause_valid,
  output logic [15:0] pause_quanta
);

  localparam logic [47:0] PAUSE_MAC = 48'h0180C2000001;

  // Frame state in rx_clk
  // index counts the bytes from the start entry and stops at 18. match holds while
  // bytes 12 to 15 agree with EtherType 0x8808 and opcode 0x0001. The captured
  // destination and pause time are triplicated like the state, so one upset cannot
  // turn another frame into a PAUSE or change its time.
  typedef struct packed {
    logic [4:0]  index;
    logic        match;
    logic [47:0] destination;
    logic [15:0] quanta;
  } capture_t;

  capture_t capture, next;
  logic     start, stop;
  logic [7:0] data;
  logic [4:0] index;
  logic [7:0] expected;

  assign start = tap_data[9];
  assign stop  = tap_data[8];
  assign data  = tap_data[7:0];
  assign index = start ? 5'd0 : capture.index;

  always_comb begin
    case (index)
      5'd12:   expected = 8'h88;
      5'd13:   expected = 8'h08;
      5'd14:   expected = 8'h00;
      5'd15:   expected = 8'h01;
      default: expected = data;
    endcase
  end

  always_comb begin
    next = capture;
    if (tap_valid && !stop) begin
      next.index = index == 5'd18 ? index : index + 5'd1;
      next.match = (start || capture.match) && data == expected;
      if (index < 5'd6)                    next.destination = {capture.destination[39:0], data};
      if (index == 5'd16 || index == 5'd17) next.quanta      = {capture.quanta[7:0], data};
    end
  end

  tmr_reg #(.WIDTH($bits(capture_t))) capture_reg (
    .clk(rx_clk), .reset(rx_reset), .enable(1'b1), .d(next), .q(capture)
  );

  // Offer a good PAUSE to the crossing at its end entry
  // PAUSE frames are at least 84 byte times apart, far more than a handshake takes,
  // so the crossing is always free when one ends.
  /* verilator lint_off UNUSEDSIGNAL */
  logic found, src_ready, src_answer_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic dst_valid;
  logic [63:0] dst_data;

  assign found = tap_valid && stop && tap_data[0] && capture.match && capture.index == 5'd18;

  cdc_handshake #(.WIDTH(64), .ANSWER_WIDTH(1)) crossing (
    .src_clk(rx_clk), .src_reset(rx_reset),
    .src_valid(found), .src_ready, .src_data({capture.destination, capture.quanta}),
    .src_answer_valid, .src_answer(),
    .dst_clk(sys_clk), .dst_reset(sys_reset),
    .dst_valid, .dst_data, .dst_answer_valid(dst_valid), .dst_answer(1'b1), .dst_open()
  );

  // Accept the reserved address or LOCAL_MAC in sys_clk
  // The compare reads a copy of LOCAL_MAC taken one cycle later, which can be
  // placed beside it, far from the configuration registers. A PAUSE already
  // arrives with one cycle of uncertainty from the crossing, so the later copy
  // adds no new case.
  logic [47:0] station_mac;

  tmr_reg #(.WIDTH(48)) station_mac_reg (
    .clk(sys_clk), .reset(1'b0), .enable(1'b1), .d(local_mac), .q(station_mac)
  );

  assign pause_valid  = dst_valid && (dst_data[63:16] == station_mac || dst_data[63:16] == PAUSE_MAC);
  assign pause_quanta = dst_data[15:0];

endmodule
