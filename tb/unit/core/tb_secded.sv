// =============================================================================
// tb_secded.sv : exhaustive SECDED single and double error test
// =============================================================================

`timescale 1ns/1ps

module secded_pair #(parameter int DATA_W = 11) (
  input  logic [DATA_W-1:0]                         data_in,
  input  logic [secded_pkg::secded_code_w(DATA_W)-1:0] flip,
  output logic [secded_pkg::secded_code_w(DATA_W)-1:0] code,
  output logic [DATA_W-1:0]                         data_out,
  output logic                                      sbe,
  output logic                                      dbe
);
  secded_enc #(.DATA_W(DATA_W)) u_enc (.data(data_in), .code(code));
  secded_dec #(.DATA_W(DATA_W)) u_dec (.code(code ^ flip), .data(data_out), .sbe(sbe), .dbe(dbe));
endmodule

module tb_secded;
  import secded_pkg::*;

  int errors   = 0;
  int finished = 0;

  // ---------------------------------------------------------------------------
  // One code width
  // ---------------------------------------------------------------------------
  `define SECDED_CASE(W, EXHAUSTIVE, SAMPLES)                                        \
  begin : case_``W                                                                    \
    localparam int CW = secded_code_w(W);                                             \
    logic [W-1:0]  din;                                                               \
    logic [CW-1:0] flip, code;                                                        \
    logic [W-1:0]  dout;                                                              \
    logic          sbe, dbe;                                                          \
    int            words, checked;                                                    \
    secded_pair #(.DATA_W(W)) u_pair (.data_in(din), .flip(flip), .code(code),        \
                                      .data_out(dout), .sbe(sbe), .dbe(dbe));         \
    initial begin                                                                     \
      checked = 0;                                                                    \
      words   = EXHAUSTIVE ? (1 << W) : SAMPLES;                                      \
      #1;                                                                             \
      for (int n = 0; n < words; n++) begin                                           \
        din = EXHAUSTIVE ? W'(n) : {$urandom, $urandom};                              \
        if (n == 1 && !EXHAUSTIVE) din = '1;                                          \
        if (n == 0 && !EXHAUSTIVE) din = '0;                                          \
        flip = '0; #1;                                                                \
        if (dout !== din || sbe || dbe) begin                                         \
          errors++; if (errors < 10) $display("W=%0d clean data %h -> %h sbe %b dbe %b", W, din, dout, sbe, dbe); \
        end                                                                           \
        for (int a = 0; a < CW; a++) begin                                            \
          flip = '0; flip[a] = 1'b1; #1; checked++;                                   \
          if (dout !== din || !sbe || dbe) begin                                      \
            errors++; if (errors < 10) $display("W=%0d single %0d data %h -> %h sbe %b dbe %b", W, a, din, dout, sbe, dbe); \
          end                                                                         \
          for (int b = a + 1; b < CW; b++) begin                                      \
            flip = '0; flip[a] = 1'b1; flip[b] = 1'b1; #1; checked++;                 \
            if (sbe || !dbe) begin                                                    \
              errors++; if (errors < 10) $display("W=%0d double %0d,%0d data %h sbe %b dbe %b", W, a, b, din, sbe, dbe); \
            end                                                                       \
          end                                                                         \
        end                                                                           \
      end                                                                             \
      $display("DATA_W %0d: code %0d bits, %0d words, %0d error patterns checked", W, CW, words, checked); \
      finished++;                                                                     \
    end                                                                               \
  end

  `SECDED_CASE(11, 1, 0)
  `SECDED_CASE(15, 1, 0)
  `SECDED_CASE(64, 0, 300)

  initial begin
    if (secded_code_w(64) != 72 || secded_code_w(11) != 16 || secded_code_w(15) != 21
        || secded_code_w(15 + 0) != 21) begin
      errors++;
      $display("code width function wrong");
    end
    wait (finished == 3);
    if (errors == 0) $display("TEST tb_secded PASS");
    else             $display("TEST tb_secded FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
