// =============================================================================
// ehxplll_model.sv : behavioral ECP5 EHXPLLL for simulation
// =============================================================================

`timescale 1ns / 1ps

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

  // Reference edges counted before LOCK rises, after power-up or RST.
  localparam int LOCK_CYCLES = 50;

  // ---------------------------------------------------------------------------
  // Divider plan
  // ---------------------------------------------------------------------------
  // The feedback output runs at f_ref * CLKFB_DIV / CLKI_DIV and the VCO at
  // that times the feedback output's own divider.
  function automatic int feedback_div();
    if (FEEDBK_PATH == "CLKOS")  return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  localparam int FB_DIV = feedback_div();

  // Phase in eighths of a VCO period. A coarse phase of DIV - 1 is no shift.
  function automatic int phase_eighths(input int div, input int cphase, input int fphase);
    int eighths = (cphase - div + 1) * 8 + fphase;
    if (div < 1) return 0;
    while (eighths < 0) eighths += 8 * div;
    return eighths % (8 * div);
  endfunction

  localparam int OP_PHASE  = phase_eighths(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
  localparam int OS_PHASE  = phase_eighths(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
  localparam int OS2_PHASE = phase_eighths(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  localparam int OS3_PHASE = phase_eighths(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

  localparam logic [3:0] ENABLES = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                    CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  // ---------------------------------------------------------------------------
  // Lock
  // ---------------------------------------------------------------------------
  logic [7:0] lock_count = '0;
  logic       locked     = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      lock_count <= '0;
      locked     <= 1'b0;
    end else if (lock_count == LOCK_CYCLES[7:0]) begin
      locked     <= 1'b1;
    end else begin
      lock_count <= lock_count + 8'd1;
    end
  end

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  wire [3:0] raw;

`ifdef VERILATOR
  // The C++ testbench drives the four outputs as ports of tb_top, with edge
  // times computed from the dividers it receives here, so the event loop never
  // needs timing control inside the model.
  import "DPI-C" function void tb_pll_config(
    input int clki_div, input int clkfb_div, input int feedback_div,
    input int op_div, input int os_div, input int os2_div, input int os3_div,
    input int op_phase, input int os_phase, input int os2_phase, input int os3_phase,
    input int enables);

  initial tb_pll_config(CLKI_DIV, CLKFB_DIV, FB_DIV,
                        CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV,
                        OP_PHASE, OS_PHASE, OS2_PHASE, OS3_PHASE,
                        int'(ENABLES));

  assign raw = {tb_top.pll_clkos3, tb_top.pll_clkos2, tb_top.pll_clkos, tb_top.pll_clkop};
`else
  // Event-driven form for simulators with timing control, reference assumed
  // at 25 MHz.
  localparam realtime VCO_PERIOD = 40.0ns * CLKI_DIV / (CLKFB_DIV * FB_DIV);

  logic [3:0] gen = '0;

  task automatic run_output(input int index, input int div, input int phase);
    #(VCO_PERIOD * phase / 8.0);
    forever begin
      gen[index] = 1'b1;
      #(VCO_PERIOD * div / 2.0);
      gen[index] = 1'b0;
      #(VCO_PERIOD * div / 2.0);
    end
  endtask

  initial fork
    run_output(0, CLKOP_DIV,  OP_PHASE);
    run_output(1, CLKOS_DIV,  OS_PHASE);
    run_output(2, CLKOS2_DIV, OS2_PHASE);
    run_output(3, CLKOS3_DIV, OS3_PHASE);
  join

  assign raw = gen;
`endif

  // Outputs stop low while RST is high.
  wire [3:0] gated = raw & ENABLES & {4{~RST}};

  assign CLKOP  = gated[0];
  assign CLKOS  = gated[1];
  assign CLKOS2 = gated[2];
  assign CLKOS3 = gated[3];

endmodule
