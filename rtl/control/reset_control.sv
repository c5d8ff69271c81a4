// Domain reset control

module reset_control #(
  parameter int HOLD_CYCLES = 512
) (
  input  logic rst_n_async, locked_left, locked_right, locked_engine, locked_sys,
  input  logic engine_clk, left_clk, right_clk, sys_clk, out_clk, rx_clk,
  input  logic [4:0] soft_reset,
  output logic engine_reset, left_reset, right_reset, sys_reset, out_reset, rx_reset, board_reset_sys,
  output logic sys_down_engine, engine_down_left, engine_down_right,
  output logic restart_left, restart_right
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic board_reset;

  assign board_reset = ~rst_n_async;

  // Board and sys_clk resets
  tmr_reset_sync board_sync (.clk(sys_clk), .reset_async(board_reset), .reset(board_reset_sys));
  tmr_reset_sync sys_sync (.clk(sys_clk), .reset_async(board_reset | ~locked_sys), .reset(sys_reset));

  // Side lock losses seen from sys_clk
  // The loss rather than the lock is synchronized, so the cleared synchronizer after a
  // sys_clk reset does not look like a loss.
  logic [1:0] side_lost;

  cdc_sync_bits #(.WIDTH(2)) side_lock_sync (
    .clk(sys_clk), .reset(sys_reset), .d({~locked_right, ~locked_left}), .q(side_lost)
  );

  // Stretch soft resets and side lock losses
  // A side that loses its clock keeps its hold running until the clock is back, so the
  // restart request stays high through the whole relock and is never seen as a new edge.
  logic [4:0] trigger;
  logic [4:0] hold;

  assign trigger = soft_reset | {2'b00, side_lost, 1'b0};

  for (genvar domain = 0; domain < 5; domain++) begin : g_hold
    logic [COUNT_BITS-1:0] count, count_next;
    logic                  hold_next;

    always_comb begin
      count_next = count;
      if (trigger[domain])  count_next = COUNT_BITS'(HOLD_CYCLES);
      else if (count != '0) count_next = count - 1'b1;
      hold_next = count_next != '0;
    end

    tmr_reg #(.WIDTH(COUNT_BITS + 1)) hold_reg (
      .clk(sys_clk), .reset(sys_reset), .enable(1'b1),
      .d({hold_next, count_next}), .q({hold[domain], count})
    );
  end

  assign restart_left  = hold[1];
  assign restart_right = hold[2];

  // Release each domain in its own clock
  tmr_reset_sync engine_sync (
    .clk(engine_clk), .reset_async(board_reset | ~locked_engine | hold[0]), .reset(engine_reset)
  );
  tmr_reset_sync left_sync (
    .clk(left_clk), .reset_async(board_reset | ~locked_left | hold[1]), .reset(left_reset)
  );
  tmr_reset_sync right_sync (
    .clk(right_clk), .reset_async(board_reset | ~locked_right | hold[2]), .reset(right_reset)
  );

  // Bring the engine and sys reset sources to the writers of their crossings
  // A crossing closes its writing side only in a reset round, which needs
  // the reading side's clock. These copies close the pair FIFO and the
  // sector FIFOs while the reading clock is stopped.
  tmr_reset_sync sys_to_engine_sync (
    .clk(engine_clk), .reset_async(board_reset | ~locked_sys), .reset(sys_down_engine)
  );
  tmr_reset_sync engine_to_left_sync (
    .clk(left_clk), .reset_async(board_reset | ~locked_engine | hold[0]), .reset(engine_down_left)
  );
  tmr_reset_sync engine_to_right_sync (
    .clk(right_clk), .reset_async(board_reset | ~locked_engine | hold[0]), .reset(engine_down_right)
  );

  // out_clk comes from the sys_clk PLL
  tmr_reset_sync out_sync (
    .clk(out_clk), .reset_async(board_reset | ~locked_sys | hold[3]), .reset(out_reset)
  );

  // rx_clk comes from the PHY and has no lock
  // The receive path is held in reset with sys, so the receive FIFO and the
  // PAUSE crossing take nothing while sys_clk may be stopped.
  tmr_reset_sync rx_sync (
    .clk(rx_clk), .reset_async(board_reset | ~locked_sys | hold[4]), .reset(rx_reset)
  );

endmodule
