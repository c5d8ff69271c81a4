// Arithmetic shapes for the carry map

module add_unsigned (input logic [7:0] a, b, output logic [7:0] y);
    assign y = a + b;
endmodule

module subtract_wide (input logic [8:0] a, b, output logic [8:0] y);
    assign y = a - b;
endmodule

module subtract_borrow (input logic [12:0] a, b, output logic [13:0] y);
    assign y = {1'b0, a} - {1'b0, b};
endmodule

module less_unsigned (input logic [9:0] a, b, output logic y);
    assign y = a < b;
endmodule

module less_signed (input logic signed [6:0] a, b, output logic y);
    assign y = a < b;
endmodule

module at_least_constant (input logic [9:0] a, output logic y);
    assign y = a >= 10'd300;
endmodule

module add_carry_in (input logic [5:0] a, b, input logic c, output logic [6:0] y);
    assign y = a + b + 7'(c);
endmodule

module increment (input logic [10:0] a, output logic [10:0] y);
    assign y = a + 11'd1;
endmodule

module gated_taps (input logic [5:0] a [12], input logic [11:0] v, output logic [11:0] y);
    for (genvar i = 0; i < 12; i++) begin : gen_tap
        assign y[i] = v[i] && a[i] < 6'd58;
    end
endmodule
