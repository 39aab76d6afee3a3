// =============================================================================
// trellis_ff_ivl.sv : ECP5 TRELLIS_FF without generate blocks
// =============================================================================

`timescale 1ns / 1ps

// The library model selects its modes with generate blocks, and Icarus 13
// elaborates those in time quadratic in the number of instances, so the modes
// are selected here by constant expressions. Q has no initial value, so a flop
// without a reset starts at X.
module TRELLIS_FF (input CLK, LSR, CE, DI, M, output reg Q);
  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  wire muxce  = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;
  wire muxlsr = (LSRMUX == "INV") ? ~LSR : LSR;
  wire muxclk = (CLKMUX == "INV") ? ~CLK : CLK;
  wire srval  = (LSRMODE == "PRLD") ? M : (REGSET == "SET");

  // A synchronous set or reset never raises the asynchronous event
  wire async_lsr = (SRMODE == "ASYNC") ? muxlsr : 1'b0;

  always @(posedge muxclk or posedge async_lsr)
    if (muxlsr)
      Q <= srval;
    else if (muxce)
      Q <= DI;
endmodule
