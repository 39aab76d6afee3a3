// =============================================================================
// tb_switch_top_ivl.sv : four-state run of switch_top after reset
// =============================================================================

`timescale 1ns / 1ps

module tb_switch_top_ivl;

  // Reset and check window
  localparam realtime RESET_LOW   = 1000.0;
  localparam realtime SETTLE      = 2000.0;    // PLL lock at 50 reference edges, then the synchronizers
  localparam realtime CHECK_SPAN  = 50000.0;
  localparam realtime SPI_START   = 10000.0;   // after the check window opens
  localparam realtime SPI_HALF    = 40.0;      // 12.5 MHz
  localparam realtime SIM_LIMIT   = 200000.0;

  localparam logic [31:0] DEVICE_ID = 32'h4A45_5453;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic        clk_ref = 1'b0;
  logic        rst_n   = 1'b0;
  logic [7:0]  rgmii_rxc    = '0;
  logic [7:0]  rgmii_rx_ctl = '0;
  logic [31:0] rgmii_rxd    = '0;
  wire  [7:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [7:0]  phy_rst_n;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  logic [1:0]  phy_int_n = 2'b11;
  logic        spi_sck  = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq_n;
  wire  [7:0]  led_link, led_act;

  // Board pull-ups on both MDIO lines
  pullup (mdio[0]);
  pullup (mdio[1]);

  switch_top dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #20.0 clk_ref = ~clk_ref;

  // Receive clocks at 125 MHz, each port with its own phase
  for (genvar i = 0; i < 8; i++) begin : g_rxc
    initial begin
      #(0.7 * i + 0.3);
      forever #4.0 rgmii_rxc[i] = ~rgmii_rxc[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  localparam int SIGNALS = 11;

  string  names [SIGNALS] = '{"rgmii_txc", "rgmii_tx_ctl", "rgmii_txd", "phy_rst_n", "mdc",
                              "mdio", "spi_miso released", "spi_miso driven", "irq_n",
                              "led_link", "led_act"};
  integer bad_samples [SIGNALS];
  integer samples = 0;
  integer txc_edges = 0;
  integer passed = 0, failed = 0;
  logic   checking = 1'b0;

  task automatic flag(input int index, input logic bad);
    if (bad) begin
      if (bad_samples[index] == 0)
        $display("FAIL %t: %s unknown (txd %h tx_ctl %b txc %b miso %b mdio %b)", $realtime,
                 names[index], rgmii_txd, rgmii_tx_ctl, rgmii_txc, spi_miso, mdio);
      $fflush();
      bad_samples[index] = bad_samples[index] + 1;
    end
  endtask

  // X on a vector shows as X in its reduction, Z as X too
  task automatic sample();
    samples = samples + 1;
    flag(0,  ^rgmii_txc    === 1'bx);
    flag(1,  ^rgmii_tx_ctl === 1'bx);
    flag(2,  ^rgmii_txd    === 1'bx);
    flag(3,  ^phy_rst_n    === 1'bx);
    flag(4,  ^mdc          === 1'bx);
    flag(5,  ^mdio         === 1'bx);
    flag(6,  spi_cs_n && spi_miso !== 1'bz);
    flag(7,  !spi_cs_n && ^spi_miso === 1'bx);
    flag(8,  ^irq_n        === 1'bx);
    flag(9,  ^led_link     === 1'bx);
    flag(10, ^led_act      === 1'bx);
  endtask

  // Sample on every edge of each pin clock, and on a 1 ns grid to catch the
  // core_clk and reg_clk edges, which have no pin.
  // The grid is offset by half a step, so it never meets a pin change of the
  // testbench in the same time step.
  always @(clk_ref or rgmii_rxc or rgmii_txc) if (checking) #0.01 sample();

  initial begin
    #0.5;
    forever #1.0 if (checking) sample();
  end

  always @(posedge rgmii_txc[0]) if (checking) txc_edges = txc_edges + 1;

  task automatic check(input logic ok, input string name);
    if (ok === 1'b1) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("FAIL %t: %s", $realtime, name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // SPI host, mode 0, MISO taken at each rising SCK edge
  // ---------------------------------------------------------------------------
  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] out_bits;
    logic [63:0] in_bits;
    out_bits = {8'h03, address, 8'h00, 32'h0};
    spi_cs_n = 1'b0;
    for (int b = 63; b >= 0; b--) begin
      spi_mosi = out_bits[b];
      #(SPI_HALF);
      spi_sck    = 1'b1;
      in_bits[b] = spi_miso;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    data = in_bits[31:0];
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [31:0] id;
  integer      check_ns = int'(CHECK_SPAN);

  initial begin
    $timeformat(-9, 2, " ns", 0);
    for (int k = 0; k < SIGNALS; k++) bad_samples[k] = 0;

    // The netlist run takes a shorter window
    if ($value$plusargs("check_ns=%d", check_ns))
      $display("check window set to %0d ns", check_ns);

    #(RESET_LOW) rst_n = 1'b1;
    #(SETTLE) checking = 1'b1;
    $display("check window opens at %t", $realtime);

    #(SPI_START) spi_read(16'h0000, id);
    $display("DEVICE_ID read 0x%h", id);

    #(RESET_LOW + SETTLE + check_ns - $realtime);
    checking = 1'b0;

    for (int k = 0; k < SIGNALS; k++)
      check(bad_samples[k] == 0, $sformatf("%s known after reset (%0d of %0d samples unknown)",
                                           names[k], bad_samples[k], samples));
    check(txc_edges > 1000, $sformatf("rgmii_txc running (%0d edges)", txc_edges));
    check(id === DEVICE_ID, $sformatf("DEVICE_ID reads 0x%h", id));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state run failed");
    $finish;
  end

  // Progress lines, to measure the speed of slow runs
  initial
    if ($test$plusargs("progress"))
      forever begin
        #1000.0 $display("progress %t", $realtime);
        $fflush();
      end

  initial begin
    #(SIM_LIMIT);
    $display("FAIL %t: simulation time limit", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "four-state run timed out");
  end

endmodule
