// Case items that return from a function

module function_return (
    input  logic       clk,
    input  logic [1:0] select,
    output logic [3:0] by_return,
    output logic [3:0] by_assignment
);
    function automatic logic [3:0] returned(input logic [1:0] value);
        case (value)
            2'd0:    return 4'd5;
            2'd1:    return 4'd7;
            default: return 4'd0;
        endcase
    endfunction

    function automatic logic [3:0] assigned(input logic [1:0] value);
        case (value)
            2'd0:    assigned = 4'd5;
            2'd1:    assigned = 4'd7;
            default: assigned = 4'd0;
        endcase
    endfunction

    always_ff @(posedge clk) begin
        by_return     <= returned(select);
        by_assignment <= assigned(select);
    end
endmodule
