// Pulse crossing

module cdc_pulse #(
    parameter int WIDTH = 1
) (
    input  logic             src_clk,
    input  logic             src_reset,
    input  logic [WIDTH-1:0] src_pulse,
    output logic [WIDTH-1:0] src_ready,
    input  logic             dst_clk,
    input  logic             dst_reset,
    output logic [WIDTH-1:0] dst_pulse
);

    localparam int WAITING_BITS = 2;

    logic src_active;
    logic src_clear;
    logic dst_active;
    logic dst_clear;

    // Enter and leave reset with the far side
    // The channels of one crossing share the bridge, so they are reset together.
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

    for (genvar i = 0; i < WIDTH; i++) begin : g_channel
        logic pulse_toggle;
        logic pulse_seen;
        logic pulse_done;
        logic ack_seen;
        logic src_idle;
        logic launch;
        logic [WAITING_BITS-1:0] waiting;

        // Count pulses that arrive while one is in flight
        // A pulse is only refused in reset or with three pulses waiting. The
        // waiting ones leave one per round trip, in order.
        assign src_idle     = pulse_toggle == ack_seen;
        assign src_ready[i] = src_active && (waiting != '1);
        assign launch       = src_active && src_idle && (src_pulse[i] || waiting != '0);

        // Count the waiting pulses and flip the toggle for each one sent
        tmr_reg #(.WIDTH(WAITING_BITS + 1)) source_reg (
            .clk(src_clk),
            .reset(src_clear),
            .enable(1'b1),
            .d({waiting + WAITING_BITS'(src_pulse[i] && src_ready[i]) - WAITING_BITS'(launch),
                pulse_toggle ^ launch}),
            .q({waiting, pulse_toggle})
        );

        // Detect the toggle on the far side
        cdc_sync_bits #(.WIDTH(1)) pulse_sync (
            .clk(dst_clk),
            .reset(1'b0),
            .d(pulse_toggle),
            .q(pulse_seen)
        );

        assign dst_pulse[i] = dst_active && (pulse_seen != pulse_done);

        tmr_reg #(.WIDTH(1)) pulse_done_reg (
            .clk(dst_clk),
            .reset(dst_clear),
            .enable(1'b1),
            .d(dst_pulse[i] ? pulse_seen : pulse_done),
            .q(pulse_done)
        );

        // Return the toggle as acknowledge
        cdc_sync_bits #(.WIDTH(1)) ack_sync (
            .clk(src_clk),
            .reset(1'b0),
            .d(pulse_done),
            .q(ack_seen)
        );
    end

endmodule
