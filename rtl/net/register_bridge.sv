// Register crossings to the owning domains

module register_bridge #(
  parameter int DOMAINS = 4,
  parameter int TIMEOUT = 64
) (
  input  logic               sys_clk, sys_reset,

  // one access at a time, the request word held until resp_valid
  input  logic [DOMAINS-1:0] req_valid,
  input  logic               req_write,
  input  logic [15:0]        req_address,
  input  logic [31:0]        req_wdata,
  output logic               resp_valid, resp_busy,
  output logic [2:0]         resp_status,
  output logic [31:0]        resp_rdata,

  input  logic [DOMAINS-1:0] target_clk, target_reset,
  output logic [DOMAINS-1:0] target_valid, target_write,
  output logic [15:0]        target_address [DOMAINS],
  output logic [31:0]        target_wdata [DOMAINS],
  input  logic [DOMAINS-1:0] target_done,
  input  logic [31:0]        target_rdata [DOMAINS],
  input  logic [2:0]         target_status [DOMAINS]
);

  localparam int TIMER_BITS  = $clog2(TIMEOUT + 1);
  localparam int TARGET_BITS = DOMAINS > 1 ? $clog2(DOMAINS) : 1;

  if (TIMEOUT < 8) begin : g_timeout_check
    $error("register_bridge needs a TIMEOUT of at least 8");
  end

  logic [DOMAINS-1:0] source_ready, answer_valid, abort_domain;
  logic [35:0]        answer_word [DOMAINS];

  // Capture the request word and its parity
  // The word is copied at the issue into registers that no reset clears,
  // because a sys reset clears the protocol's word while a target may be
  // taking it. The toggle flips one cycle after the issue, so the copy is
  // steady when the target looks. A target takes the access only if the copy
  // it sees still matches its parity, so an upset in the copy ends busy.
  // Start the copy at zero, the power-up value of the flip-flops.
  logic        pending;
  /* verilator lint_off PROCASSINIT */
  logic        request_parity = 1'b0, request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sys_clk) begin
    if (|req_valid) begin
      request_parity  <= ^{req_write, req_address, req_wdata};
      request_write   <= req_write;
      request_address <= req_address;
      request_wdata   <= req_wdata;
    end
  end

  // Track the outstanding access
  // An access to a crossing that is not active is not sent and ends busy at
  // the timeout. A sent access that times out resets the sys side of its
  // crossing one cycle later, which drops a late answer.
  logic                   start, sent, abort, answered, expired, launched;
  logic [TARGET_BITS-1:0] target, start_target;
  logic [TIMER_BITS-1:0]  timer;

  always_comb begin
    start_target = '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (req_valid[domain]) start_target = TARGET_BITS'(domain);
    end
  end

  assign start    = |req_valid;
  assign launched = |(req_valid & source_ready);
  assign answered = pending && sent && answer_valid[target];
  assign expired  = pending && timer == TIMER_BITS'(TIMEOUT - 1);

  tmr_reg #(.WIDTH(3 + TARGET_BITS + TIMER_BITS)) access_reg (
    .clk(sys_clk), .reset(sys_reset), .enable(1'b1),
    .d({start || (pending && !answered && !expired),
        start ? launched : sent,
        expired && sent && !answered,
        start ? start_target : target,
        start ? '0 : timer + TIMER_BITS'(pending)}),
    .q({pending, sent, abort, target, timer})
  );

  always_comb begin
    abort_domain = '0;
    abort_domain[target] = abort;
  end

  // Take the answer word
  // The word is checked one cycle after it is taken, and a word that fails
  // its parity is answered busy.
  logic        response_ready, response_refused, response_intact;
  logic [35:0] response_word;

  always_ff @(posedge sys_clk) begin
    if (answered) response_word <= answer_word[target];
  end

  assign response_intact = !(^response_word);

  tmr_reg #(.WIDTH(4)) response_reg (
    .clk(sys_clk), .reset(sys_reset), .enable(1'b1),
    .d({answered || expired, !answered, response_ready, response_refused || (response_ready && !response_intact)}),
    .q({response_ready, response_refused, resp_valid, resp_busy})
  );

  assign resp_status = response_word[34:32];
  assign resp_rdata  = response_word[31:0];

  // One crossing per domain
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    logic source_active, source_clear, target_active, target_clear;
    logic request_launch, request_toggle, request_seen, request_done, request_intact;
    logic answer_toggle, answer_seen, answer_done, answer_launch;
    logic target_pending, target_accept;
    logic [35:0] held_answer;

    // Enter and leave reset with the target side
    cdc_reset_bridge reset_bridge (
      .a_clk(sys_clk), .a_reset(sys_reset || abort_domain[domain]),
      .a_active(source_active), .a_clear(source_clear),
      .b_clk(target_clk[domain]), .b_reset(target_reset[domain]),
      .b_active(target_active), .b_clear(target_clear)
    );

    // Flip the request toggle a cycle after the issue and take the answer
    assign source_ready[domain] = source_active;
    assign answer_valid[domain] = source_active && answer_seen != answer_done;

    tmr_reg #(.WIDTH(3)) source_reg (
      .clk(sys_clk), .reset(source_clear), .enable(1'b1),
      .d({req_valid[domain] && source_active,
          request_toggle ^ request_launch,
          answer_valid[domain] ? answer_seen : answer_done}),
      .q({request_launch, request_toggle, answer_done})
    );

    cdc_sync_bits #(.WIDTH(1)) answer_sync (
      .clk(sys_clk), .reset(1'b0), .d(answer_toggle), .q(answer_seen)
    );

    // Deliver the request once
    cdc_sync_bits #(.WIDTH(1)) request_sync (
      .clk(target_clk[domain]), .reset(1'b0), .d(request_toggle), .q(request_seen)
    );

    always_ff @(posedge target_clk[domain]) begin
      request_intact <= !(^{request_write, request_address, request_wdata, request_parity});
    end

    assign target_valid[domain]   = target_active && request_seen != request_done && request_intact;
    assign target_write[domain]   = request_write;
    assign target_address[domain] = request_address;
    assign target_wdata[domain]   = request_wdata;

    // Hold the answer and flip its toggle one cycle later
    assign target_accept = target_active && target_done[domain] && (target_pending || target_valid[domain]);

    always_ff @(posedge target_clk[domain]) begin
      if (target_accept) begin
        held_answer <= {^{target_status[domain], target_rdata[domain]}, target_status[domain], target_rdata[domain]};
      end
    end

    assign answer_word[domain] = held_answer;

    tmr_reg #(.WIDTH(4)) target_reg (
      .clk(target_clk[domain]), .reset(target_clear), .enable(1'b1),
      .d({target_valid[domain] ? request_seen : request_done,
          target_valid[domain] || target_accept ? !target_accept : target_pending,
          target_accept,
          answer_toggle ^ answer_launch}),
      .q({request_done, target_pending, answer_launch, answer_toggle})
    );
  end

endmodule
