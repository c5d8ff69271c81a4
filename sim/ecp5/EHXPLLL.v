// EHXPLLL simulation model
`timescale 1ps/1ps

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter integer LOCK_CYCLES = 32
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);

  // The output frequencies follow from the measured CLKI period and the dividers, and each
  // output starts at its CPHASE/FPHASE offset from CLKOP. Only CLKOP feedback is modelled.

  real    input_period, vco_period, start_time;
  realtime last_edge;
  integer stable_edges;
  integer generation;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP") begin
      $display("EHXPLLL %m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
      $finish;
    end
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0;
    LOCK         = 1'b0;
    stable_edges = 0;
    last_edge    = 0;
    input_period = 0;
    generation   = 0;
  end

  // Measure the reference and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      LOCK         = 1'b0;
      generation   = generation + 1;
    end else begin
      if (last_edge > 0 && input_period > 0 && ($realtime - last_edge - input_period) < 1.0
          && ($realtime - last_edge - input_period) > -1.0)
        stable_edges = stable_edges + 1;
      else
        stable_edges = 0;
      if (last_edge > 0)
        input_period = $realtime - last_edge;
      last_edge = $realtime;

      if (stable_edges == LOCK_CYCLES && !LOCK) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        start_time = $realtime;
        generation = generation + 1;
        LOCK       = 1'b1;
      end
    end
  end

  // Drop lock when the reference stops
  always @(posedge LOCK) begin : watchdog
    forever begin
      #(input_period * 4);
      if (($realtime - last_edge) > input_period * 3) begin
        LOCK       = 1'b0;
        generation = generation + 1;
        stable_edges = 0;
        disable watchdog;
      end
    end
  end

  task automatic run_output(input integer which, input integer divider, input integer cphase,
                            input integer fphase, input integer my_generation);
    real period, first, edge_time;
    integer n;
    begin
      period = vco_period * divider;
      first  = start_time + vco_period * ((cphase - (divider - 1)) + fphase / 8.0);
      while (first < start_time)
        first = first + period;
      n = 0;
      while (generation == my_generation) begin
        edge_time = first + n * period / 2.0;
        if (edge_time > $realtime)
          #(edge_time - $realtime);
        if (generation == my_generation) begin
          case (which)
            0: CLKOP  = (n % 2 == 0);
            1: CLKOS  = (n % 2 == 0);
            2: CLKOS2 = (n % 2 == 0);
            3: CLKOS3 = (n % 2 == 0);
          endcase
        end
        n = n + 1;
      end
      case (which)
        0: CLKOP  = 1'b0;
        1: CLKOS  = 1'b0;
        2: CLKOS2 = 1'b0;
        3: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  // Start the outputs at lock
  always @(posedge LOCK) begin
    fork
      if (CLKOP_ENABLE == "ENABLED")  run_output(0, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  generation);
      if (CLKOS_ENABLE == "ENABLED")  run_output(1, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  generation);
      if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, generation);
      if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, generation);
    join_none
  end

endmodule
