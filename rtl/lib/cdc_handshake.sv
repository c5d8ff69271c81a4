// Request and answer crossing

module cdc_handshake #(
    parameter int WIDTH = 32,
    parameter int ANSWER_WIDTH = WIDTH
) (
    input  logic                    src_clk,
    input  logic                    src_reset,
    input  logic                    src_valid,
    output logic                    src_ready,
    input  logic [WIDTH-1:0]        src_data,
    output logic                    src_answer_valid,
    output logic [ANSWER_WIDTH-1:0] src_answer,
    input  logic                    dst_clk,
    input  logic                    dst_reset,
    output logic                    dst_valid,
    output logic [WIDTH-1:0]        dst_data,
    input  logic                    dst_answer_valid,
    input  logic [ANSWER_WIDTH-1:0] dst_answer,
    output logic                    dst_open
);

    localparam int LOAD_GROUPS = (WIDTH + 15) / 16;
    localparam int GROUP_BITS = (WIDTH + LOAD_GROUPS - 1) / LOAD_GROUPS;

    logic                    src_active;
    logic                    src_clear;
    logic                    dst_active;
    logic                    dst_clear;
    logic                    request_toggle;
    logic                    request_seen;
    logic                    request_done;
    logic                    answer_toggle;
    logic                    answer_seen;
    logic                    answer_done;
    logic                    dst_pending;
    logic [LOAD_GROUPS-1:0]  src_idle;
    logic                    src_accept;
    logic                    dst_accept;
    logic [WIDTH-1:0]        request_word;
    logic [ANSWER_WIDTH-1:0] answer_word;

    // Enter and leave reset with the far side
    cdc_reset_bridge reset_bridge (
        .a_clk(src_clk),
        .a_reset(src_reset),
        .a_active(src_active),
        .a_clear(src_clear),
        .b_clk(dst_clk),
        .b_reset(dst_reset),
        .b_active(dst_active),
        .b_clear(dst_clear)
    );

    // Follow src_data while idle, hold it from the accept on
    // The load enable of the wide word comes straight from a register, one
    // copy per group of about 16 bits, to keep the accept decode off its
    // fanout. The word is not reset, because it is only read after a toggle.
    assign src_ready  = src_active && src_idle[0];
    assign src_accept = src_valid && src_ready;

    tmr_reg #(.WIDTH(LOAD_GROUPS), .RESET_VALUE('1)) src_idle_reg (
        .clk(src_clk),
        .reset(src_clear),
        .enable(src_accept || src_answer_valid),
        .d({LOAD_GROUPS{!src_accept}}),
        .q(src_idle)
    );

    for (genvar group = 0; group < LOAD_GROUPS; group++) begin : g_request_group
        localparam int LOW = group * GROUP_BITS;
        localparam int BITS = (WIDTH - LOW < GROUP_BITS) ? WIDTH - LOW : GROUP_BITS;

        tmr_reg #(.WIDTH(BITS)) request_word_reg (
            .clk(src_clk),
            .reset(1'b0),
            .enable(src_idle[group]),
            .d(src_data[LOW +: BITS]),
            .q(request_word[LOW +: BITS])
        );
    end

    tmr_reg #(.WIDTH(1)) request_toggle_reg (
        .clk(src_clk),
        .reset(src_clear),
        .enable(src_accept),
        .d(~request_toggle),
        .q(request_toggle)
    );

    // Deliver the request once
    // The request word is read straight from the source register. It is
    // loaded on the edge that flips the toggle and held until the answer
    // returns.
    cdc_sync_bits #(.WIDTH(1)) request_sync (
        .clk(dst_clk),
        .reset(1'b0),
        .d(request_toggle),
        .q(request_seen)
    );

    assign dst_open  = dst_active;
    assign dst_valid = dst_active && (request_seen != request_done);
    assign dst_data  = request_word;

    tmr_reg #(.WIDTH(1)) request_done_reg (
        .clk(dst_clk),
        .reset(dst_clear),
        .enable(dst_valid),
        .d(request_seen),
        .q(request_done)
    );

    // Hold the answer and flip its toggle
    assign dst_accept = dst_active && dst_answer_valid && (dst_pending || dst_valid);

    tmr_reg #(.WIDTH(1)) dst_pending_reg (
        .clk(dst_clk),
        .reset(dst_clear),
        .enable(dst_valid || dst_accept),
        .d(!dst_accept),
        .q(dst_pending)
    );

    tmr_reg #(.WIDTH(ANSWER_WIDTH)) answer_word_reg (
        .clk(dst_clk),
        .reset(1'b0),
        .enable(dst_accept),
        .d(dst_answer),
        .q(answer_word)
    );

    tmr_reg #(.WIDTH(1)) answer_toggle_reg (
        .clk(dst_clk),
        .reset(dst_clear),
        .enable(dst_accept),
        .d(~answer_toggle),
        .q(answer_toggle)
    );

    // Return the answer once
    cdc_sync_bits #(.WIDTH(1)) answer_sync (
        .clk(src_clk),
        .reset(1'b0),
        .d(answer_toggle),
        .q(answer_seen)
    );

    assign src_answer_valid = src_active && (answer_seen != answer_done);
    assign src_answer       = answer_word;

    tmr_reg #(.WIDTH(1)) answer_done_reg (
        .clk(src_clk),
        .reset(src_clear),
        .enable(src_answer_valid),
        .d(answer_seen),
        .q(answer_done)
    );

endmodule
