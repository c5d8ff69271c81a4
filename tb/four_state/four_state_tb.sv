// Four-state check of the core after reset
`timescale 1ps/1ps

module four_state_tb;

  // Times in ps
  localparam longint LockAt = 1_000_000;
  localparam longint ReleaseAt = 1_500_000;
  localparam int AllowCycles = 8;

  longint run_until;
  string  dump_file;
  int     errors = 0;

  logic        rst_n_async = 1'b0;
  logic        locked_left = 1'b0, locked_right = 1'b0, locked_engine = 1'b0, locked_sys = 1'b0;
  logic        word_clk_left = 1'b0, word_clk_right = 1'b0, engine_clk = 1'b0;
  logic        sys_clk = 1'b0, out_clk = 1'b0, rx_clk = 1'b0;
  logic [127:0] lane_bits = '0;
  logic [31:0] delay_cflag = '0;
  logic [3:0]  rgmii_rxd_rise = '0, rgmii_rxd_fall = '0;
  logic        rgmii_rx_ctl_rise = 1'b0, rgmii_rx_ctl_fall = 1'b0;
  logic        mdio_in = 1'b1;
  logic [31:0] sdram_dq_in = '0;

  wire         restart_left, restart_right;
  wire  [31:0] delay_loadn, delay_move, delay_direction;
  wire  [1:0]  ref_out_bits, cmd_out_bits;
  wire  [3:0]  rgmii_txd_rise, rgmii_txd_fall;
  wire         rgmii_tx_ctl_rise, rgmii_tx_ctl_fall;
  wire         mdc, mdio_out, mdio_oe, phy_reset_n;
  wire  [12:0] sdram_addr;
  wire  [1:0]  sdram_ba;
  wire         sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq_out;
  wire         sdram_dq_oe;
  wire  [3:0]  led;

  coinc_core dut (
    .rst_n_async, .word_clk_left, .word_clk_right, .locked_left, .locked_right,
    .restart_left, .restart_right, .lane_bits,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag,
    .engine_clk, .locked_engine, .sys_clk, .locked_sys, .out_clk,
    .ref_out_bits, .cmd_out_bits,
    .rx_clk, .rgmii_rxd_rise, .rgmii_rxd_fall, .rgmii_rx_ctl_rise, .rgmii_rx_ctl_fall,
    .rgmii_txd_rise, .rgmii_txd_fall, .rgmii_tx_ctl_rise, .rgmii_tx_ctl_fall,
    .mdc, .mdio_out, .mdio_oe, .phy_reset_n, .mdio_in,
    .sdram_addr, .sdram_ba, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .led
  );

  // Run the clocks at their nominal frequencies and the bench's phases
  // Each edge time is computed from the edge count, so the 90 MHz period keeps no rounding drift.
`define RUN_CLOCK(signal, phase, numerator, denominator) \
  initial begin : run_``signal \
    longint edges; \
    edges = 0; \
    #(phase); \
    forever begin \
      edges++; \
      #((phase) + edges * (numerator) / (denominator) - $time); \
      signal = !signal; \
    end \
  end

  `RUN_CLOCK(word_clk_left, 1300, 5000, 1)
  `RUN_CLOCK(word_clk_right, 6100, 5000, 1)
  `RUN_CLOCK(engine_clk, 700, 50000, 9)
  `RUN_CLOCK(sys_clk, 2300, 4000, 1)
  `RUN_CLOCK(out_clk, 0, 5000, 1)
  `RUN_CLOCK(rx_clk, 4100, 4000, 1)

  // Send K28.5 on every lane, first bit in bit 0, alternating disparity
  localparam logic [19:0] IdlePair = 20'b0011111010_1100000101;

  function automatic logic [3:0] idle_bits(input int lane, input longint cycle);
    logic [3:0] bits;
    for (int k = 0; k < 4; k++)
      bits[k] = IdlePair[19 - int'((4 * cycle + k + lane) % 20)];
    return bits;
  endfunction

  longint left_cycle = 0, right_cycle = 0;

  always @(posedge word_clk_left) begin
    for (int lane = 0; lane < 16; lane++) lane_bits[127 - 4 * lane -: 4] <= idle_bits(lane, left_cycle);
    left_cycle <= left_cycle + 1;
  end

  always @(posedge word_clk_right) begin
    for (int lane = 16; lane < 32; lane++) lane_bits[127 - 4 * lane -: 4] <= idle_bits(lane, right_cycle);
    right_cycle <= right_cycle + 1;
  end

  // Send one ARP request for LOCAL_IP, so that the transmit path sends a reply
  // The frame is the bench's own (tb/core/phy.cpp): host 02-00-00-00-00-02 at
  // 192.168.1.1 asks for the default LOCAL_IP 192.168.1.10.
  localparam longint ArpAt = 5_000_000;
  localparam int LineBytes = 8 + 60 + 4;

  logic [7:0] arp_line [LineBytes];
  int         arp_index = LineBytes;

  initial begin
    logic [7:0]  frame [60];
    logic [31:0] crc;
    for (int i = 0; i < 60; i++) frame[i] = 8'h00;
    for (int i = 0; i < 6; i++) frame[i] = 8'hFF;
    {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = 48'h02_00_00_00_00_02;
    {frame[12], frame[13], frame[14], frame[15], frame[16], frame[17]} = 48'h0806_0001_0800;
    {frame[18], frame[19], frame[20], frame[21]} = 32'h06_04_0001;
    {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]} = 48'h02_00_00_00_00_02;
    {frame[28], frame[29], frame[30], frame[31]} = 32'hC0A80101;
    {frame[38], frame[39], frame[40], frame[41]} = 32'hC0A8010A;

    crc = '1;
    for (int i = 0; i < 60; i++) begin
      crc ^= 32'(frame[i]);
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    crc = ~crc;

    for (int i = 0; i < 7; i++) arp_line[i] = 8'h55;
    arp_line[7] = 8'hD5;
    for (int i = 0; i < 60; i++) arp_line[8 + i] = frame[i];
    for (int i = 0; i < 4; i++) arp_line[68 + i] = crc[8 * i +: 8];

    #(ArpAt);
    @(posedge rx_clk);
    arp_index = 0;
    $display("four_state: %0t ps ARP request sent", $time);
  end

  always @(posedge rx_clk) begin
    if (arp_index < LineBytes) begin
      {rgmii_rxd_fall, rgmii_rxd_rise} <= arp_line[arp_index];
      {rgmii_rx_ctl_rise, rgmii_rx_ctl_fall} <= 2'b11;
      arp_index <= arp_index + 1;
    end else begin
      {rgmii_rxd_fall, rgmii_rxd_rise} <= '0;
      {rgmii_rx_ctl_rise, rgmii_rx_ctl_fall} <= 2'b00;
    end
  end

  // Count the frames sent
  int   frames_sent = 0;
  logic tx_last = 1'b0;

  always @(posedge sys_clk) begin
    if (rgmii_tx_ctl_rise === 1'b1 && tx_last !== 1'b1) begin
      frames_sent++;
      $display("four_state: %0t ps frame %0d starts on the transmit port", $time, frames_sent);
    end
    tx_last <= rgmii_tx_ctl_rise;
  end

  // Lock the PLLs, then release the board reset
  initial begin
    #(LockAt);
    {locked_left, locked_right, locked_engine, locked_sys} = '1;
    $display("four_state: %0t ps locks asserted", $time);
    #(ReleaseAt - LockAt);
    rst_n_async = 1'b1;
    $display("four_state: %0t ps rst_n_async released", $time);
  end

  // Count each domain's cycles after the release
  int sys_cycles = 0, out_cycles = 0, left_cycles = 0, right_cycles = 0;

  always @(posedge sys_clk)        if (rst_n_async) sys_cycles++;
  always @(posedge out_clk)        if (rst_n_async) out_cycles++;
  always @(posedge word_clk_left)  if (rst_n_async) left_cycles++;
  always @(posedge word_clk_right) if (rst_n_async) right_cycles++;

  // Log each domain's reset at its loads
  always @(negedge dut.left_reset_side)  $display("four_state: %0t ps left reset ended", $time);
  always @(negedge dut.right_reset_side) $display("four_state: %0t ps right reset ended", $time);
  always @(negedge dut.engine_reset)     $display("four_state: %0t ps engine reset ended", $time);
  always @(negedge dut.sys_reset_net)    $display("four_state: %0t ps sys reset ended", $time);
  always @(negedge dut.out_reset)        $display("four_state: %0t ps out reset ended", $time);
  always @(negedge dut.rx_reset)         $display("four_state: %0t ps rx reset ended", $time);

  // Refuse a check that starts while its domain is still in reset
  task automatic check_start(input string domain, input logic reset);
    if (reset === 1'b0) return;
    errors++;
    $display("four_state: FAIL %0t ps %s reset is %b when the check of its ports starts", $time, domain, reset);
  endtask

  always @(negedge word_clk_left)  if (left_cycles == AllowCycles)  check_start("left", dut.left_reset_side);
  always @(negedge word_clk_right) if (right_cycles == AllowCycles) check_start("right", dut.right_reset_side);
  always @(negedge sys_clk)        if (sys_cycles == AllowCycles)   check_start("sys", dut.sys_reset_net);
  always @(negedge out_clk)        if (out_cycles == AllowCycles)   check_start("out", dut.out_reset);

  // Ports checked
  // A data port is checked only while its qualifier says that it is read.
  localparam int Ports = 29;
  localparam int Controls = 23;
  string  port_name [Ports];
  longint first_unknown [Ports];
  longint first_known [Ports];
  logic [31:0] last_value [Ports];
  int     changes [Ports];

  initial begin
    port_name = '{
      "restart_left", "restart_right", "rgmii_tx_ctl_rise", "rgmii_tx_ctl_fall", "mdc", "mdio_oe",
      "phy_reset_n", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_cke", "sdram_dqm",
      "sdram_dq_oe", "led",
      "delay_loadn[15:0]", "delay_move[15:0]", "delay_direction[15:0]",
      "delay_loadn[31:16]", "delay_move[31:16]", "delay_direction[31:16]",
      "ref_out_bits", "cmd_out_bits",
      "rgmii_txd_rise", "rgmii_txd_fall", "mdio_out", "sdram_addr", "sdram_ba", "sdram_dq_out"
    };
    for (int p = 0; p < Ports; p++) begin
      first_unknown[p] = -1;
      first_known[p] = -1;
      changes[p] = 0;
    end
  end

  task automatic sample(input int p, input logic [31:0] value, input bit checked, input bit qualified);
    bit unknown;
    unknown = ^value === 1'bx;
    if (first_known[p] >= 0 && value !== last_value[p]) changes[p]++;
    if (!unknown && first_known[p] < 0) first_known[p] = $time;
    last_value[p] = value;
    if (!checked || !qualified || !unknown || first_unknown[p] >= 0) return;
    first_unknown[p] = $time;
    errors++;
    $display("four_state: FAIL %0t ps %s = %b, unknown after the reset of its domain", $time, port_name[p],
             value);
  endtask

  // Sample each port between the edges of its own clock
  wire left_after, right_after, out_after, sys_after;

  assign left_after  = left_cycles >= AllowCycles;
  assign right_after = right_cycles >= AllowCycles;
  assign out_after   = out_cycles >= AllowCycles;
  assign sys_after   = sys_cycles >= AllowCycles;

  always @(negedge word_clk_left) begin
    sample(15, 32'(delay_loadn[15:0]), left_after, 1'b1);
    sample(16, 32'(delay_move[15:0]), left_after, 1'b1);
    sample(17, 32'(delay_direction[15:0]), left_after, 1'b1);
  end

  always @(negedge word_clk_right) begin
    sample(18, 32'(delay_loadn[31:16]), right_after, 1'b1);
    sample(19, 32'(delay_move[31:16]), right_after, 1'b1);
    sample(20, 32'(delay_direction[31:16]), right_after, 1'b1);
  end

  always @(negedge out_clk) begin
    sample(21, 32'(ref_out_bits), out_after, 1'b1);
    sample(22, 32'(cmd_out_bits), out_after, 1'b1);
  end

  // Qualify the sys_clk data ports
  // The PHY reads TXD while TX_CTL is high on either edge, the SDRAM reads the
  // address and bank with every command but NOP, and DQ is driven only under its enable.
  logic tx_active, sdram_command;

  assign tx_active     = rgmii_tx_ctl_rise !== 1'b0 || rgmii_tx_ctl_fall !== 1'b0;
  assign sdram_command = sdram_cs_n !== 1'b1 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111;

  always @(negedge sys_clk) begin
    sample(0, 32'(restart_left), sys_after, 1'b1);
    sample(1, 32'(restart_right), sys_after, 1'b1);
    sample(2, 32'(rgmii_tx_ctl_rise), sys_after, 1'b1);
    sample(3, 32'(rgmii_tx_ctl_fall), sys_after, 1'b1);
    sample(4, 32'(mdc), sys_after, 1'b1);
    sample(5, 32'(mdio_oe), sys_after, 1'b1);
    sample(6, 32'(phy_reset_n), sys_after, 1'b1);
    sample(7, 32'(sdram_cs_n), sys_after, 1'b1);
    sample(8, 32'(sdram_ras_n), sys_after, 1'b1);
    sample(9, 32'(sdram_cas_n), sys_after, 1'b1);
    sample(10, 32'(sdram_we_n), sys_after, 1'b1);
    sample(11, 32'(sdram_cke), sys_after, 1'b1);
    sample(12, 32'(sdram_dqm), sys_after, 1'b1);
    sample(13, 32'(sdram_dq_oe), sys_after, 1'b1);
    sample(14, 32'(led), sys_after, 1'b1);
    sample(23, 32'(rgmii_txd_rise), sys_after, tx_active);
    sample(24, 32'(rgmii_txd_fall), sys_after, tx_active);
    sample(25, 32'(mdio_out), sys_after, mdio_oe !== 1'b0);
    sample(26, 32'(sdram_addr), sys_after, sdram_command);
    sample(27, 32'(sdram_ba), sys_after, sdram_command);
    sample(28, sdram_dq_out, sys_after, sdram_dq_oe !== 1'b0);
  end

  // Report progress, then every port
  initial begin
    if (!$value$plusargs("run_ps=%d", run_until)) run_until = 6_000_000;
    $display("four_state: running to %0t ps", run_until);
    for (longint t = 1_000_000; t < run_until; t += 1_000_000) begin
      #(t - $time);
      $display("four_state: %0t ps, %0d ports unknown after reset", $time, errors);
      $fflush;
    end
    #(run_until - $time);

    $display("four_state: %-22s %-8s %-15s %-8s %s", "port", "kind", "first known ps", "changes",
             "first unknown after reset");
    for (int p = 0; p < Ports; p++) begin
      string kind, known, unknown;
      kind = "data";
      known = "never";
      unknown = "none";
      if (p < Controls) kind = "control";
      if (first_known[p] >= 0) known = $sformatf("%0d", first_known[p]);
      if (first_unknown[p] >= 0) unknown = $sformatf("%0d ps", first_unknown[p]);
      $display("four_state: %-22s %-8s %-15s %-8d %s", port_name[p], kind, known, changes[p], unknown);
    end
    $display("four_state: %0d frames sent", frames_sent);
    if (errors == 0) $display("four_state: PASS no unknown output after reset up to %0t ps", $time);
    else $display("four_state: FAIL %0d ports unknown after reset", errors);

    // Dump the final state of the core on request
    if ($value$plusargs("final_dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      #1;
    end
    $finish;
  end

endmodule
