// Netlist core behind the RTL ports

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

  // Pack the lanes as synthesis flattens the array port, lane 0 in the top bits
  logic [127:0] lane_word;
  for (genvar lane = 0; lane < 32; lane++) begin : gen_lane
    assign lane_word[127 - 4 * lane -: 4] = lane_bits[lane];
  end

  coinc_core_netlist netlist (.*, .lane_bits(lane_word));

  // Bring the pair FIFO ports up for the word-order checks (taps.vlt)
  logic        pair_valid_engine, pair_ready_engine, pair_valid_sys, pair_ready_sys;
  logic [63:0] pair_data_engine, pair_data_sys;
  assign pair_valid_engine = netlist.pair_valid_engine;
  assign pair_ready_engine = netlist.pair_ready_engine;
  assign pair_data_engine  = netlist.pair_data_engine;
  assign pair_valid_sys    = netlist.pair_valid_sys;
  assign pair_ready_sys    = netlist.pair_ready_sys;
  assign pair_data_sys     = netlist.pair_data_sys;

  // Show the rate counter blocks to the bench's memory read as 512 x 36 words
  // under a rate module, as the RTL holds them. The view is read only, so an
  // upset written into it never reaches the block.
  logic [17:0] rate_rows [16][1024];
  assign rate_rows[ 0] = netlist.engine.\gen_sector[0].rate.memory.0.0 .rows;
  assign rate_rows[ 1] = netlist.engine.\gen_sector[1].rate.memory.0.0 .rows;
  assign rate_rows[ 2] = netlist.engine.\gen_sector[2].rate.memory.0.0 .rows;
  assign rate_rows[ 3] = netlist.engine.\gen_sector[3].rate.memory.0.0 .rows;
  assign rate_rows[ 4] = netlist.engine.\gen_sector[4].rate.memory.0.0 .rows;
  assign rate_rows[ 5] = netlist.engine.\gen_sector[5].rate.memory.0.0 .rows;
  assign rate_rows[ 6] = netlist.engine.\gen_sector[6].rate.memory.0.0 .rows;
  assign rate_rows[ 7] = netlist.engine.\gen_sector[7].rate.memory.0.0 .rows;
  assign rate_rows[ 8] = netlist.engine.\gen_sector[8].rate.memory.0.0 .rows;
  assign rate_rows[ 9] = netlist.engine.\gen_sector[9].rate.memory.0.0 .rows;
  assign rate_rows[10] = netlist.engine.\gen_sector[10].rate.memory.0.0 .rows;
  assign rate_rows[11] = netlist.engine.\gen_sector[11].rate.memory.0.0 .rows;
  assign rate_rows[12] = netlist.engine.\gen_sector[12].rate.memory.0.0 .rows;
  assign rate_rows[13] = netlist.engine.\gen_sector[13].rate.memory.0.0 .rows;
  assign rate_rows[14] = netlist.engine.\gen_sector[14].rate.memory.0.0 .rows;
  assign rate_rows[15] = netlist.engine.\gen_sector[15].rate.memory.0.0 .rows;

  for (genvar sector = 0; sector < 16; sector++) begin : gen_rate
    rate_block_view view (.rows(rate_rows[sector]));
  end

endmodule

// One rate counter block, its two rows of 18 bits joined into each word
module rate_block_view (
  input logic [17:0] rows [1024]
);
  logic [35:0] memory [512];

  always_comb
    for (int word = 0; word < 512; word++) memory[word] = {rows[2 * word + 1], rows[2 * word]};
endmodule
