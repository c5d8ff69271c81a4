// ECLKSYNCB simulation model
`timescale 1ps/1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stop_meta = 1'b1;
  reg stop_sync = 1'b1;

  // Retime STOP on the falling edge so the gated clock never glitches
  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI & !stop_sync;

endmodule
