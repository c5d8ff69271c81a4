// SDRAM pins

module sdram_io (
  input  logic        sys_clk,
  input  logic        sdram_clk_shifted,

  // core side
  input  logic [12:0] addr,
  input  logic [1:0]  ba,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic        cke,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  // pads
  output logic        clk_pad,
  output logic [12:0] addr_pad,
  output logic [1:0]  ba_pad,
  output logic        cs_n_pad,
  output logic        ras_n_pad,
  output logic        cas_n_pad,
  output logic        we_n_pad,
  output logic        cke_pad,
  output logic [3:0]  dqm_pad,
  inout  wire  [31:0] dq_pad
);

  localparam int Commands = 24;

  logic [Commands-1:0] command, command_pad;
  logic [31:0]         dq_q, dq_pin, dq_fall;
  logic                dq_oe_q;

  // Forward the shifted clock
  ODDRX1F clk_ddr (.SCLK(sdram_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(clk_pad));

  // Register commands in the I/O cells
  // The DDR cells are used as single-rate registers (both halves equal) rather than flip-flops
  // with syn_useioff, because Yosys merges equal flip-flops (the dqm bits, for example) and a
  // merged flip-flop can no longer be placed in the I/O cells of several pins.
  assign command = {addr, ba, cs_n, ras_n, cas_n, we_n, cke, dqm};

  for (genvar i = 0; i < Commands; i++) begin : g_command
    ODDRX1F ddr (.SCLK(sys_clk), .RST(1'b0), .D0(command[i]), .D1(command[i]), .Q(command_pad[i]));
  end

  assign {addr_pad, ba_pad, cs_n_pad, ras_n_pad, cas_n_pad, we_n_pad, cke_pad, dqm_pad} =
    command_pad;

  // Register the data bus both ways
  for (genvar i = 0; i < 32; i++) begin : g_dq
    ODDRX1F out_ddr (.SCLK(sys_clk), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(dq_q[i]));
    IDDRX1F in_ddr (.D(dq_pin[i]), .SCLK(sys_clk), .RST(1'b0), .Q0(dq_in[i]), .Q1(dq_fall[i]));
  end

  // Drive the bus
  // The enable register is in the fabric and reaches the pins later than the data, so the
  // core must raise dq_oe one cycle before the first write word.
  always_ff @(posedge sys_clk)
    dq_oe_q <= dq_oe;

  assign dq_pad = dq_oe_q ? dq_q : 'z;
  assign dq_pin = dq_pad;

endmodule
