// IDDRX2F simulation model
`timescale 1ps/1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0, Q1, Q2, Q3
);

  // The word boundary follows the reset release, as in the CLKDIVF model, so both must leave
  // reset while the edge clock is stopped. ALIGNWD is not modelled.

  reg [3:0] samples = 4'b0;
  reg [3:0] word = 4'b0;
  reg       phase = 1'b0;

  // Sample on both edges, oldest bit in samples[0]
  always @(posedge ECLK or negedge ECLK)
    samples <= {D, samples[3:1]};

  // Hand over every second edge clock cycle, while SCLK is low
  always @(posedge ECLK or posedge RST)
    if (RST) begin
      phase <= 1'b0;
      word  <= 4'b0;
    end else begin
      phase <= !phase;
      if (phase)
        word <= {D, samples[3:1]};
    end

  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q3, Q2, Q1, Q0} <= 4'b0;
    else
      {Q3, Q2, Q1, Q0} <= word;

endmodule
