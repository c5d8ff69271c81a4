// IDDRX1F simulation model
`timescale 1ps/1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  reg rise, fall;

  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;

  // Present the rising sample and the falling sample after it together
  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q1, Q0} <= 2'b0;
    else
      {Q1, Q0} <= {fall, rise};

endmodule
