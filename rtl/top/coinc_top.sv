// Coincidence processor device top

module coinc_top (
  // reference clock, one copy per side
  input  logic        ref_clk_left,
  input  logic        ref_clk_right,
  input  logic        rst_n,

  // detector lanes and front-end outputs
  input  logic [31:0] lane,
  output logic        ref_out,
  output logic        cmd_out,

  // Ethernet PHY
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic [3:0]  led
);

  logic eclk_left, eclk_right;
  logic word_clk_left, word_clk_right;
  logic gearbox_reset_left, gearbox_reset_right;
  logic ready_left, ready_right;
  logic restart_left, restart_right;
  logic engine_clk, sys_clk, tx_clk_shifted, sdram_clk_shifted, out_clk, rx_clk;
  logic lock_engine, lock_sys;

  logic [3:0]  lane_bits [32];
  logic [31:0] delay_loadn, delay_move, delay_direction, delay_cflag;
  logic [1:0]  cmd_out_bits;

  logic [3:0]  rgmii_rxd_rise, rgmii_rxd_fall, rgmii_txd_rise, rgmii_txd_fall;
  logic        rgmii_rx_ctl_rise, rgmii_rx_ctl_fall, rgmii_tx_ctl_rise, rgmii_tx_ctl_fall;
  logic        core_mdc, mdio_out, mdio_oe, mdio_in;

  logic [12:0] core_sdram_addr;
  logic [1:0]  core_sdram_ba;
  logic        core_sdram_cs_n, core_sdram_ras_n, core_sdram_cas_n, core_sdram_we_n, core_sdram_cke;
  logic [3:0]  core_sdram_dqm;
  logic [31:0] sdram_dq_out, sdram_dq_in;
  logic        sdram_dq_oe;

  coinc_clocking clocks (
    .ref_clk_left, .ref_clk_right, .rst_n_async(rst_n),
    .restart_left, .restart_right,
    .eclk_left, .eclk_right,
    .word_clk_left, .word_clk_right,
    .gearbox_reset_left, .gearbox_reset_right,
    .ready_left, .ready_right,
    .engine_clk, .sys_clk, .tx_clk_shifted, .sdram_clk_shifted, .out_clk,
    .lock_left(), .lock_right(), .lock_engine, .lock_sys
  );

  // Detector lanes
  // Lanes 0-15 are on the left banks 6 and 7, lanes 16-31 on the right banks 2 and 3.
  logic [1:0] lane_eclk, lane_word_clk, lane_reset;

  assign lane_eclk     = {eclk_right, eclk_left};
  assign lane_word_clk = {word_clk_right, word_clk_left};
  assign lane_reset    = {gearbox_reset_right, gearbox_reset_left};

  for (genvar l = 0; l < 32; l++) begin : g_lane
    lane_input receiver (
      .pad(lane[l]),
      .eclk(lane_eclk[l / 16]), .sclk(lane_word_clk[l / 16]), .reset(lane_reset[l / 16]),
      .delay_loadn(delay_loadn[l]), .delay_move(delay_move[l]),
      .delay_direction(delay_direction[l]), .delay_cflag(delay_cflag[l]),
      .bits(lane_bits[l])
    );
  end

  // Front-end reference and commands
  // The reference is a fixed 1-0 pattern rather than the core's ref_out_bits, so it keeps
  // running through any core or receiver reset.
  lvds_output ref_output (.clk(out_clk), .bits(2'b01), .pad(ref_out));
  lvds_output cmd_output (.clk(out_clk), .bits(cmd_out_bits), .pad(cmd_out));

  // Ethernet PHY
  rgmii_io rgmii (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd),
    .mdc_pad(mdc), .mdio_pad(mdio),
    .rx_clk, .rxd_rise(rgmii_rxd_rise), .rxd_fall(rgmii_rxd_fall),
    .rx_ctl_rise(rgmii_rx_ctl_rise), .rx_ctl_fall(rgmii_rx_ctl_fall),
    .sys_clk, .tx_clk_shifted,
    .txd_rise(rgmii_txd_rise), .txd_fall(rgmii_txd_fall),
    .tx_ctl_rise(rgmii_tx_ctl_rise), .tx_ctl_fall(rgmii_tx_ctl_fall),
    .mdc(core_mdc), .mdio_out, .mdio_oe, .mdio_in
  );

  // SDRAM
  sdram_io sdram (
    .sys_clk, .sdram_clk_shifted,
    .addr(core_sdram_addr), .ba(core_sdram_ba), .cs_n(core_sdram_cs_n),
    .ras_n(core_sdram_ras_n), .cas_n(core_sdram_cas_n), .we_n(core_sdram_we_n),
    .cke(core_sdram_cke), .dqm(core_sdram_dqm),
    .dq_out(sdram_dq_out), .dq_oe(sdram_dq_oe), .dq_in(sdram_dq_in),
    .clk_pad(sdram_clk), .addr_pad(sdram_addr), .ba_pad(sdram_ba), .cs_n_pad(sdram_cs_n),
    .ras_n_pad(sdram_ras_n), .cas_n_pad(sdram_cas_n), .we_n_pad(sdram_we_n),
    .cke_pad(sdram_cke), .dqm_pad(sdram_dqm), .dq_pad(sdram_dq)
  );

  coinc_core core (
    .rst_n_async(rst_n),
    .word_clk_left, .word_clk_right,
    .locked_left(ready_left), .locked_right(ready_right),
    .restart_left, .restart_right,
    .lane_bits,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag,
    .engine_clk, .locked_engine(lock_engine),
    .sys_clk, .locked_sys(lock_sys),
    .out_clk,
    .ref_out_bits(), .cmd_out_bits,
    .rx_clk,
    .rgmii_rxd_rise, .rgmii_rxd_fall, .rgmii_rx_ctl_rise, .rgmii_rx_ctl_fall,
    .rgmii_txd_rise, .rgmii_txd_fall, .rgmii_tx_ctl_rise, .rgmii_tx_ctl_fall,
    .mdc(core_mdc), .mdio_out, .mdio_oe, .phy_reset_n,
    .mdio_in,
    .sdram_addr(core_sdram_addr), .sdram_ba(core_sdram_ba),
    .sdram_cs_n(core_sdram_cs_n), .sdram_ras_n(core_sdram_ras_n),
    .sdram_cas_n(core_sdram_cas_n), .sdram_we_n(core_sdram_we_n), .sdram_cke(core_sdram_cke),
    .sdram_dqm(core_sdram_dqm),
    .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .led
  );

endmodule
