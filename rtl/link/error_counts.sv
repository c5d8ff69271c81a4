// Lane error counters

module error_counts (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] lane_error,
  input  logic        read_valid,
  input  logic [3:0]  read_lane,
  output logic        read_done,
  output logic [15:0] read_count
);

  logic [15:0][3:0] pending;
  logic [3:0]       slot, slot_1, slot_2;
  logic             clearing, clear_1, valid_2;
  logic [22:0]      memory [16];
  logic [22:0]      stored_1, stored_2;
  logic [3:0]       added_1;
  logic [15:0]      count_1, total_1;
  logic [16:0]      sum_1;
  logic [6:0]       syndrome_1;
  logic [15:0]      flips_1;
  logic             waiting;
  logic [3:0]       waiting_lane;

  // Visit one lane a cycle
  // After a reset the first pass writes zeros, because the LUT RAM cannot
  // be cleared at once.
  tmr_reg #(.WIDTH(5), .RESET_VALUE(5'b10000)) slot_reg (
    .clk, .reset, .enable(1'b1),
    .d({clearing && slot != 4'd15, slot + 4'd1}), .q({clearing, slot})
  );

  // Collect errors per lane between visits
  // A lane shows at most one error a symbol and a few mark failures, so
  // fewer than 15 arrive in the 16 cycles between visits.
  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [3:0] kept, next;

    assign kept = slot == 4'(l) ? 4'd0 : pending[l];
    assign next = lane_error[l] && kept != 4'd15 ? kept + 4'd1 : kept;

    tmr_reg #(.WIDTH(4)) pending_reg (
      .clk, .reset, .enable(1'b1), .d(next), .q(pending[l])
    );
  end

  // Read the stored count and the errors to add
  always_ff @(posedge clk) begin
    slot_1   <= slot;
    clear_1  <= clearing || reset;
    stored_1 <= memory[slot];
    added_1  <= pending[slot];
  end

  // Correct the count and add, saturating
  // The stored word leaves out the 13 data bits of the (36, 29) code that
  // are always zero.
  assign syndrome_1 = secded_pkg::secded29_syndrome({stored_1[22:16], 13'd0, stored_1[15:0]});
  assign flips_1    = 16'(secded_pkg::secded29_flips(syndrome_1));
  assign count_1    = stored_1[15:0] ^ flips_1[15:0];
  assign sum_1      = {1'b0, count_1} + 17'(added_1);
  assign total_1    = clear_1 ? 16'(added_1) : sum_1[16] ? 16'hFFFF : sum_1[15:0];

  always_ff @(posedge clk) begin
    valid_2  <= !reset;
    slot_2   <= slot_1;
    stored_2 <= {secded_pkg::secded29_check({13'd0, total_1}), total_1};
  end

  // Write back
  always_ff @(posedge clk) begin
    if (valid_2) memory[slot_2] <= stored_2;
  end

  // Answer a read at the lane's next write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting   <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (read_valid) begin
        waiting      <= 1'b1;
        waiting_lane <= read_lane;
      end
      read_done <= 1'b0;
      if (waiting && valid_2 && slot_2 == waiting_lane) begin
        waiting    <= 1'b0;
        read_done  <= 1'b1;
        read_count <= stored_2[15:0];
      end
    end
  end

endmodule
