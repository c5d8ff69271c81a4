// ODDRX1F simulation model
`timescale 1ps/1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg first = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST)
      {second, first} <= 2'b0;
    else
      {second, first} <= {D1, D0};

  // Send D0 in the high half and D1 in the low half
  assign Q = SCLK ? first : second;

endmodule
