// Valid-ready register slice

module pipe_stage #(
    parameter int WIDTH = 8,
    parameter bit SKID  = 1'b1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             clear,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             main_valid;
    logic [WIDTH-1:0] main_data;

    if (SKID) begin : gen_skid
        logic             skid_valid, main_load, skid_load;
        logic [WIDTH-1:0] skid_data;

        // Take a word while the skid register is empty, so the ready seen by
        // the source is a register and no combinational path crosses the slice
        assign in_ready  = !skid_valid;
        assign main_load = out_ready || !main_valid;
        assign skid_load = in_valid && in_ready && !main_load;

        // Keep the two valid flags triplicated, since a flipped flag would
        // insert a stale word
        tmr_reg #(.WIDTH(2)) valid_reg (
            .clk, .reset(reset || clear), .enable(1'b1),
            .d(main_load ? {skid_valid || (in_valid && in_ready), 1'b0}
                         : {main_valid, skid_valid || skid_load}),
            .q({main_valid, skid_valid})
        );

        always_ff @(posedge clk) begin
            if (main_load)
                main_data <= skid_valid ? skid_data : in_data;
            if (skid_load)
                skid_data <= in_data;
        end
    end else begin : gen_half
        // Take a word only while the slice is empty. The slice then passes
        // one word every two cycles, with a registered ready and no skid
        // register.
        assign in_ready = !main_valid;

        tmr_reg #(.WIDTH(1)) valid_reg (
            .clk, .reset(reset || clear), .enable(1'b1),
            .d(main_valid ? !out_ready : in_valid),
            .q(main_valid)
        );

        always_ff @(posedge clk) begin
            if (in_valid && in_ready) main_data <= in_data;
        end
    end

    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
