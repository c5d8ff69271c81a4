// Shared rate counter control

module rate_common (
    input  logic       clk,
    input  logic       reset,
    input  logic       clearing,
    input  logic [3:0] slice_cycle,
    input  logic       host_request,
    output logic       clear_active,
    output logic [8:0] clear_address,
    output logic       clear_done,
    output logic       read_slot,
    output logic       scrub_token,
    output logic [8:0] scrub_address
);

    localparam logic [1:0] CLEAR_IDLE = 2'd0;
    localparam logic [1:0] CLEAR_RUN  = 2'd1;
    localparam logic [1:0] CLEAR_DONE = 2'd2;

    // Clear one word of every block a cycle
    logic [1:0] clear_state, clear_state_next;
    logic [8:0] clear_next;

    always_comb begin
        clear_state_next = clear_state;
        clear_next       = '0;
        case (clear_state)
            CLEAR_IDLE: if (clearing) clear_state_next = CLEAR_RUN;
            CLEAR_RUN: begin
                clear_next = clear_address + 9'd1;
                if (clear_address == 9'd511) clear_state_next = CLEAR_DONE;
            end
            CLEAR_DONE: if (!clearing) clear_state_next = CLEAR_IDLE;
            default: clear_state_next = CLEAR_IDLE;
        endcase
    end

    tmr_reg #(.WIDTH(2 + 9)) clear_reg (
        .clk, .reset, .enable(1'b1),
        .d({clear_state_next, clear_next}),
        .q({clear_state, clear_address})
    );

    assign clear_active = clear_state == CLEAR_RUN;
    assign clear_done   = clear_state == CLEAR_DONE;

    // Give the scrub and the host reads cycle 3 of the slice. Seeds leave the
    // stores only in cycles 4 and 8, so a read in cycle 3 sees the write of the
    // increment of cycle 8 before it, and its own write lands before that of
    // an increment of its word in cycle 4.
    assign read_slot = slice_cycle == 4'd3 && !clearing;

    // Hold the scrub address through a slot that a host read takes, so every
    // word is visited once in 512 slices plus the host reads
    logic host_due;

    assign scrub_token = read_slot && !host_due;

    tmr_reg #(.WIDTH(1 + 9)) scrub_reg (
        .clk, .reset, .enable(1'b1),
        .d({host_request || (host_due && !read_slot), scrub_address + 9'(scrub_token)}),
        .q({host_due, scrub_address})
    );

endmodule
