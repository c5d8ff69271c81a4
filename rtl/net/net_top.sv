// Ethernet, list mode and registers

// Frames are held byte 0 first, in wire order
/* verilator lint_off ASCRANGE */

module net_top #(
  parameter int PHY_RESET_CYCLES = 125_000,
  parameter int LED_PRESCALE     = 65_536,
  parameter int LIST_TIMEOUT     = 2500
) (
  input  logic        sys_clk, sys_reset, rx_clk, rx_reset,
  input  logic [3:0]  rgmii_rxd_rise, rgmii_rxd_fall, input logic rgmii_rx_ctl_rise, rgmii_rx_ctl_fall,
  output logic [3:0]  rgmii_txd_rise, rgmii_txd_fall, output logic rgmii_tx_ctl_rise, rgmii_tx_ctl_fall,
  output logic        mdc, mdio_out, mdio_oe, phy_reset_n, input logic mdio_in,
  output logic [12:0] sdram_addr, output logic [1:0] sdram_ba,
  output logic        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke,
  output logic [3:0]  sdram_dqm, output logic [31:0] sdram_dq_out, output logic sdram_dq_oe, input logic [31:0] sdram_dq_in,
  output logic [3:0]  led,
  input  logic        board_reset,
  input  logic        pair_valid, output logic pair_ready, input logic [63:0] pair_data,
  output logic [4:0]  soft_reset,
  input  logic [3:0]  clock_status,
  input  logic        run_active,
  input  logic        engine_clk, engine_reset, left_clk, left_reset, right_clk, right_reset, out_clk, out_reset,
  output logic [3:0]  target_valid, target_write,
  output logic [15:0] target_address [4], output logic [31:0] target_wdata [4],
  input  logic [3:0]  target_done, input logic [31:0] target_rdata [4], input logic [2:0] target_status [4]
);

  // Receive MAC
  logic       rx_fifo_wr_valid, rx_fifo_wr_ready, rx_fifo_rd_valid, rx_fifo_rd_ready;
  logic [9:0] rx_fifo_wr_data, rx_fifo_rd_data;
  logic       rx_fifo_wr_active, rx_fifo_rd_active;
  logic       rx_tap_valid;
  logic [9:0] rx_tap_data;
  logic       rx_discard_valid, rx_discard_ready, frame_discarded;

  rgmii_rx receiver (
    .clk(rx_clk), .reset(rx_reset),
    .rxd_rise(rgmii_rxd_rise), .rxd_fall(rgmii_rxd_fall),
    .rx_ctl_rise(rgmii_rx_ctl_rise), .rx_ctl_fall(rgmii_rx_ctl_fall),
    .fifo_valid(rx_fifo_wr_valid), .fifo_ready(rx_fifo_wr_ready), .fifo_data(rx_fifo_wr_data),
    .tap_valid(rx_tap_valid), .tap_data(rx_tap_data),
    .discard_valid(rx_discard_valid), .discard_ready(rx_discard_ready)
  );

  cdc_fifo #(.WIDTH(10), .ADDR_BITS(9)) rx_fifo (
    .wr_clk(rx_clk), .wr_reset(rx_reset),
    .wr_valid(rx_fifo_wr_valid), .wr_ready(rx_fifo_wr_ready), .wr_data(rx_fifo_wr_data),
    .rd_clk(sys_clk), .rd_reset(sys_reset),
    .rd_valid(rx_fifo_rd_valid), .rd_ready(rx_fifo_rd_ready), .rd_data(rx_fifo_rd_data),
    .wr_active(rx_fifo_wr_active), .rd_active(rx_fifo_rd_active),
    .wr_discard_valid(), .wr_discard_count()
  );

  // Cross the discard reports for the LEDs
  cdc_pulse discard_to_sys (
    .src_clk(rx_clk), .src_reset(rx_reset),
    .src_pulse(rx_discard_valid), .src_ready(rx_discard_ready),
    .dst_clk(sys_clk), .dst_reset(sys_reset), .dst_pulse(frame_discarded)
  );

  // Parse frames
  logic [0:57][7:0] request;
  logic [47:0]      local_mac, list_mac;
  logic [31:0]      local_ip, list_ip;
  logic [15:0]      list_port;
  logic             list_enable;
  logic             arp_request, register_request, arp_sent, answer_sent;
  logic             frame_received, frame_error;
  logic             pause_valid;
  logic [15:0]      pause_quanta;

  frame_parser parser (
    .clk(sys_clk), .reset(sys_reset),
    .fifo_valid(rx_fifo_rd_valid), .fifo_ready(rx_fifo_rd_ready), .fifo_data(rx_fifo_rd_data),
    .local_mac, .local_ip,
    .header(request), .arp_request, .register_request,
    .release_request(arp_sent || answer_sent),
    .frame_received, .frame_error
  );

  // PAUSE frames, found as they arrive
  pause_detect pause (
    .rx_clk, .rx_reset, .tap_valid(rx_tap_valid), .tap_data(rx_tap_data),
    .sys_clk, .sys_reset, .local_mac, .pause_valid, .pause_quanta
  );

  // Boot number
  // No reset clears it, so a request retried across any reset meets a new number.
  // It starts at its configuration value and every release of the sys_clk reset
  // counts one boot, so the first boot after configuration is 1.
  logic [15:0] boot_number;
  logic        boot_pending;

  tmr_reg #(.WIDTH(17), .RESET_VALUE(17'h10000)) boot_reg (
    .clk(sys_clk), .reset(1'b0), .enable(1'b1),
    .d(sys_reset ? {1'b1, boot_number} : {1'b0, boot_number + 16'(boot_pending)}),
    .q({boot_pending, boot_number})
  );

  // Register protocol
  logic [3:0]  bridge_valid;
  logic        bridge_write, bridge_done;
  logic [15:0] bridge_address;
  logic [31:0] bridge_wdata, bridge_rdata;
  logic [2:0]  bridge_status;
  logic        answer_valid;
  logic [2:0]  answer_status;
  logic [31:0] answer_data;
  logic [31:0] list_ecc;
  logic        buffer_peak_write;
  logic [31:0] buffer_level, buffer_peak, buffer_parked;
  logic [1:0]  buffer_status;

  register_protocol registers (
    .clk(sys_clk), .reset(sys_reset),
    .register_request, .header(request),
    .answer_valid, .answer_status, .answer_data, .answer_sent,
    .boot_number, .clock_status, .list_ecc, .soft_reset,
    .local_mac, .list_mac, .local_ip, .list_ip, .list_port, .list_enable,
    .buffer_level, .buffer_peak, .buffer_status, .buffer_parked, .buffer_peak_write,
    .bridge_valid, .bridge_write, .bridge_address, .bridge_wdata,
    .bridge_done, .bridge_status, .bridge_rdata
  );

  // Crossings to the owning domains: 0 engine, 1 left, 2 right, 3 out
  // out_clk comes from the system PLL, so its lock is that of sys_clk
  register_bridge #(.DOMAINS(4)) bridge (
    .sys_clk, .sys_reset, .target_locked(clock_status),
    .req_valid(bridge_valid), .req_write(bridge_write),
    .req_address(bridge_address), .req_wdata(bridge_wdata),
    .resp_valid(bridge_done),
    .resp_status(bridge_status), .resp_rdata(bridge_rdata),
    .target_clk({out_clk, right_clk, left_clk, engine_clk}),
    .target_reset({out_reset, right_reset, left_reset, engine_reset}),
    .target_valid, .target_write, .target_address, .target_wdata,
    .target_done, .target_rdata, .target_status
  );

  // SDRAM burst buffer
  logic        list_valid, list_ready;
  logic [63:0] list_data;

  sdram_buffer burst_buffer (
    .clk(sys_clk), .reset(sys_reset),
    .in_valid(pair_valid), .in_ready(pair_ready), .in_data(pair_data),
    .out_valid(list_valid), .out_ready(list_ready), .out_data(list_data),
    .peak_write(buffer_peak_write), .level(buffer_level), .peak(buffer_peak),
    .parked(buffer_parked), .status(buffer_status),
    .sdram_addr, .sdram_ba, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // List-mode frames
  logic        frame_ready, frame_sent;
  logic [7:0]  frame_count, word_index;
  logic [31:0] frame_number;
  logic [63:0] word_data;

  list_framer #(.TIMEOUT_CYCLES(LIST_TIMEOUT)) framer (
    .clk(sys_clk), .reset(sys_reset), .list_enable,
    .pair_valid(list_valid), .pair_ready(list_ready), .pair_data(list_data),
    .frame_ready, .frame_count, .frame_number, .word_index, .word_data, .frame_sent, .ecc_counts(list_ecc)
  );

  // Transmit MAC
  ethernet_tx transmitter (
    .clk(sys_clk), .reset(sys_reset),
    .local_mac, .list_mac, .local_ip, .list_ip, .list_port,
    .request, .arp_request, .answer_valid, .answer_status, .answer_data, .boot_number,
    .pause_valid, .pause_quanta,
    .frame_ready, .frame_count, .frame_number, .word_index, .word_data,
    .arp_sent, .answer_sent, .frame_sent,
    .txd_rise(rgmii_txd_rise), .txd_fall(rgmii_txd_fall),
    .tx_ctl_rise(rgmii_tx_ctl_rise), .tx_ctl_fall(rgmii_tx_ctl_fall)
  );

  // PHY management stays idle
  assign mdc      = 1'b0;
  assign mdio_out = 1'b0;
  assign mdio_oe  = 1'b0;

  // Release the PHY reset after the board reset
  localparam int PHY_BITS = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_BITS-1:0] phy_count;

  assign phy_reset_n = phy_count == PHY_BITS'(PHY_RESET_CYCLES);

  tmr_reg #(.WIDTH(PHY_BITS)) phy_reset_reg (
    .clk(sys_clk), .reset(board_reset), .enable(1'b1),
    .d(phy_count + PHY_BITS'(!phy_reset_n)), .q(phy_count)
  );

  // LEDs: 0 activity, 1 run, 2 receive errors, 3 clocks locked and PHY running
  // Activity and errors light for 32 to 64 prescaler periods (about 17 to 34 ms).
  localparam int PRESCALE_BITS = $clog2(LED_PRESCALE);

  logic [PRESCALE_BITS-1:0] prescaler;
  logic [5:0]               activity_count, error_count;
  logic                     tick, activity;

  assign tick     = prescaler == '0;
  assign activity = frame_received || frame_discarded || arp_sent || answer_sent || frame_sent;

  // The LED counters steer no data, so they are plain registers
  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      prescaler      <= '0;
      activity_count <= '0;
      error_count    <= '0;
    end else begin
      prescaler      <= prescaler + 1'b1;
      activity_count <= activity ? 6'd63 : activity_count - 6'(tick && activity_count > 6'd31);
      error_count    <= frame_error || frame_discarded ? 6'd63 : error_count - 6'(tick && error_count > 6'd31);
    end
  end

  assign led = {&clock_status && phy_reset_n, error_count[5], run_active, activity_count[5]};

  // Unused inputs
  logic unused;

  assign unused = mdio_in ^ rx_fifo_wr_active ^ rx_fifo_rd_active;

endmodule
