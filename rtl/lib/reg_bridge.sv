// Register access crossing

module reg_bridge #(
    parameter int ADDR_BITS = 16,
    parameter int TIMEOUT = 64,
    parameter int ANSWER_LIMIT = 16 * TIMEOUT
) (
    input  logic                 sys_clk,
    input  logic                 sys_reset,
    input  logic                 req_valid,
    input  logic                 req_write,
    input  logic [ADDR_BITS-1:0] req_address,
    input  logic [31:0]          req_wdata,
    output logic                 resp_valid,
    output logic [31:0]          resp_rdata,
    output logic                 resp_busy,
    input  logic                 target_clk,
    input  logic                 target_reset,
    output logic                 target_valid,
    output logic                 target_write,
    output logic [ADDR_BITS-1:0] target_address,
    output logic [31:0]          target_wdata,
    input  logic                 target_done,
    input  logic [31:0]          target_rdata
);

    localparam int REQUEST_BITS = 1 + ADDR_BITS + 32;
    localparam int TIMER_BITS = $clog2(TIMEOUT + 1);
    localparam logic [TIMER_BITS-1:0] TIMER_LAST = TIMER_BITS'(TIMEOUT - 1);
    localparam int LIMIT_BITS = $clog2(ANSWER_LIMIT + 1);
    localparam logic [LIMIT_BITS-1:0] LIMIT_LAST = LIMIT_BITS'(ANSWER_LIMIT - 1);

    if (TIMEOUT < 2) begin : gen_timeout_check
        $error("reg_bridge needs a TIMEOUT of at least 2");
    end

    logic                    pending;
    logic                    sent;
    logic [TIMER_BITS-1:0]   timer;
    logic                    start;
    logic                    answered;
    logic                    expired;
    logic                    abort;
    logic                    src_ready;
    logic                    src_answer_valid;
    logic [31:0]             src_answer;
    logic [REQUEST_BITS-1:0] dst_data;
    logic                    dst_open;
    logic                    owed;
    logic                    stale;
    logic                    given_up;
    logic [LIMIT_BITS-1:0]   owed_age;

    // Track the one outstanding access
    assign start    = req_valid && !pending;
    assign answered = pending && sent && src_answer_valid;
    assign expired  = pending && (timer == TIMER_LAST);

    tmr_reg #(.WIDTH(3 + TIMER_BITS)) access_reg (
        .clk(sys_clk),
        .reset(sys_reset),
        .enable(1'b1),
        .d({start || (pending && !answered && !expired),
            start ? src_ready : sent,
            expired && sent && !answered,
            start ? {TIMER_BITS{1'b0}} : timer + TIMER_BITS'(pending)}),
        .q({pending, sent, abort, timer})
    );

    // Answer from the target or busy on timeout
    assign resp_valid = answered || expired;
    assign resp_busy  = !answered;
    assign resp_rdata = answered ? src_answer : '0;

    // Abort a sent access one cycle after it timed out
    // Resetting the source side puts the whole crossing through its reset
    // handshake, which discards the late answer and keeps the target side
    // inactive until its clock runs again.
    cdc_handshake #(.WIDTH(REQUEST_BITS), .ANSWER_WIDTH(32)) crossing (
        .src_clk(sys_clk),
        .src_reset(sys_reset || abort),
        .src_valid(start),
        .src_ready(src_ready),
        .src_data({req_write, req_address, req_wdata}),
        .src_answer_valid(src_answer_valid),
        .src_answer(src_answer),
        .dst_clk(target_clk),
        .dst_reset(target_reset || stale),
        .dst_valid(target_valid),
        .dst_data(dst_data),
        .dst_answer_valid(target_done),
        .dst_answer(target_rdata),
        .dst_open(dst_open)
    );

    // Hold the target side closed while an aborted access is owed
    // The target keeps an access that the crossing dropped and may answer it
    // later. Until that answer, or until ANSWER_LIMIT target cycles have passed
    // without one, the target side stays in its reset round, so the late answer
    // is absorbed there and no newer request reaches the target.
    logic owed_next;

    assign given_up  = owed && owed_age == LIMIT_LAST;
    assign owed_next = target_valid ? !target_done : owed && !target_done && !given_up;

    tmr_reg #(.WIDTH(2 + LIMIT_BITS)) owed_reg (
        .clk(target_clk),
        .reset(target_reset),
        .enable(1'b1),
        .d({owed_next, owed_next && (stale || !dst_open),
            target_valid ? {LIMIT_BITS{1'b0}} : owed_age + LIMIT_BITS'(owed)}),
        .q({owed, stale, owed_age})
    );

    assign {target_write, target_address, target_wdata} = dst_data;

endmodule
