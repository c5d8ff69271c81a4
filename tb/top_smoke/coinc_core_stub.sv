// Smoke test stand-in for coinc_core

module coinc_core (
  input  logic        rst_n_async,
  input  logic        word_clk_left, word_clk_right,
  input  logic        locked_left, locked_right,
  output logic        restart_left, restart_right,
  input  logic [3:0]  lane_bits [32],
  output logic [31:0] delay_loadn, delay_move, delay_direction,
  input  logic [31:0] delay_cflag,
  input  logic        engine_clk, locked_engine,
  input  logic        sys_clk, locked_sys,
  input  logic        out_clk,
  output logic [1:0]  ref_out_bits, cmd_out_bits,
  input  logic        rx_clk,
  input  logic [3:0]  rgmii_rxd_rise, rgmii_rxd_fall,
  input  logic        rgmii_rx_ctl_rise, rgmii_rx_ctl_fall,
  output logic [3:0]  rgmii_txd_rise, rgmii_txd_fall,
  output logic        rgmii_tx_ctl_rise, rgmii_tx_ctl_fall,
  output logic        mdc, mdio_out, mdio_oe, phy_reset_n,
  input  logic        mdio_in,
  output logic [12:0] sdram_addr,
  output logic [1:0]  sdram_ba,
  output logic        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,
  output logic [3:0]  led
);

  // Hold the delay lines at their load value
  assign delay_loadn     = '1;
  assign delay_move      = '0;
  assign delay_direction = '0;

  // The testbench drives the restart requests
  initial begin
    restart_left  = 1'b0;
    restart_right = 1'b0;
  end

  // Send a fixed command pattern
  always_ff @(posedge out_clk) begin
    ref_out_bits <= 2'b01;
    cmd_out_bits <= 2'b10;
  end

  // Quiet PHY and SDRAM
  assign rgmii_txd_rise    = 4'h5;
  assign rgmii_txd_fall    = 4'ha;
  assign rgmii_tx_ctl_rise = 1'b1;
  assign rgmii_tx_ctl_fall = 1'b0;
  assign mdc               = 1'b0;
  assign mdio_out          = 1'b0;
  assign mdio_oe           = 1'b0;
  assign phy_reset_n       = rst_n_async;
  assign sdram_addr        = '0;
  assign sdram_ba          = '0;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = 4'hf;
  assign sdram_cke         = 1'b1;
  assign sdram_dqm         = '0;
  assign sdram_dq_out      = '0;
  assign sdram_dq_oe       = 1'b0;
  assign led               = {locked_left, locked_right, locked_engine, locked_sys};

endmodule
