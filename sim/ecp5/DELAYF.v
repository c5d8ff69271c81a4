// DELAYF simulation model
`timescale 1ps/1ps

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  localparam integer StepPs = 25;
  localparam integer MaxTaps = 127;

  integer taps = DEL_VALUE;

  // Reset the delay while LOADN is low
  always @(LOADN or taps)
    if (!LOADN)
      taps = DEL_VALUE;

  // Step on each rising edge of MOVE, DIRECTION low to add delay
  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && taps < MaxTaps)
        taps = taps + 1;
      else if (DIRECTION && taps > 0)
        taps = taps - 1;
    end

  assign CFLAG = (!DIRECTION && taps == MaxTaps) || (DIRECTION && taps == 0);

  always @(A)
    Z <= #(taps * StepPs) A;

endmodule
