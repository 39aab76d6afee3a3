// =============================================================================
// clock_reset.sv : PLL, domain resets, port down and port resets
// =============================================================================

module clock_reset (
  input  logic       clk_ref,            // 25 MHz
  input  logic       rst_n,              // board reset pin
  // clocks
  output logic       tx_clk,             // 125 MHz
  output logic       core_clk,           // 93.75 MHz
  output logic       reg_clk,            // 50 MHz
  // domain resets
  output logic       reg_rst,
  output logic       core_rst,
  output logic [7:0] core_rst_unit,      // copies of core_rst, one a unit group
  output logic       stats_rst,          // board reset only, released in core_clk
  // core reset control, reg_clk
  input  logic       core_reset_req,
  input  logic       bridge_idle,
  output logic       core_hold,
  // kept-table writes, core_clk
  input  logic       core_write_busy,    // a taken host write not yet written whole
  output logic       core_reset_pending, // take no new host write
  // PHY resets
  input  logic [7:0] phy_reset,          // reg_clk
  output logic [7:0] phy_rst_n,
  // port state
  input  logic [7:0] port_enable,        // reg_clk
  input  logic [7:0] phy_link,           // reg_clk
  input  logic [7:0] rx_alive,           // core_clk
  output logic [7:0] port_down,          // core_clk
  output logic [7:0] port_rst            // core_clk
);

  localparam int PORT_RESET_CYCLES = 32;

  // core_regs takes the TX FIFO flush count 15 cycles into a port reset
  if (PORT_RESET_CYCLES < 16) begin : g_reset_length
    $error("clock_reset: port reset shorter than the TX FIFO flush count needs");
  end

  // ---------------------------------------------------------------------------
  // PLL
  // ---------------------------------------------------------------------------
  // VCO 750 MHz = 25 MHz / 1 * 5 * 6, feedback from CLKOP.
  logic pll_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (8),
    .CLKOS_CPHASE    (7),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (15),
    .CLKOS2_CPHASE   (14),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("DISABLED")
  ) pll (
    .CLKI         (clk_ref),
    .CLKFB        (tx_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_clk),
    .CLKOS        (core_clk),
    .CLKOS2       (reg_clk),
    .CLKOS3       (),
    .LOCK         (pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------
  logic board_rst, system_rst;

  assign board_rst  = ~rst_n;
  assign system_rst = board_rst | ~pll_locked;

  host_reset_sync reg_reset_sync (
    .clk(reg_clk), .rst_in(system_rst), .rst_out(reg_rst));

  host_reset_sync stats_reset_sync (
    .clk(core_clk), .rst_in(board_rst), .rst_out(stats_rst));

  // The core stays in reset until the bridge has dropped its request toggle
  // to the acknowledge reset value, so no request is replayed afterwards.
  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst)
      core_hold <= 1'b1;
    else if (core_reset_req)
      core_hold <= 1'b1;
    else if (bridge_idle)
      core_hold <= 1'b0;

  // The core reset is raised and released on a core_clk edge, so a flop that
  // it clears changes just after an edge, and every write of a kept table,
  // gated with it, is held off from the next edge on by a timed path. A host
  // write that a unit has taken and not yet written whole holds the reset off
  // until it is, and the reset rises at the latest when it has been pending
  // for RESET_WAIT cycles, which also brings it out of unknown states. The
  // last stage clears about 8,000 flops, so it is built once for each group
  // of units, and flow/synth.tcl keeps the copies from being merged. Every
  // copy loads the same term, so the copies always agree.
  localparam int RESET_WAIT = 12;

  logic                  core_reset_in, core_reset_next;
  (* async_reg = "true" *) logic core_reset_sync;
  logic [RESET_WAIT-1:0] core_reset_age;

  assign core_reset_in = system_rst | core_hold;

  always_ff @(posedge core_clk or posedge core_reset_in)
    if (core_reset_in)
      core_reset_sync <= 1'b1;
    else
      core_reset_sync <= 1'b0;

  initial begin
    core_reset_pending = 1'b1;
    core_reset_age     = '1;
  end

  always_ff @(posedge core_clk) begin
    core_reset_pending <= core_reset_sync;
    core_reset_age     <= {core_reset_age[RESET_WAIT-2:0], core_reset_pending};
  end

  assign core_reset_next = core_reset_age[RESET_WAIT-1]
                        || core_reset_pending && (core_rst_unit[0] || !core_write_busy);

  for (genvar u = 0; u < 8; u++) begin : g_core_reset
    // verilator lint_off SYNCASYNCNET
    logic copy;
    // verilator lint_on SYNCASYNCNET

    initial
      copy = 1'b1;

    always_ff @(posedge core_clk)
      copy <= core_reset_next;

    assign core_rst_unit[u] = copy;
  end

  assign core_rst = core_rst_unit[0];

`ifndef SYNTHESIS
  // The age limit must never cut a host write short
  age_after_write: assert property (@(posedge core_clk)
    core_reset_age[RESET_WAIT-1] && !core_rst |-> !core_write_busy)
    else $error("clock_reset: core reset forced by its age during a host write");
`endif

  // PHY resets
  always_ff @(posedge reg_clk or posedge board_rst)
    if (board_rst)
      phy_rst_n <= '0;
    else
      phy_rst_n <= ~phy_reset;

  // ---------------------------------------------------------------------------
  // Port down and port resets
  // ---------------------------------------------------------------------------
  logic [7:0] enable_seen, link_seen, raw_down;

  host_sync #(.WIDTH(16)) sync_port_state (
    .clk(core_clk), .rst(core_rst), .d({port_enable, phy_link}), .q({enable_seen, link_seen}));

  assign raw_down = ~enable_seen | ~link_seen | ~rx_alive;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic [5:0] up_count;

    // A port reset lasts at least PORT_RESET_CYCLES and ends that long after
    // the port came up, and the port counts as down until it ends.
    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        up_count     <= '0;
        port_rst[p]  <= 1'b1;
        port_down[p] <= 1'b1;
      end else begin
        if (raw_down[p])
          up_count <= '0;
        else if (up_count != 6'(PORT_RESET_CYCLES))
          up_count <= up_count + 6'd1;
        port_rst[p]  <= raw_down[p] | (up_count != 6'(PORT_RESET_CYCLES));
        port_down[p] <= raw_down[p] | port_rst[p];
      end
  end

endmodule
