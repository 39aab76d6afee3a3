// =============================================================================
// tb_top.sv : pin wrapper of switch_top for the C++ testbench
// =============================================================================

`timescale 1ns / 1ps

module tb_top (
  input  logic        clk_ref,
  input  logic        rst_n,

  // PLL outputs, read by the EHXPLLL model
  input  logic        pll_clkop,
  input  logic        pll_clkos,
  input  logic        pll_clkos2,
  input  logic        pll_clkos3,

  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic [7:0]  phy_rst_n,

  // MDIO, pulled up, with the PHY side as an open-drain pull-down
  output logic [1:0]  mdc,
  input  logic [1:0]  mdio_phy_low,
  output logic [1:0]  mdio_level,
  input  logic [1:0]  phy_int_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic [7:0]  led_link,
  output logic [7:0]  led_act
);

  tri1 [1:0] mdio;

  assign mdio[0]    = mdio_phy_low[0] ? 1'b0 : 1'bz;
  assign mdio[1]    = mdio_phy_low[1] ? 1'b0 : 1'bz;
  assign mdio_level = mdio;

  switch_top u_dut (
    .clk_ref      (clk_ref),
    .rst_n        (rst_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_rst_n    (phy_rst_n),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_int_n    (phy_int_n),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .irq_n        (irq_n),
    .led_link     (led_link),
    .led_act      (led_act)
  );

endmodule
