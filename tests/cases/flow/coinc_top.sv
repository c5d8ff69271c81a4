// Flow check top level

module coinc_top (
  input  logic       ref_clk_left,
  input  logic       rst_n,
  input  logic       mdio,
  output logic [3:0] led
);

  logic       clk;
  logic       reset;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [2:0] level;
  logic [2:0] level_next;
  logic [15:0] history;

  // Global clock buffer, a device primitive that needs the cell library
  DCCA clock_buffer (.CLKI(ref_clk_left), .CE(1'b1), .CLKO(clk));

  tmr_reset_sync reset_sync (.clk, .reset_async(!rst_n), .reset);

  // Triplicated counter and level
  assign count_next = count + 4'd1;
  tmr_reg #(.WIDTH(4)) count_reg (.clk, .reset, .enable(1'b1), .d(count_next), .q(count));

  assign level_next = level + 3'(mdio);
  tmr_reg #(.WIDTH(3), .RESET_VALUE(3'd5)) level_reg (.clk, .reset, .enable(count == 4'd0), .d(level_next), .q(level));

  // Sample history and a 16:1 select, which maps to wide LUTs unless they are disabled
  always_ff @(posedge clk) begin
    history <= {history[14:0], mdio};
    led     <= {history[count], level};
  end

endmodule
