// =============================================================================
// lint_cells.sv : ECP5 PLL stand-in for lint only
// =============================================================================

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter int CLKI_DIV         = 1,
  parameter int CLKFB_DIV        = 1,
  parameter int CLKOP_DIV        = 8,
  parameter int CLKOS_DIV        = 8,
  parameter int CLKOS2_DIV       = 8,
  parameter int CLKOS3_DIV       = 8,
  parameter     CLKOP_ENABLE     = "ENABLED",
  parameter     CLKOS_ENABLE     = "DISABLED",
  parameter     CLKOS2_ENABLE    = "DISABLED",
  parameter     CLKOS3_ENABLE    = "DISABLED",
  parameter int CLKOP_CPHASE     = 0,
  parameter int CLKOS_CPHASE     = 0,
  parameter int CLKOS2_CPHASE    = 0,
  parameter int CLKOS3_CPHASE    = 0,
  parameter int CLKOP_FPHASE     = 0,
  parameter int CLKOS_FPHASE     = 0,
  parameter int CLKOS2_FPHASE    = 0,
  parameter int CLKOS3_FPHASE    = 0,
  parameter     FEEDBK_PATH      = "CLKOP",
  parameter     CLKOP_TRIM_POL   = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter     CLKOS_TRIM_POL   = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter     OUTDIVIDER_MUXA  = "DIVA",
  parameter     OUTDIVIDER_MUXB  = "DIVB",
  parameter     OUTDIVIDER_MUXC  = "DIVC",
  parameter     OUTDIVIDER_MUXD  = "DIVD",
  parameter int PLL_LOCK_MODE    = 0,
  parameter int PLL_LOCK_DELAY   = 200,
  parameter     STDBY_ENABLE     = "DISABLED",
  parameter     REFIN_RESET      = "DISABLED",
  parameter     SYNC_ENABLE      = "DISABLED",
  parameter     INT_LOCK_STICKY  = "ENABLED",
  parameter     DPHASE_SOURCE    = "DISABLED",
  parameter     PLLRST_ENA       = "DISABLED",
  parameter     INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  assign CLKOP    = CLKI;
  assign CLKOS    = CLKI;
  assign CLKOS2   = CLKI;
  assign CLKOS3   = CLKI;
  assign LOCK     = 1'b1;
  assign INTLOCK  = 1'b1;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKFB;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
