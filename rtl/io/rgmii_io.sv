// RGMII and MDIO pins

module rgmii_io (
  // pads
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd,
  output logic       mdc_pad,
  inout  wire        mdio_pad,

  // receive, on rx_clk
  output logic       rx_clk,
  output logic [3:0] rxd_rise,
  output logic [3:0] rxd_fall,
  output logic       rx_ctl_rise,
  output logic       rx_ctl_fall,

  // transmit, on sys_clk
  input  logic       sys_clk,
  input  logic       tx_clk_shifted,
  input  logic [3:0] txd_rise,
  input  logic [3:0] txd_fall,
  input  logic       tx_ctl_rise,
  input  logic       tx_ctl_fall,

  // management
  input  logic       mdc,
  input  logic       mdio_out,
  input  logic       mdio_oe,
  output logic       mdio_in
);

  assign rx_clk = rxc;

  // Capture receive data on both edges
  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F ddr (.D(rxd[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  IDDRX1F rx_ctl_ddr (.D(rx_ctl), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

  // Send transmit data on both edges
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F ddr (.SCLK(sys_clk), .RST(1'b0), .D0(txd_rise[i]), .D1(txd_fall[i]), .Q(txd[i]));
  end

  ODDRX1F tx_ctl_ddr (.SCLK(sys_clk), .RST(1'b0), .D0(tx_ctl_rise), .D1(tx_ctl_fall), .Q(tx_ctl));

  // Forward the shifted transmit clock
  ODDRX1F txc_ddr (.SCLK(tx_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

  // Management
  assign mdc_pad = mdc;

  assign mdio_pad = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in  = mdio_pad;

endmodule
