// Device clocking

module coinc_clocking (
  input  logic ref_clk_left,
  input  logic ref_clk_right,
  input  logic rst_n_async,

  // receive sides
  input  logic restart_left,
  input  logic restart_right,
  output logic eclk_left,
  output logic eclk_right,
  output logic word_clk_left,
  output logic word_clk_right,
  output logic gearbox_reset_left,
  output logic gearbox_reset_right,
  output logic ready_left,
  output logic ready_right,

  // engine and system
  output logic engine_clk,
  output logic sys_clk,
  output logic tx_clk_shifted,
  output logic sdram_clk_shifted,
  output logic out_clk,

  // PLL lock
  output logic lock_left,
  output logic lock_right,
  output logic lock_engine,
  output logic lock_sys
);

  logic edge_clk_left, edge_clk_right;
  logic sequence_clk_left, sequence_clk_right;
  logic stop_left, stop_right;

  // Left receive PLL: 600 MHz VCO, 200 MHz edge clock, 50 MHz sequencing clock
  // Each PLL carries its loop settings as attributes, because nextpnr writes zero for a
  // missing one and a PLL with zero loop settings does not lock.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0)
  ) pll_left (
    .CLKI(ref_clk_left), .CLKFB(edge_clk_left), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(edge_clk_left), .CLKOS(sequence_clk_left), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_left), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Right receive PLL
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0)
  ) pll_right (
    .CLKI(ref_clk_right), .CLKFB(edge_clk_right), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(edge_clk_right), .CLKOS(sequence_clk_right), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_right), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Engine PLL: 10 MHz PFD, 630 MHz VCO
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(10), .CLKFB_DIV(9), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(6), .CLKOP_FPHASE(0)
  ) pll_engine (
    .CLKI(ref_clk_left), .CLKFB(engine_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(engine_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_engine), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // System PLL: 25 MHz PFD, 500 MHz VCO
  // CLKOS lags sys_clk by one VCO period (2 ns, 90 degrees) to centre the RGMII transmit clock
  // in the data eye. CLKOS3 lags by two VCO periods (180 degrees) to centre the SDRAM command
  // and write data at the SDRAM input and leave room for the read return.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(4), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(5), .CLKOS3_FPHASE(0)
  ) pll_sys (
    .CLKI(ref_clk_right), .CLKFB(sys_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sys_clk), .CLKOS(tx_clk_shifted), .CLKOS2(out_clk), .CLKOS3(sdram_clk_shifted),
    .LOCK(lock_sys), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Restart sequencers
  eclk_restart restart_sequence_left (
    .clk(sequence_clk_left), .pll_locked(lock_left), .rst_n_async(rst_n_async),
    .request(restart_left), .stop(stop_left), .divider_reset(gearbox_reset_left),
    .ready(ready_left)
  );

  eclk_restart restart_sequence_right (
    .clk(sequence_clk_right), .pll_locked(lock_right), .rst_n_async(rst_n_async),
    .request(restart_right), .stop(stop_right), .divider_reset(gearbox_reset_right),
    .ready(ready_right)
  );

  // Left edge clock and word clock
  // One ECLKSYNCB per side drives the edge clock trees of both banks of that side (the second
  // bank through its dedicated neighbour connection), so a restart stops and starts every
  // gearbox of the side and its single CLKDIVF on the same edge.
  ECLKSYNCB edge_sync_left (.ECLKI(edge_clk_left), .STOP(stop_left), .ECLKO(eclk_left));

  CLKDIVF #(.DIV("2.0")) word_divider_left (
    .CLKI(eclk_left), .RST(gearbox_reset_left), .ALIGNWD(1'b0), .CDIVX(word_clk_left)
  );

  // Right edge clock and word clock
  ECLKSYNCB edge_sync_right (.ECLKI(edge_clk_right), .STOP(stop_right), .ECLKO(eclk_right));

  CLKDIVF #(.DIV("2.0")) word_divider_right (
    .CLKI(eclk_right), .RST(gearbox_reset_right), .ALIGNWD(1'b0), .CDIVX(word_clk_right)
  );

endmodule

// Edge clock restart sequence

module eclk_restart (
  input  logic clk,
  input  logic pll_locked,
  input  logic rst_n_async,
  input  logic request,
  output logic stop,
  output logic divider_reset,
  output logic ready
);

  typedef enum logic [2:0] {HOLD, RELEASE, START, RUN, STOPPING} step_t;

  step_t      step, next_step;
  logic [2:0] step_bits;
  logic [3:0] count, next_count;
  logic       hold;
  /* verilator lint_off SYNCASYNCNET */
  logic       reset;
  /* verilator lint_on SYNCASYNCNET */
  logic       request_now;
  logic       request_last;
  logic       request_edge;

  // Synchronize reset release
  assign hold = !(pll_locked && rst_n_async);

  tmr_reset_sync #(.STAGES(2)) reset_sync (.clk, .reset_async(hold), .reset);

  // Synchronize restart request
  cdc_sync_bits #(.WIDTH(1)) request_sync (.clk, .reset, .d(request), .q(request_now));

  tmr_reg #(.WIDTH(1)) request_last_reg (
    .clk, .reset, .enable(1'b1), .d(request_now), .q(request_last)
  );

  assign request_edge = request_now && !request_last;

  // Step through stop, reset, release and start
  // The divider and gearboxes leave reset while the edge clock is stopped, so they all start
  // on the same edge clock cycle once the stop is released.
  always_comb begin
    next_step = step;
    case (step)
      HOLD:     if (&count) next_step = RELEASE;
      RELEASE:  if (count == 4'd3) next_step = START;
      START:    if (count == 4'd7) next_step = RUN;
      RUN:      if (request_edge) next_step = STOPPING;
      STOPPING: if (count == 4'd3) next_step = HOLD;
      default:  next_step = HOLD;
    endcase
  end

  assign next_count = next_step == step ? count + 4'd1 : '0;

  tmr_reg #(.WIDTH(3), .RESET_VALUE(HOLD)) step_reg (
    .clk, .reset, .enable(1'b1), .d(next_step), .q(step_bits)
  );

  assign step = step_t'(step_bits);

  tmr_reg #(.WIDTH(4)) count_reg (.clk, .reset, .enable(1'b1), .d(next_count), .q(count));

  // Decode the outputs again on every cycle
  // The output registers keep the asynchronous reset of the edge clock controls, so a lost
  // lock stops the clock and clears ready without a sequencer clock edge. The synchronous
  // reset of the other registers covers at least the two edges before the release, so they
  // leave reset on the same edge as the outputs.
  eclk_restart_output #(.RESET_VALUE(1'b1)) stop_reg (
    .clk, .reset, .d(next_step != START && next_step != RUN), .q(stop)
  );

  eclk_restart_output #(.RESET_VALUE(1'b1)) divider_reset_reg (
    .clk, .reset, .d(next_step == HOLD), .q(divider_reset)
  );

  eclk_restart_output #(.RESET_VALUE(1'b0)) ready_reg (
    .clk, .reset, .d(next_step == RUN), .q(ready)
  );

endmodule

// Restart sequencer output register

// A triplicated register like tmr_reg with enable tied high, but with an asynchronous reset.
// The copies and the voter carry the library names, so the netlist check and the placement
// scripts treat it like a tmr_reg.
module eclk_restart_output #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  /* verilator lint_off PROCASSINIT */
  (* keep *) logic copy0 = RESET_VALUE;
  (* keep *) logic copy1 = RESET_VALUE;
  (* keep *) logic copy2 = RESET_VALUE;
  /* verilator lint_on PROCASSINIT */

  // Load the same next state into every copy
  (* keep, tmr_copy = 0 *)
  always_ff @(posedge clk or posedge reset)
    if (reset) copy0 <= RESET_VALUE;
    else       copy0 <= d;

  (* keep, tmr_copy = 1 *)
  always_ff @(posedge clk or posedge reset)
    if (reset) copy1 <= RESET_VALUE;
    else       copy1 <= d;

  (* keep, tmr_copy = 2 *)
  always_ff @(posedge clk or posedge reset)
    if (reset) copy2 <= RESET_VALUE;
    else       copy2 <= d;

  tmr_vote #(.WIDTH(1)) voter0 (.a(copy0), .b(copy1), .c(copy2), .voted(q));

endmodule
