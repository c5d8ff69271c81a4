// Shared store control

module store_common
    import secded_pkg::*;
#(
    parameter int CLOSE_SLICES = 30
) (
    input  logic        clk,
    input  logic        reset,
    input  logic [47:0] slice_now,
    input  logic [3:0]  slice_cycle,
    input  logic        clearing,
    output logic        store_idle,
    output logic        clear_active,
    output logic        clear_done,
    output logic        sweep_fetch,
    output logic [8:0]  common_address,
    output logic [15:0] twenty_r,
    output logic [15:0] entry_slice,
    output logic        entry_small,
    output logic [15:0] close_slice,
    output logic        sweep_check,
    output logic [2:0]  sweep_epoch [2],
    output logic        scrub_read,
    output logic        scrub_check,
    output logic        scrub_write,
    output logic [8:0]  shared_read_address,
    output logic [8:0]  shared_write_address,
    output logic        host_at_scrub,
    output logic [3:0]  delay_write,
    output logic [3:0]  delay_read_entry,
    output logic [3:0]  delay_read_bin,
    input  logic [8:0]  host_crystal,
    input  logic [28:0] host_wdata,
    output logic [35:0] host_word
);

    localparam logic [1:0] CLEAR_IDLE = 2'd0;
    localparam logic [1:0] CLEAR_RUN  = 2'd1;
    localparam logic [1:0] CLEAR_DONE = 2'd2;

    localparam logic [3:0] SCRUB_READ  = 4'd0;
    localparam logic [3:0] SCRUB_CHECK = 4'd2;
    localparam logic [3:0] SCRUB_WRITE = 4'd3;

    // Run the clearing sweep of every store, one address a cycle
    logic [1:0] clear_state, clear_state_next;
    logic [8:0] clear_count, clear_count_next;

    always_comb begin
        clear_state_next = clear_state;
        clear_count_next = '0;
        case (clear_state)
            CLEAR_IDLE: if (clearing) clear_state_next = CLEAR_RUN;
            CLEAR_RUN: begin
                clear_count_next = clear_count + 9'd1;
                if (clear_count == 9'd511) clear_state_next = CLEAR_DONE;
            end
            CLEAR_DONE: if (!clearing) clear_state_next = CLEAR_IDLE;
            default: clear_state_next = CLEAR_IDLE;
        endcase
    end

    tmr_reg #(.WIDTH(11)) clear_reg (
        .clk, .reset, .enable(1'b1),
        .d({clear_state_next, clear_count_next}),
        .q({clear_state, clear_count})
    );

    assign store_idle   = clear_state == CLEAR_IDLE && !clearing;
    assign clear_active = clear_state == CLEAR_RUN;
    assign clear_done   = clear_state == CLEAR_DONE;

    // Take 20 R and R - C - 1 for the next cycle
    logic [15:0] twenty_next, close_next;

    assign twenty_next = {slice_now[11:0], 4'd0} + {slice_now[13:0], 2'd0};
    assign close_next  = slice_now[15:0] + {15'd0, slice_cycle == 4'd8} - 16'(CLOSE_SLICES + 1);

    // Give the single in stage 5 the R with which it entered, five cycles
    // back. Singles enter only while running, which begins at the time-zero
    // edge, so R has only counted up since then. It stepped once in those
    // cycles exactly when the cycle in the slice is 3 or less here, one cycle
    // before the value is used.
    logic        slice_step;
    logic [15:0] entry_next;
    logic        small_next;

    assign slice_step = slice_cycle <= 4'd3;
    assign entry_next = slice_now[15:0] - {15'd0, slice_step};
    assign small_next = slice_now[47:11] == '0
                     || (slice_step && slice_now[47:11] == 37'd1 && slice_now[10:0] == '0);

    // Keep the two low bits of 20 R out of the register, because they are
    // always 0 and synthesis may leave their copies without a voter
    tmr_reg #(.WIDTH(14 + 16 + 16 + 1)) time_reg (
        .clk, .reset, .enable(1'b1),
        .d({twenty_next[15:2], close_next, entry_next, small_next}),
        .q({twenty_r[15:2], close_slice, entry_slice, entry_small})
    );

    assign twenty_r[1:0] = 2'b00;

    // Step the sweep and find the epochs it keeps. The address is taken in
    // the cycle before the sweep read, for slice R in cycle 8 of the slice
    // before, and is held until the write-back. The front is 20 R + 42 from
    // cycle 1 on, and twenty_r still holds the previous slice in cycle 0.
    // The front of side 1 is behind its bin when the front of side 0 is, or
    // when both share the address and the front is even.
    logic [12:0] sweep_front;
    logic [8:0]  sweep_address, address_next;
    logic        sweep_read;
    logic        front_behind, front_level;

    assign sweep_fetch  = (slice_cycle == 4'd0 || slice_cycle == 4'd4) && store_idle;
    assign address_next = slice_cycle == 4'd8 || slice_cycle == 4'd3
                        ? {slice_now[7:0] + {7'd0, slice_cycle == 4'd8}, slice_cycle == 4'd3} : sweep_address;
    assign front_behind = sweep_front[9:1] < sweep_address;
    assign front_level  = sweep_front[9:1] == sweep_address;

    // The front is even, as 20 R is, so its bit 0 is not stored
    logic [12:0] front_next;

    assign front_next = twenty_r[12:0] + (slice_cycle == 4'd0 ? 13'd62 : 13'd42);

    tmr_reg #(.WIDTH(12 + 9 + 3 + 3 + 2)) sweep_reg (
        .clk, .reset, .enable(1'b1),
        .d({front_next[12:1], address_next,
            sweep_front[12:10] - {2'd0, front_behind},
            sweep_front[12:10] - {2'd0, front_behind || (front_level && !sweep_front[0])},
            sweep_fetch, sweep_read && store_idle}),
        .q({sweep_front[12:1], sweep_address, sweep_epoch[0], sweep_epoch[1], sweep_read, sweep_check})
    );

    assign sweep_front[0] = 1'b0;

    logic unused_even_bits;
    assign unused_even_bits = ^{twenty_next[1:0], front_next[0]};

    // Give the stores the clearing or sweep address
    assign common_address = clear_active ? clear_count : sweep_address;

    // Step the table scrub every 16 cycles
    logic [8:0] scrub_address;
    logic [3:0] scrub_phase;

    tmr_reg #(.WIDTH(13)) scrub_reg (
        .clk, .reset, .enable(1'b1),
        .d({scrub_address, scrub_phase} + 13'd1),
        .q({scrub_address, scrub_phase})
    );

    // Give the tables their scrub cycles and the addresses of the scrub and
    // the host, which never use a table port in the same cycle
    assign scrub_read           = scrub_phase == SCRUB_READ;
    assign scrub_check          = scrub_phase == SCRUB_CHECK;
    assign scrub_write          = scrub_phase == SCRUB_WRITE;
    assign shared_read_address  = scrub_read ? scrub_address : host_crystal;
    assign shared_write_address = scrub_write ? scrub_address : host_crystal;
    assign host_at_scrub        = host_crystal == scrub_address;

    // Step the delay slots of the store pipelines. A field written at the
    // accept edge is read seven cycles later, one written at the stage 4 edge
    // four cycles later.
    tmr_reg #(.WIDTH(12), .RESET_VALUE({4'd0, 4'd9, 4'd12})) delay_reg (
        .clk, .reset, .enable(1'b1),
        .d({delay_write + 4'd1, delay_write - 4'd6, delay_write - 4'd3}),
        .q({delay_write, delay_read_entry, delay_read_bin})
    );

    // Encode the host word once for every table. The engine holds the word
    // from host_valid on, and no table writes it before the cycle after.
    always_ff @(posedge clk) host_word <= secded29_encode(host_wdata);

endmodule
