// Edge clock restart sequencer bench

`timescale 1ns / 1ps

// The plain sequencer before triplication, kept unchanged as the reference
module eclk_restart_reference (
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
  logic [3:0] count;
  logic [1:0] reset_sync = '0;
  logic [2:0] request_sync;
  logic       request_edge;
  logic       reset;
  logic       hold_n;

  assign hold_n = pll_locked && rst_n_async;

  always_ff @(posedge clk or negedge hold_n)
    if (!hold_n)
      reset_sync <= '0;
    else
      reset_sync <= {reset_sync[0], 1'b1};

  assign reset = !reset_sync[1];

  always_ff @(posedge clk or posedge reset)
    if (reset)
      request_sync <= '0;
    else
      request_sync <= {request_sync[1:0], request};

  assign request_edge = request_sync[1] && !request_sync[2];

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

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      step          <= HOLD;
      count         <= '0;
      stop          <= 1'b1;
      divider_reset <= 1'b1;
      ready         <= 1'b0;
    end else begin
      step          <= next_step;
      count         <= next_step == step ? count + 4'd1 : '0;
      stop          <= next_step != START && next_step != RUN;
      divider_reset <= next_step == HOLD;
      ready         <= next_step == RUN;
    end

endmodule

module tb_eclk_restart;

  localparam int TARGETS = 45;
  localparam int SITUATIONS = 6;
  localparam int IN_RESET = 5;
  localparam int MIN_FLIPS = 1000;

  logic clk = 1'b0;
  bit   clock_on = 1'b1;
  logic pll_locked = 1'b0;
  logic rst_n_async = 1'b1;
  logic request = 1'b0;

  logic stop, divider_reset, ready;
  logic reference_stop, reference_divider_reset, reference_ready;

  eclk_restart dut (
    .clk, .pll_locked, .rst_n_async, .request, .stop, .divider_reset, .ready
  );

  eclk_restart_reference reference (
    .clk, .pll_locked, .rst_n_async, .request,
    .stop(reference_stop), .divider_reset(reference_divider_reset), .ready(reference_ready)
  );

  // Run the 50 MHz sequencer clock, which stops with some lock losses
  always #10 if (clock_on) clk = ~clk;

  int  errors = 0;
  int  cycles = 0;
  int  upsets = 0;
  int  lock_losses = 0;
  int  board_resets = 0;
  int  stopped_clocks = 0;
  int  requests = 0;
  int  restarts_taken = 0;
  int  ready_rises = 0;
  int  output_changes = 0;
  int  reference_changes = 0;
  int  flips [TARGETS][SITUATIONS];
  bit  checking = 1'b0;
  bit  upsets_on = 1'b0;

  task automatic fail(input string message);
    if (errors < 10) $display("FAIL eclk_restart at %0t: %s", $time, message);
    errors++;
  endtask

  task automatic compare();
    if ({stop, divider_reset, ready} !== {reference_stop, reference_divider_reset, reference_ready})
      fail($sformatf("stop, divider_reset, ready %b, reference %b", {stop, divider_reset, ready},
                     {reference_stop, reference_divider_reset, reference_ready}));
  endtask

  initial begin
    #0.05;
    if ({stop, divider_reset, ready} !== 3'b110)
      fail($sformatf("power-up outputs %b, expected 110", {stop, divider_reset, ready}));
  end

  // Compare the outputs with the reference a few picoseconds after either changes, and on
  // every clock edge. Events in this bench are at least 0.1 ns apart.
  always @(stop or divider_reset or ready or reference_stop or reference_divider_reset or reference_ready) begin
    #0.004;
    if (checking) compare();
  end

  always @(posedge clk) begin
    #0.004;
    if (checking) compare();
  end

  // Count every output change, glitches included
  always @(stop or divider_reset or ready) if (checking) output_changes++;
  always @(reference_stop or reference_divider_reset or reference_ready) if (checking) reference_changes++;

  // Count the steps taken by the reference
  always @(posedge clk) begin
    cycles++;
    if (!reference.reset && int'(reference.step) == 3 && int'(reference.next_step) == 4)
      restarts_taken++;
  end

  always @(posedge reference_ready) ready_rises++;

  // Start checking at the first clock edge, because the reference has no defined state before it
  initial begin
    @(posedge clk);
    #0.02;
    checking = 1'b1;
  end

  // Flip one copy bit, chosen by target number
  task automatic flip(input int target);
    int copy;
    int position;
    if (target < 6) begin
      copy = target / 2;
      position = target % 2;
      case (copy)
        0: dut.reset_sync.chain0[position] = ~dut.reset_sync.chain0[position];
        1: dut.reset_sync.chain1[position] = ~dut.reset_sync.chain1[position];
        default: dut.reset_sync.chain2[position] = ~dut.reset_sync.chain2[position];
      endcase
    end else if (target < 12) begin
      copy = (target - 6) / 2;
      position = (target - 6) % 2;
      case (copy)
        0: dut.request_sync.chain0[position] = ~dut.request_sync.chain0[position];
        1: dut.request_sync.chain1[position] = ~dut.request_sync.chain1[position];
        default: dut.request_sync.chain2[position] = ~dut.request_sync.chain2[position];
      endcase
    end else if (target < 15) begin
      case (target - 12)
        0: dut.request_last_reg.copy0 = ~dut.request_last_reg.copy0;
        1: dut.request_last_reg.copy1 = ~dut.request_last_reg.copy1;
        default: dut.request_last_reg.copy2 = ~dut.request_last_reg.copy2;
      endcase
    end else if (target < 24) begin
      copy = (target - 15) / 3;
      position = (target - 15) % 3;
      case (copy)
        0: dut.step_reg.copy0[position] = ~dut.step_reg.copy0[position];
        1: dut.step_reg.copy1[position] = ~dut.step_reg.copy1[position];
        default: dut.step_reg.copy2[position] = ~dut.step_reg.copy2[position];
      endcase
    end else if (target < 36) begin
      copy = (target - 24) / 4;
      position = (target - 24) % 4;
      case (copy)
        0: dut.count_reg.copy0[position] = ~dut.count_reg.copy0[position];
        1: dut.count_reg.copy1[position] = ~dut.count_reg.copy1[position];
        default: dut.count_reg.copy2[position] = ~dut.count_reg.copy2[position];
      endcase
    end else begin
      case (target - 36)
        0: dut.stop_reg.copy0 = ~dut.stop_reg.copy0;
        1: dut.stop_reg.copy1 = ~dut.stop_reg.copy1;
        2: dut.stop_reg.copy2 = ~dut.stop_reg.copy2;
        3: dut.divider_reset_reg.copy0 = ~dut.divider_reset_reg.copy0;
        4: dut.divider_reset_reg.copy1 = ~dut.divider_reset_reg.copy1;
        5: dut.divider_reset_reg.copy2 = ~dut.divider_reset_reg.copy2;
        6: dut.ready_reg.copy0 = ~dut.ready_reg.copy0;
        7: dut.ready_reg.copy1 = ~dut.ready_reg.copy1;
        default: dut.ready_reg.copy2 = ~dut.ready_reg.copy2;
      endcase
    end
  endtask

  function automatic string target_name(input int target);
    if (target < 6) return $sformatf("reset_sync.chain%0d[%0d]", target / 2, target % 2);
    if (target < 12) return $sformatf("request_sync.chain%0d[%0d]", (target - 6) / 2, (target - 6) % 2);
    if (target < 15) return $sformatf("request_last_reg.copy%0d", target - 12);
    if (target < 24) return $sformatf("step_reg.copy%0d[%0d]", (target - 15) / 3, (target - 15) % 3);
    if (target < 36) return $sformatf("count_reg.copy%0d[%0d]", (target - 24) / 4, (target - 24) % 4);
    case ((target - 36) / 3)
      0: return $sformatf("stop_reg.copy%0d", (target - 36) % 3);
      1: return $sformatf("divider_reset_reg.copy%0d", (target - 36) % 3);
      default: return $sformatf("ready_reg.copy%0d", (target - 36) % 3);
    endcase
  endfunction

  // Upset one copy bit at a random time, then wait three edges until it is flushed or repaired
  initial begin
    automatic int order [TARGETS];
    automatic int next = TARGETS;
    for (int i = 0; i < TARGETS; i++) order[i] = i;
    forever begin
      @(posedge clk);
      if (upsets_on && $urandom_range(3) == 0) begin
        int target;
        int situation;
        if (next == TARGETS) begin
          order.shuffle();
          next = 0;
        end
        target = order[next];
        next++;
        #(0.02 + 0.1 * $urandom_range(197));
        situation = reference.reset ? IN_RESET : int'(reference.step);
        flip(target);
        flips[target][situation]++;
        upsets++;
        #0.001;
        if ({stop, divider_reset, ready} !== {reference_stop, reference_divider_reset, reference_ready})
          fail($sformatf("upset of %s reached the outputs", target_name(target)));
        repeat (3) @(posedge clk);
      end
    end
  end

  // Wait a random part of a cycle, on a grid that keeps away from the clock edges
  task automatic wait_offset();
    @(posedge clk);
    #(0.02 + 0.1 * $urandom_range(197));
  endtask

  task automatic pulse_request(input int length);
    wait_offset();
    request = 1'b1;
    requests++;
    repeat (length) @(posedge clk);
    #(0.02 + 0.1 * $urandom_range(197));
    request = 1'b0;
  endtask

  task automatic lose_lock(input bit stop_clock);
    wait_offset();
    pll_locked = 1'b0;
    lock_losses++;
    if (stop_clock) begin
      #0.4;
      clock_on = 1'b0;
      stopped_clocks++;
      #(50.0 + $urandom_range(200));
      if ($urandom_range(1) == 1) begin
        pll_locked = 1'b1;
        #(10.0 + $urandom_range(50));
        clock_on = 1'b1;
      end else begin
        clock_on = 1'b1;
        repeat ($urandom_range(6)) @(posedge clk);
        #(0.02 + 0.1 * $urandom_range(197));
        pll_locked = 1'b1;
      end
    end else begin
      if ($urandom_range(2) == 0) #(0.1 * $urandom_range(1, 50));
      else begin
        repeat ($urandom_range(1, 40)) @(posedge clk);
        #(0.02 + 0.1 * $urandom_range(197));
      end
      pll_locked = 1'b1;
    end
  endtask

  task automatic pulse_board_reset();
    wait_offset();
    rst_n_async = 1'b0;
    board_resets++;
    if ($urandom_range(2) == 0) #(0.1 * $urandom_range(1, 50));
    else begin
      repeat ($urandom_range(1, 10)) @(posedge clk);
      #(0.02 + 0.1 * $urandom_range(197));
    end
    rst_n_async = 1'b1;
  endtask

  // Drive requests, lock losses and board resets in random order
  task automatic run_random(input int actions);
    for (int i = 0; i < actions; i++) begin
      automatic int choice = $urandom_range(99);
      if (choice < 55) pulse_request($urandom_range(1, 8));
      else if (choice < 60) pulse_request($urandom_range(40, 120));
      else if (choice < 68) lose_lock(1'b0);
      else if (choice < 71) lose_lock(1'b1);
      else if (choice < 77) pulse_board_reset();
      repeat ($urandom_range(60)) @(posedge clk);
    end
  endtask

  initial begin
    automatic int least = 1 << 30;
    automatic int missing = 0;

    // Lock after power-up, then run once to RUN
    $display("eclk_restart: power-up, lock and the first start");
    repeat (5) @(posedge clk);
    #3.02;
    pll_locked = 1'b1;
    wait (reference_ready === 1'b1);
    repeat (5) @(posedge clk);
    if (ready !== 1'b1) fail("not ready after the first start");

    $display("eclk_restart: requests, lock losses and board resets");
    run_random(3000);

    $display("eclk_restart: the same with single upsets");
    upsets_on = 1'b1;
    run_random(12000);
    upsets_on = 1'b0;
    repeat (40) @(posedge clk);

    // Every copy bit must have been flipped in every step and in reset
    for (int target = 0; target < TARGETS; target++)
      for (int situation = 0; situation < SITUATIONS; situation++) begin
        if (flips[target][situation] == 0) begin
          if (missing < 5)
            $display("FAIL eclk_restart: %s never flipped in situation %0d", target_name(target), situation);
          missing++;
        end
      end
    for (int target = 0; target < TARGETS; target++) begin
      automatic int total = 0;
      for (int situation = 0; situation < SITUATIONS; situation++) total += flips[target][situation];
      if (total < least) least = total;
    end

    if (output_changes != reference_changes)
      fail($sformatf("outputs changed %0d times, reference %0d", output_changes, reference_changes));
    $display("eclk_restart: %0d cycles, %0d requests, %0d restarts, %0d starts, %0d lock losses (%0d with the clock stopped), %0d board resets",
             cycles, requests, restarts_taken, ready_rises, lock_losses, stopped_clocks, board_resets);
    $display("eclk_restart: %0d upsets over %0d copy bits, at least %0d a bit, %0d output changes, %0d errors",
             upsets, TARGETS, least, output_changes, errors);
    if (errors == 0 && missing == 0 && least >= MIN_FLIPS && restarts_taken > 1000 && ready_rises > 2000
        && stopped_clocks > 100)
      $display("PASS tb_eclk_restart");
    else
      $display("FAIL tb_eclk_restart: %0d errors, %0d bits not flipped in every step", errors, missing);
    $finish;
  end

endmodule
