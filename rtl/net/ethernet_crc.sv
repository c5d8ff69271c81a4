// Ethernet CRC-32, one byte

module ethernet_crc (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  // Shift in least significant bit first, reflected polynomial
  always_comb begin
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end
  end

endmodule
