// Link side latency access testbench

module tb_link_host;

  logic        word_clk = 1'b0;
  logic        engine_clk = 1'b0;
  logic        word_reset = 1'b1;
  logic        engine_reset = 1'b1;
  logic [3:0]  lane_bits [16];
  logic [15:0] delay_loadn, delay_move, delay_direction;
  logic [7:0]  sync_request, sector_joined, single_valid;
  logic [47:0] single_data [8];
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [2:0]  reg_status;

  localparam logic [2:0] STATUS_OK   = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_BAD_VALUE = 3'd4;

  // Held request bits: 0 the write flag, 1 to 4 the lane, 5 to 21 the value
  localparam int HELD_BITS = 22;

  int errors = 0;
  logic [31:0] latency [16];

  always #5 word_clk = !word_clk;
  always #5.5 engine_clk = !engine_clk;

  initial for (int l = 0; l < 16; l++) lane_bits[l] = '0;

  link_side #(.SIDE(0)) dut (
    .word_clk, .word_reset, .lane_bits, .delay_loadn, .delay_move, .delay_direction, .delay_cflag('0),
    .time_zero(1'b0), .auto_sync_enable(1'b0), .sync_request, .sector_joined,
    .engine_clk, .engine_reset, .flush(1'b0), .single_valid, .single_ready('1), .single_data,
    .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_done, .reg_rdata, .reg_status
  );

  // Flip one held request bit, as an upset would
  task automatic upset(input int position);
    if (position == 0)     dut.request_write = !dut.request_write;
    else if (position < 5) dut.request_lane[position - 1] = !dut.request_lane[position - 1];
    else                   dut.request_value[position - 5] = !dut.request_value[position - 5];
  endtask

  // Issue one access and wait for its answer; the upset lands right after
  // the request is captured, before the lane's turn can come
  task automatic access(input logic write, input int lane, input logic [31:0] value, input int position,
                        output logic [2:0] status, output logic [31:0] data);
    int cycles;
    @(negedge word_clk);
    reg_valid   = 1'b1;
    reg_write   = write;
    reg_address = 16'h0040 + 16'(lane);
    reg_wdata   = value;
    @(negedge word_clk);
    reg_valid = 1'b0;
    if (position >= 0) upset(position);
    cycles = 0;
    while (!reg_done && cycles < 100) begin
      @(negedge word_clk);
      cycles++;
    end
    if (!reg_done) begin
      $display("FAIL no answer to the access of lane %0d", lane);
      errors++;
    end
    status = reg_status;
    data   = reg_rdata;
  endtask

  // Read every latency back and compare with the last accepted writes
  task automatic check_all(input string label);
    logic [2:0]  status;
    logic [31:0] data;
    int wrong = 0;
    for (int l = 0; l < 16; l++) begin
      access(1'b0, l, '0, -1, status, data);
      if (status != STATUS_OK || data != latency[l]) begin
        $display("FAIL %s: lane %0d reads %h with status %0d, expected %h", label, l, data, status, latency[l]);
        wrong++;
      end
    end
    errors += wrong;
  endtask

  // Write a valid latency and check the answer and every lane after it
  task automatic range_write(input int lane, input logic [31:0] value, input logic accepted);
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] held;
    int          errors_before;
    errors_before = errors;
    held = latency[lane];
    access(1'b1, lane, value, -1, status, data);
    if (status != (accepted ? STATUS_OK : STATUS_BAD_VALUE) || data != held) begin
      $display("FAIL write of %h to lane %0d answered %0d with %h, expected %0d with %h", value, lane, status, data,
               accepted ? STATUS_OK : STATUS_BAD_VALUE, held);
      errors++;
    end
    if (accepted) latency[lane] = value;
    check_all($sformatf("after the write of %h to lane %0d", value, lane));
    if (errors == errors_before && accepted)
      $display("ok   write of %h to lane %0d accepted, lane reads %h", value, lane, latency[lane]);
    else if (errors == errors_before)
      $display("ok   write of %h to lane %0d refused BAD_VALUE, lane reads %h", value, lane, latency[lane]);
  endtask

  initial begin
    logic [2:0]  status;
    logic [31:0] data;
    int          errors_before;

    repeat (4) @(negedge word_clk);
    word_reset   = 1'b0;
    engine_reset = 1'b0;
    repeat (40) @(negedge word_clk);

    // Write every lane
    $display("link host: writing the latency of every lane");
    for (int l = 0; l < 16; l++) begin
      latency[l] = 32'h8000_0010 + 32'(l * 5);
      access(1'b1, l, latency[l], -1, status, data);
      if (status != STATUS_OK) begin
        $display("FAIL write of lane %0d answered %0d", l, status);
        errors++;
      end
    end
    check_all("clean writes");

    // Upset each held bit of a write to lane 5, and of a read for the flag
    $display("link host: upsetting each of the %0d held request bits", HELD_BITS);
    for (int position = 0; position < HELD_BITS; position++) begin
      errors_before = errors;
      if (position == 0) access(1'b0, 5, 32'h0000_0BAD, position, status, data);
      else               access(1'b1, 5, 32'h8000_FC5A, position, status, data);
      if (status != STATUS_BUSY) begin
        $display("FAIL upset of held bit %0d answered %0d, expected BUSY", position, status);
        errors++;
      end
      check_all($sformatf("after the upset of held bit %0d", position));
      if (errors == errors_before) $display("ok   upset of held bit %0d: answered BUSY, no latency changed", position);
    end

    // A clean write still lands
    latency[5] = 32'h0000_0077;
    access(1'b1, 5, latency[5], -1, status, data);
    if (status != STATUS_OK) begin
      $display("FAIL write after the upsets answered %0d", status);
      errors++;
    end
    check_all("write after the upsets");
    $display("link host: write after the upsets checked");

    // Write each end of the calibration range and one bit past it
    $display("link host: writing latencies at and past -1,024 and 96 bits");
    range_write(9, 32'h8000_0060, 1'b1);
    range_write(9, 32'h8000_0061, 1'b0);
    range_write(9, 32'h8000_FC00, 1'b1);
    range_write(9, 32'h8000_FBFF, 1'b0);

    // Refuse a valid latency on a lane whose flag is clear
    range_write(5, 32'h8000_0061, 1'b0);
    range_write(5, 32'h8000_FBFF, 1'b0);

    if (errors == 0) $display("PASS tb_link_host");
    else $display("FAIL tb_link_host: %0d errors", errors);
    $finish;
  end

endmodule
