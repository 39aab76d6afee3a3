// =============================================================================
// secded_dec.sv : extended Hamming SECDED decoder and its two halves
// =============================================================================

// -----------------------------------------------------------------------------
// Combinational decoder
// -----------------------------------------------------------------------------
module secded_dec #(
  parameter  int DATA_W  = 64,
  localparam int CHECK_W = secded_pkg::secded_check_w(DATA_W),
  localparam int CODE_W  = secded_pkg::secded_code_w(DATA_W)
) (
  input  logic [CODE_W-1:0] code,
  output logic [DATA_W-1:0] data,
  output logic              sbe,
  output logic              dbe
);

  logic [CHECK_W-1:0] syndrome;
  logic               parity;

  secded_syndrome #(.DATA_W(DATA_W)) u_syndrome (
    .code     (code),
    .syndrome (syndrome),
    .parity   (parity)
  );

  secded_correct #(.DATA_W(DATA_W)) u_correct (
    .data_in  (code[DATA_W-1:0]),
    .syndrome (syndrome),
    .parity   (parity),
    .data     (data),
    .sbe      (sbe),
    .dbe      (dbe)
  );

endmodule

// -----------------------------------------------------------------------------
// Syndrome and overall parity
// -----------------------------------------------------------------------------
// The halves are kept separate so that a pipelined user can register between
// them, and live in this file so that users list one file only.
/* verilator lint_off DECLFILENAME */
module secded_syndrome #(
  parameter  int DATA_W  = 64,
  localparam int CHECK_W = secded_pkg::secded_check_w(DATA_W),
  localparam int CODE_W  = secded_pkg::secded_code_w(DATA_W)
) (
  input  logic [CODE_W-1:0]  code,
  output logic [CHECK_W-1:0] syndrome,
  output logic               parity
);

  for (genvar j = 0; j < CHECK_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] COVER = DATA_W'(secded_pkg::secded_cover(DATA_W, j));
    assign syndrome[j] = code[DATA_W + j] ^ (^(code[DATA_W-1:0] & COVER));
  end

  assign parity = ^code;

endmodule

// -----------------------------------------------------------------------------
// Correction and error flags
// -----------------------------------------------------------------------------
module secded_correct #(
  parameter  int DATA_W  = 64,
  localparam int CHECK_W = secded_pkg::secded_check_w(DATA_W)
) (
  input  logic [DATA_W-1:0]  data_in,
  input  logic [CHECK_W-1:0] syndrome,
  input  logic               parity,
  output logic [DATA_W-1:0]  data,
  output logic               sbe,
  output logic               dbe
);

  localparam int LAST_POS = DATA_W + CHECK_W;

  // A syndrome past the last Hamming position can only come from three or
  // more flipped bits, so it is reported as uncorrectable.
  logic in_range;
  assign in_range = 32'(syndrome) <= LAST_POS;

  for (genvar i = 0; i < DATA_W; i++) begin : g_correct
    localparam int POSITION = secded_pkg::secded_data_pos(i);
    assign data[i] = data_in[i] ^ (parity && 32'(syndrome) == POSITION);
  end

  assign sbe = parity && in_range;
  assign dbe = (!parity && syndrome != '0) || (parity && !in_range);

endmodule
/* verilator lint_on DECLFILENAME */
