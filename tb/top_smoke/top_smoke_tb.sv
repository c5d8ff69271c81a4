// Device top smoke test
`timescale 1ps/1ps

module top_smoke_tb;

  localparam int Lanes = 32;
  localparam int History = 8192;
  localparam int Window = 128;
  localparam realtime HalfBit = 1250;

  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] lane = '0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  wire         ref_out, cmd_out, rgmii_txc, rgmii_tx_ctl, mdc, mdio, phy_reset_n;
  wire  [3:0]  rgmii_txd, led;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_addr;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  int errors = 0;

  coinc_top dut (
    .ref_clk_left(ref_clk), .ref_clk_right(ref_clk), .rst_n,
    .lane, .ref_out, .cmd_out,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq,
    .led
  );

  clock_probe probe_eclk_left   (.clk(dut.eclk_left));
  clock_probe probe_eclk_right  (.clk(dut.eclk_right));
  clock_probe probe_word_left   (.clk(dut.word_clk_left));
  clock_probe probe_word_right  (.clk(dut.word_clk_right));
  clock_probe probe_sequence    (.clk(dut.clocks.sequence_clk_left));
  clock_probe probe_engine      (.clk(dut.engine_clk));
  clock_probe probe_sys         (.clk(dut.sys_clk));
  clock_probe probe_out         (.clk(dut.out_clk));
  clock_probe probe_ref_out     (.clk(ref_out));
  clock_probe probe_sdram_clk   (.clk(sdram_clk));
  clock_probe probe_txc         (.clk(rgmii_txc));

  // Run the 100 MHz reference and the 125 MHz PHY receive clock
  always #5000 ref_clk = !ref_clk;
  always #4000 rgmii_rxc = !rgmii_rxc;

  // Send a PRBS7 on every lane, half a bit after each edge clock edge of its side
  bit     sent [Lanes][History];
  int     sent_count [Lanes];
  bit [6:0] prbs [Lanes];
  bit     received [Lanes][History];
  int     received_count [Lanes];
  bit     capture_left = 0, capture_right = 0;

  initial
    for (int l = 0; l < Lanes; l++) begin
      prbs[l] = 7'(l + 1);
      sent_count[l] = 0;
      received_count[l] = 0;
    end

  task automatic send_bit(input int l);
    bit next;
    next = prbs[l][6] ^ prbs[l][5];
    prbs[l] = {prbs[l][5:0], next};
    lane[l] = next;
    if (sent_count[l] < History) begin
      sent[l][sent_count[l]] = next;
      sent_count[l]++;
    end
  endtask

  always @(dut.clocks.edge_clk_left) begin
    #(HalfBit);
    for (int l = 0; l < 16; l++) send_bit(l);
  end

  always @(dut.clocks.edge_clk_right) begin
    #(HalfBit);
    for (int l = 16; l < 32; l++) send_bit(l);
  end

  // Collect the gearbox words, bit 0 first
  always @(posedge dut.word_clk_left)
    if (capture_left)
      for (int l = 0; l < 16; l++)
        for (int b = 0; b < 4; b++)
          if (received_count[l] < History) begin
            received[l][received_count[l]] = dut.lane_bits[l][b];
            received_count[l]++;
          end

  always @(posedge dut.word_clk_right)
    if (capture_right)
      for (int l = 16; l < 32; l++)
        for (int b = 0; b < 4; b++)
          if (received_count[l] < History) begin
            received[l][received_count[l]] = dut.lane_bits[l][b];
            received_count[l]++;
          end

  task automatic check_period(input string name, input real measured, input real expected);
    if (measured < expected - 1.0 || measured > expected + 1.0) begin
      $display("FAIL %-19s period %9.1f ps, expected %9.1f ps", name, measured, expected);
      errors++;
    end else
      $display("ok   %-19s period %9.1f ps", name, measured);
  endtask

  task automatic check_delay(input string name, input real measured, input real expected);
    if (measured < expected - 1.0 || measured > expected + 1.0) begin
      $display("FAIL %-19s lags sys_clk by %7.1f ps, expected %7.1f ps", name, measured, expected);
      errors++;
    end else
      $display("ok   %-19s lags sys_clk by %7.1f ps", name, measured);
  endtask

  // Find the one bit offset at which a lane's received stream matches what was sent
  task automatic check_lanes(input int low, input int high, input string label);
    int start [Lanes];
    for (int l = low; l <= high; l++) begin
      start[l] = sent_count[l];
      received_count[l] = 0;
    end
    if (low < 16) capture_left = 1; else capture_right = 1;
    wait (received_count[high] >= Window);
    capture_left = 0;
    capture_right = 0;

    for (int l = low; l <= high; l++) begin
      int hits = 0;
      for (int offset = -48; offset <= 8; offset++) begin
        bit same = 1;
        for (int m = 0; m < Window; m++)
          if (start[l] + offset + m < 0 || received[l][m] != sent[l][start[l] + offset + m])
            same = 0;
        if (same)
          hits++;
      end
      if (hits != 1) begin
        $display("FAIL %s lane %0d: %0d alignments match the sent stream", label, l, hits);
        errors++;
      end
    end
    $display("%s lanes %0d-%0d checked", label, low, high);
  endtask

  real period;
  realtime edge_time;
  int word_edges;
  int edges_in_reset = 0;
  int reset_seen = 0;

  // Count word clock edges while the divider is held in reset
  always @(posedge dut.word_clk_left)
    if (dut.gearbox_reset_left === 1'b1)
      edges_in_reset++;

  always @(posedge dut.gearbox_reset_left)
    reset_seen++;

  initial begin
    $display("Smoke test of coinc_top");
    #100_000 rst_n = 1'b1;

    // Wait for lock and both sides to start
    fork
      wait ({dut.clocks.lock_left, dut.clocks.lock_right, dut.lock_engine, dut.lock_sys} === 4'b1111);
      #5_000_000;
    join_any
    if ({dut.clocks.lock_left, dut.clocks.lock_right, dut.lock_engine, dut.lock_sys} !== 4'b1111) begin
      $display("FAIL PLLs did not lock");
      $finish;
    end
    $display("PLLs locked at %0t ps", $time);

    fork
      wait ({dut.ready_left, dut.ready_right} === 2'b11);
      #5_000_000;
    join_any
    if ({dut.ready_left, dut.ready_right} !== 2'b11) begin
      $display("FAIL receive sides did not start");
      $finish;
    end
    $display("Receive sides ready at %0t ps", $time);

    // Check periods
    probe_eclk_left.average_period(40, period);   check_period("eclk_left", period, 5000.0);
    probe_eclk_right.average_period(40, period);  check_period("eclk_right", period, 5000.0);
    probe_word_left.average_period(20, period);   check_period("word_clk_left", period, 10000.0);
    probe_word_right.average_period(20, period);  check_period("word_clk_right", period, 10000.0);
    probe_sequence.average_period(10, period);    check_period("sequence_clk_left", period, 20000.0);
    probe_engine.average_period(90, period);      check_period("engine_clk", period, 100000.0 / 9.0);
    probe_sys.average_period(25, period);         check_period("sys_clk", period, 8000.0);
    probe_out.average_period(20, period);         check_period("out_clk", period, 10000.0);
    probe_ref_out.average_period(20, period);     check_period("ref_out", period, 10000.0);
    probe_sdram_clk.average_period(25, period);   check_period("sdram_clk", period, 8000.0);
    probe_txc.average_period(25, period);         check_period("rgmii_txc", period, 8000.0);

    // Check the forwarded clock phases
    @(posedge dut.sys_clk); edge_time = $realtime;
    @(posedge rgmii_txc);   check_delay("rgmii_txc", $realtime - edge_time, 2000.0);
    @(posedge dut.sys_clk); edge_time = $realtime;
    @(posedge sdram_clk);   check_delay("sdram_clk", $realtime - edge_time, 4000.0);

    // Check lane bit order
    check_lanes(0, 15, "left");
    check_lanes(16, 31, "right");

    // Restart the left side and check again
    $display("Restarting the left side");
    dut.core.restart_left = 1'b1;
    fork
      wait (dut.ready_left === 1'b0);
      #2_000_000;
    join_any
    dut.core.restart_left = 1'b0;
    if (dut.ready_left !== 1'b0) begin
      $display("FAIL left side did not leave ready on restart");
      errors++;
    end

    word_edges = 0;
    fork
      begin : count_edges
        forever @(posedge dut.word_clk_left) word_edges++;
      end
      wait (dut.ready_left === 1'b1);
      #5_000_000;
    join_any
    disable count_edges;
    if (dut.ready_left !== 1'b1) begin
      $display("FAIL left side did not return after restart");
      $finish;
    end
    $display("Left side ready again at %0t ps, %0d word clock edges during restart", $time, word_edges);
    if ({dut.clocks.stop_left, dut.gearbox_reset_left} !== 2'b00) begin
      $display("FAIL left side ready while stopped or in reset");
      errors++;
    end
    if (reset_seen < 2 || edges_in_reset != 0) begin
      $display("FAIL divider reset seen %0d times, %0d word clock edges inside it", reset_seen, edges_in_reset);
      errors++;
    end
    check_lanes(0, 15, "left after restart");

    if (errors == 0)
      $display("PASS top smoke test");
    else
      $display("FAIL top smoke test, %0d errors", errors);
    $finish;
  end

endmodule
