// =============================================================================
// switch_top_host.sv : stand-in top with the real host units
// =============================================================================

`timescale 1ns / 1ps

module switch_top (
  input  logic        clk_ref,
  input  logic        rst_n,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic [7:0]  phy_rst_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  input  logic [1:0]  phy_int_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic [7:0]  led_link,
  output logic [7:0]  led_act
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic tx_clk, core_clk, reg_clk, pll_lock;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (6),
    .CLKOP_CPHASE  (5),
    .CLKOS_DIV     (8),
    .CLKOS_CPHASE  (7),
    .CLKOS2_DIV    (15),
    .CLKOS2_CPHASE (14),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .FEEDBK_PATH   ("CLKOP")
  ) u_pll (
    .CLKI (clk_ref), .CLKFB (tx_clk),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (tx_clk), .CLKOS (core_clk), .CLKOS2 (reg_clk), .CLKOS3 (),
    .LOCK (pll_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  wire board_rst = ~rst_n | ~pll_lock;
  logic tx_rst, reg_rst, core_rst, core_reset_req;

  host_reset_sync u_tx_rst   (.clk (tx_clk),   .rst_in (board_rst),                  .rst_out (tx_rst));
  host_reset_sync u_reg_rst  (.clk (reg_clk),  .rst_in (board_rst),                  .rst_out (reg_rst));
  host_reset_sync u_core_rst (.clk (core_clk), .rst_in (board_rst | core_reset_req), .rst_out (core_rst));

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 8; i++) begin : g_port
    standin_port u_port (
      .board_rst    (board_rst),
      .tx_clk       (tx_clk),
      .tx_rst       (tx_rst),
      .corrupt      (1'b0),
      .rgmii_rxc    (rgmii_rxc[i]),
      .rgmii_rx_ctl (rgmii_rx_ctl[i]),
      .rgmii_rxd    (rgmii_rxd[4*i +: 4]),
      .rgmii_txc    (rgmii_txc[i]),
      .rgmii_tx_ctl (rgmii_tx_ctl[i]),
      .rgmii_txd    (rgmii_txd[4*i +: 4])
    );
  end

  // ---------------------------------------------------------------------------
  // Host units
  // ---------------------------------------------------------------------------
  logic        req_valid, req_write, rsp_valid, rsp_late;
  logic [15:0] req_addr;
  logic [31:0] req_wdata, rsp_rdata;
  logic        core_bus_valid, core_bus_write, core_bus_done;
  logic [15:0] core_bus_addr;
  logic [31:0] core_bus_wdata;
  logic [7:0]  phy_reset, phy_link, port_up, port_enable;
  logic        mdio_start, mdio_read, mdio_bus, mdio_busy, mdio_done;
  logic [4:0]  mdio_phy, mdio_reg, poll_base_left, poll_base_right;
  logic [15:0] mdio_wdata, mdio_rdata;
  logic        poll_enable, irq;
  logic [1:0]  mdio_drive_low;

  spi_slave u_spi (
    .clk (reg_clk), .rst (reg_rst),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .req_valid, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_rdata, .rsp_late
  );

  reg_bus u_regs (
    .clk (reg_clk), .rst (reg_rst),
    .req_valid, .req_write, .req_addr, .req_wdata, .rsp_valid, .rsp_rdata, .rsp_late,
    .core_clk, .core_rst,
    .core_bus_valid, .core_bus_write, .core_bus_addr, .core_bus_wdata,
    .core_bus_done, .core_bus_rdata (32'd0),
    .core_reset_req, .core_hold (1'b0), .bridge_idle (),
    .core_init_done (1'b1), .core_irq (1'b0), .rx_alive (8'hFF), .port_down (8'h00),
    .port_enable, .phy_reset, .phy_link, .port_up,
    .mdio_start, .mdio_read, .mdio_bus, .mdio_phy, .mdio_reg, .mdio_wdata,
    .mdio_busy, .mdio_done, .mdio_rdata,
    .poll_enable, .poll_base_left, .poll_base_right,
    .irq
  );

  // core side of the bridge answers every access the next cycle
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) core_bus_done <= 1'b0;
    else          core_bus_done <= core_bus_valid;

  mdio_master u_mdio (
    .clk (reg_clk), .rst (reg_rst),
    .mdc, .mdio_drive_low, .mdio_in (mdio),
    .cmd_start (mdio_start), .cmd_read (mdio_read), .cmd_bus (mdio_bus),
    .cmd_phy (mdio_phy), .cmd_reg (mdio_reg), .cmd_wdata (mdio_wdata),
    .cmd_busy (mdio_busy), .cmd_done (mdio_done), .cmd_rdata (mdio_rdata),
    .poll_enable, .poll_base_left, .poll_base_right, .phy_link
  );

  assign mdio[0]   = mdio_drive_low[0] ? 1'b0 : 1'bz;
  assign mdio[1]   = mdio_drive_low[1] ? 1'b0 : 1'bz;
  assign phy_rst_n = ~phy_reset;
  assign irq_n     = ~irq;
  assign led_link  = port_up;
  assign led_act   = '0;

endmodule
