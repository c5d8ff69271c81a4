// LVDS lane receiver

module lane_input (
  input  logic       pad,
  input  logic       eclk,
  input  logic       sclk,
  input  logic       reset,
  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction,
  output logic       delay_cflag,
  output logic [3:0] bits
);

  logic delayed;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG(delay_cflag)
  );

  // Q0 holds the earliest of the four bits
  IDDRX2F gearbox (
    .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(reset), .ALIGNWD(1'b0),
    .Q0(bits[0]), .Q1(bits[1]), .Q2(bits[2]), .Q3(bits[3])
  );

endmodule
