// =============================================================================
// secded_enc.sv : extended Hamming SECDED encoder
// =============================================================================

// Codeword layout: data in bits DATA_W-1:0, check bit j at DATA_W+j, overall
// parity in the top bit.
module secded_enc #(
  parameter  int DATA_W  = 64,
  localparam int CHECK_W = secded_pkg::secded_check_w(DATA_W),
  localparam int CODE_W  = secded_pkg::secded_code_w(DATA_W)
) (
  input  logic [DATA_W-1:0] data,
  output logic [CODE_W-1:0] code
);

  logic [CHECK_W-1:0] check;

  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    localparam logic [DATA_W-1:0] COVER = DATA_W'(secded_pkg::secded_cover(DATA_W, j));
    assign check[j] = ^(data & COVER);
  end

  assign code = {^{data, check}, check, data};

endmodule
