// Event counter bank

module counter_bank #(
    parameter int PULSES = 64,
    parameter int TWICE = 48,
    parameter int FAST_BITS = 4,
    parameter int SLOW_BITS = 6,
    parameter int TOTALS = 7,
    parameter int INCREMENT_BITS = 6,
    parameter int TOTAL_BITS [TOTALS] = '{8, 8, 10, 13, 9, 13, 13},
    localparam int COUNTERS = PULSES + TOTALS,
    localparam int INDEX_BITS = $clog2(COUNTERS)
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      clear,
    input  logic [PULSES-1:0]         event_pulse,
    input  logic [INCREMENT_BITS-1:0] increment [TOTALS],

    input  logic                      read_request,
    input  logic [INDEX_BITS-1:0]     read_index,
    output logic                      read_done,
    output logic [31:0]               read_value,

    output logic                      update_valid,
    output logic [INDEX_BITS-1:0]     update_index,
    output logic [31:0]               update_value,

    output logic                      ecc_corrected,
    output logic                      ecc_uncorrectable
);

    localparam int TAKEN_BITS = 13;
    localparam int SLOT_BITS = $clog2(PULSES) + 1;
    localparam int READ_AHEAD = 2;

    if (2 ** (SLOT_BITS - 1) != PULSES || TWICE + TOTALS > PULSES) begin : gen_check
        $error("counter_bank needs a power of two of pulse counters and room for the totals");
    end

    // Visit one slot a cycle and never stall. A round of 2 * PULSES slots
    // visits every pulse counter in the first half, and the first TWICE of
    // them again in the second half, followed by the totals. The small
    // counter of a visited counter is registered, its word was read two slots
    // earlier, and the new value is written back two slots later. A word is
    // read again at the earliest PULSES slots later, so no write is ever in
    // flight for a word that is read.
    function automatic logic [INDEX_BITS:0] slot_counter(input logic [SLOT_BITS-1:0] slot);
        logic [SLOT_BITS-2:0] position;
        position = slot[SLOT_BITS-2:0];
        if (!slot[SLOT_BITS-1] || int'(position) < TWICE) return {1'b0, INDEX_BITS'(position)};
        if (int'(position) < TWICE + TOTALS)               return {1'b0, INDEX_BITS'(int'(position) - TWICE + PULSES)};
        return {1'b1, INDEX_BITS'(0)};
    endfunction

    logic [SLOT_BITS-1:0]  slot;
    logic [1:0]            primed;
    logic [INDEX_BITS-1:0] visit, added, read_address, write_address;
    logic                  visit_idle, take;

    tmr_reg #(.WIDTH(SLOT_BITS + 2)) slot_reg (
        .clk, .reset, .enable(1'b1),
        .d({slot + 1'b1, primed[0], 1'b1}), .q({slot, primed})
    );

    assign {visit_idle, visit} = slot_counter(slot);
    assign added               = slot_counter(slot - 1'b1)[INDEX_BITS-1:0];
    assign write_address       = slot_counter(slot - SLOT_BITS'(2))[INDEX_BITS-1:0];
    assign read_address        = slot_counter(slot + SLOT_BITS'(READ_AHEAD))[INDEX_BITS-1:0];
    assign take                = primed[1] && !visit_idle;

    // Clear one full round after the clear request ends
    logic [SLOT_BITS:0] clear_left;

    tmr_reg #(.WIDTH(SLOT_BITS + 1), .RESET_VALUE((SLOT_BITS + 1)'(2 * PULSES))) clear_reg (
        .clk, .reset(reset || clear), .enable(1'b1),
        .d((primed[1] && clear_left != '0) ? clear_left - 1'b1 : clear_left), .q(clear_left)
    );

    // Count events in small free-running counters. The low bits of every
    // memory word hold the value of its small counter at the last visit, so
    // the events since then are the difference modulo the counter's size, and
    // the counter needs no reset when it is visited.
    logic [TAKEN_BITS-1:0] pending [COUNTERS];
    logic [TAKEN_BITS-1:0] pending_mask [COUNTERS];

    for (genvar c = 0; c < PULSES; c++) begin : gen_pulse
        localparam int BITS = c < TWICE ? FAST_BITS : SLOW_BITS;

        logic [BITS-1:0] count;

        tmr_reg #(.WIDTH(BITS)) pending_reg (
            .clk, .reset(reset || clear), .enable(1'b1), .d(count + BITS'(event_pulse[c])), .q(count)
        );

        assign pending[c]      = TAKEN_BITS'(count);
        assign pending_mask[c] = TAKEN_BITS'({BITS{1'b1}});
    end

    for (genvar t = 0; t < TOTALS; t++) begin : gen_total
        localparam int BITS = TOTAL_BITS[t];

        logic [BITS-1:0] count;

        tmr_reg #(.WIDTH(BITS)) pending_reg (
            .clk, .reset(reset || clear), .enable(1'b1), .d(count + BITS'(increment[t])), .q(count)
        );

        assign pending[PULSES + t]      = TAKEN_BITS'(count);
        assign pending_mask[PULSES + t] = TAKEN_BITS'({BITS{1'b1}});
    end

    // Counter memory
    logic [55:0] read_word, read_word_q;
    logic [47:0] decoded;
    logic        corrected, uncorrectable;
    logic [31:0] current, write_value;
    logic        write_enable;

    sdp_ram #(.WIDTH(56), .ADDR_BITS(INDEX_BITS)) counter_memory (
        .wr_clk(clk), .wr_enable(write_enable), .wr_address(write_address),
        .wr_data(secded_pkg::secded48_encode({16'd0, write_value})),
        .rd_clk(clk), .rd_enable(1'b1), .rd_address(read_address), .rd_data(read_word)
    );

    always_ff @(posedge clk) begin
        read_word_q <= read_word;
    end

    secded_decode #(.K(48), .R(8)) decoder (
        .codeword(read_word_q), .data(decoded), .corrected, .uncorrectable
    );

    logic unused_spare;
    assign unused_spare = ^decoded[47:32];

    always_ff @(posedge clk) begin
        current <= decoded[31:0];
    end

    // Add the events since the last visit and write back. The first visit of
    // a counter in the round after a clear takes the small counter as it is.
    // A counter visited twice a round has its first visit in the first half.
    logic [TAKEN_BITS-1:0] taken, events;
    logic                  fresh, added_valid, added_fresh;

    assign fresh = clear_left > (SLOT_BITS + 1)'(PULSES) || (clear_left != '0 && int'(visit) >= TWICE);

    always_ff @(posedge clk) begin
        taken <= pending[visit];
    end

    tmr_reg #(.WIDTH(3)) add_reg (
        .clk, .reset, .enable(1'b1),
        .d({take, fresh, added_valid}), .q({added_valid, added_fresh, write_enable})
    );

    assign events = (taken - current[TAKEN_BITS-1:0]) & pending_mask[added];

    always_ff @(posedge clk) begin
        write_value <= added_fresh ? 32'(taken) : current + 32'(events);
    end

    assign update_valid = write_enable;
    assign update_index = write_address;
    assign update_value = write_value;

    // Answer a host read when its counter comes round
    logic waiting, hit, hit_added;

    assign hit = take && (read_request || waiting) && visit == read_index;

    tmr_reg #(.WIDTH(1)) wait_reg (
        .clk, .reset, .enable(1'b1), .d((read_request || waiting) && !hit), .q(waiting)
    );

    // Return the value that is written back, which holds every event up to
    // the visit and is never a value from before a clear
    assign read_value = write_value;

    // Answer the read and count the corrections of this memory
    always_ff @(posedge clk) begin
        if (reset) begin
            hit_added         <= 1'b0;
            read_done         <= 1'b0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            hit_added         <= hit;
            read_done         <= hit_added;
            ecc_corrected     <= primed[1] && !visit_idle && corrected && clear_left == '0;
            ecc_uncorrectable <= primed[1] && !visit_idle && uncorrectable && clear_left == '0;
        end
    end

endmodule
