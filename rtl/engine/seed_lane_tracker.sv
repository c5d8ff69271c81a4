// Link lane of each seed

// The store forwards no lane bit with its seeds, so the bit of every accepted
// single follows the store's fixed correction latency here and waits in a
// queue that mirrors the booking queue. STORE_LATENCY and REJECT_STAGE must
// match sector_store.
module seed_lane_tracker #(
    parameter int STORE_LATENCY = 9,
    parameter int REJECT_STAGE = 5,
    parameter int DRAIN_CYCLES = 24
) (
    input  logic clk,
    input  logic reset,
    input  logic hold,

    input  logic single_accept,
    input  logic single_lane,
    input  logic energy_reject,
    input  logic seed_valid,
    input  logic late,

    output logic seed_lane
);

    logic clear;
    assign clear = reset || hold;

    // Follow the correction pipeline
    logic [STORE_LATENCY:1] stage_valid, stage_lane;

    always_ff @(posedge clk) begin
        for (int k = 1; k <= STORE_LATENCY; k++) begin
            if (k == 1) begin
                stage_valid[k] <= single_accept;
                stage_lane[k]  <= single_lane;
            end else begin
                stage_valid[k] <= stage_valid[k - 1] && !(k - 1 == REJECT_STAGE && energy_reject);
                stage_lane[k]  <= stage_lane[k - 1];
            end
        end
        if (clear) stage_valid <= '0;
    end

    // Mirror of the booking queue
    logic [7:0] lanes;
    logic [2:0] write_pointer, read_pointer;
    logic [4:0] idle_cycles;
    logic       push, pop, drained;

    assign push = stage_valid[STORE_LATENCY];
    assign pop  = (seed_valid || late) && write_pointer != read_pointer;

    // Drop entries left behind by a single the store lost without a pulse
    // here (an uncorrectable correction word). The store books every single
    // within DRAIN_CYCLES of its arrival, so an older entry is stale.
    assign drained = idle_cycles == 5'(DRAIN_CYCLES);

    tmr_reg #(.WIDTH(11)) queue_reg (
        .clk, .reset(clear), .enable(1'b1),
        .d({drained && !push ? 3'd0 : write_pointer + 3'(push),
            drained && !push ? 3'd0 : read_pointer + 3'(pop),
            push || write_pointer == read_pointer ? 5'd0 : idle_cycles + 5'(!drained)}),
        .q({write_pointer, read_pointer, idle_cycles})
    );

    always_ff @(posedge clk) begin
        if (push) lanes[write_pointer] <= stage_lane[STORE_LATENCY];
    end

    assign seed_lane = write_pointer != read_pointer && lanes[read_pointer];

endmodule
