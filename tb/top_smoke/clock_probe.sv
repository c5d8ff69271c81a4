// Clock period probe
`timescale 1ps/1ps

module clock_probe (
  input logic clk
);

  // Average the period over a number of rising edges
  task automatic average_period(input int cycles, output real period);
    realtime first;
    @(posedge clk);
    first = $realtime;
    repeat (cycles) @(posedge clk);
    period = ($realtime - first) / cycles;
  endtask

endmodule
