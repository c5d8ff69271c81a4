// LVDS DDR output

module lvds_output (
  input  logic       clk,
  input  logic [1:0] bits,
  output logic       pad
);

  // Send bits[0] in the high half of clk
  ODDRX1F ddr (.SCLK(clk), .RST(1'b0), .D0(bits[0]), .D1(bits[1]), .Q(pad));

endmodule
