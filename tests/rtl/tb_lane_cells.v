// Search lane cell tables against plain arithmetic

`timescale 1ns / 1ps

module tb_lane_cells;

    reg        select, carry_in;
    reg  [6:0] first, second, subtrahend;
    wire [6:0] difference;
    wire       carry_out;

    select_subtract #(.WIDTH(7)) chain (
        .select(select), .first(first), .second(second), .subtrahend(subtrahend),
        .carry_in(carry_in), .difference(difference), .carry_out(carry_out)
    );

    reg        enable, odd_slot, lower_odd;
    reg  [6:0] fine, seed_fine;
    wire [7:0] dt;

    partner_difference partner_dt (
        .enable(enable), .odd_slot(odd_slot), .lower_odd(lower_odd), .fine(fine),
        .seed_fine(seed_fine), .dt(dt)
    );

    reg  [12:0] bin;
    reg  [7:0]  offset;
    reg         delayed, fine_high;
    wire [12:0] lower_bin;

    lower_bin_sum lower_sum (
        .bin(bin), .offset(offset), .delayed(delayed), .fine_high(fine_high), .lower_bin(lower_bin)
    );

    reg  [7:0] data;
    reg  [2:0] pick;
    reg        pick_enable;
    wire       picked4, picked8;

    pick4 four (.data(data[3:0]), .select(pick[1:0]), .enable(pick_enable), .picked(picked4));
    pick8 eight (.data(data), .select(pick), .picked(picked8));

    integer       vector, vectors, errors;
    reg   [7:0]   expected_chain, expected_dt;
    reg   [12:0]  expected_bin;
    reg           expected4, expected8;

    initial begin
        if (!$value$plusargs("vectors=%d", vectors)) vectors = 100000;
        errors = 0;
        $display("tb_lane_cells: %0d random vectors", vectors);
        for (vector = 0; vector < vectors; vector = vector + 1) begin
            {select, carry_in, first, second, subtrahend} = {$random, $random};
            {enable, odd_slot, lower_odd, fine, seed_fine} = $random;
            {bin, offset, delayed, fine_high} = $random;
            {data, pick, pick_enable} = $random;
            #1;

            expected_chain = {1'b0, select ? second : first} + {1'b0, ~subtrahend} + {7'd0, carry_in};
            expected_dt    = enable ? {odd_slot ^ lower_odd, fine} - {!seed_fine[6], seed_fine} : 8'd0;
            expected_bin   = bin - (delayed ? {5'd0, offset} : 13'd0) - 13'd1 + {12'd0, fine_high};
            expected4      = pick_enable && data[pick[1:0]];
            expected8      = data[pick];

            if ({carry_out, difference} !== expected_chain || dt !== expected_dt || lower_bin !== expected_bin
                    || picked4 !== expected4 || picked8 !== expected8) begin
                errors = errors + 1;
                if (errors <= 5) begin
                    $display("tb_lane_cells: vector %0d: chain %h/%h dt %h/%h bin %h/%h pick %b%b/%b%b",
                             vector, {carry_out, difference}, expected_chain, dt, expected_dt,
                             lower_bin, expected_bin, picked4, picked8, expected4, expected8);
                end
            end
            if (vector % 25000 == 24999) $display("tb_lane_cells: %0d vectors, %0d errors", vector + 1, errors);
        end
        $display("tb_lane_cells: done, %0d vectors, %0d errors", vectors, errors);
        $finish;
    end

endmodule
