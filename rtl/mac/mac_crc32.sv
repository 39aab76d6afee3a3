// =============================================================================
// mac_crc32.sv : IEEE 802.3 CRC-32, one byte a step
// =============================================================================

module mac_crc32 (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] crc_next
);

  // Reflected form, least significant bit first as sent on the wire
  always_comb begin
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) begin
      if (c[0] ^ data[i]) c = (c >> 1) ^ 32'hEDB8_8320;
      else                c = c >> 1;
    end
    crc_next = c;
  end

endmodule
