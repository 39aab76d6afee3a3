// =============================================================================
// standin_top.sv : switch_top with the core tied off
// =============================================================================

module switch_top
  import switch_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_n,
  // RGMII, port i on bits 4i+3:4i
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  // PHY management
  output logic [7:0]  phy_rst_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  input  logic [1:0]  phy_int_n,
  // host
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  // LEDs
  output logic [7:0]  led_link,
  output logic [7:0]  led_act
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic       tx_clk, core_clk, reg_clk;
  logic       reg_rst, core_rst, stats_rst;
  logic       core_reset_req, bridge_idle, core_hold;
  logic [7:0] phy_reset, port_enable, phy_link;
  logic [7:0] rx_alive, port_down, port_rst;

  clock_reset clocks (
    .clk_ref        (clk_ref),
    .rst_n          (rst_n),
    .tx_clk         (tx_clk),
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .core_rst       (core_rst),
    .stats_rst      (stats_rst),
    .core_reset_req (core_reset_req),
    .bridge_idle    (bridge_idle),
    .core_hold      (core_hold),
    .core_write_busy    (1'b0),
    .core_reset_pending (),
    .phy_reset      (phy_reset),
    .phy_rst_n      (phy_rst_n),
    .port_enable    (port_enable),
    .phy_link       (phy_link),
    .rx_alive       (rx_alive),
    .port_down      (port_down),
    .port_rst       (port_rst)
  );

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  rx_word_t [7:0]  rx_word;
  logic [7:0]      rx_valid, rx_ready;
  tx_word_t [7:0]  tx_word;
  logic [7:0]      tx_valid, tx_ready;
  logic [7:0][7:0] cnt_fcs_err, cnt_len_err, cnt_overflow, cnt_pause, cnt_mac_ctrl;
  logic [7:0]      tx_active;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_port
    /* verilator lint_off PINCONNECTEMPTY */
    mac_port port (
      .rgmii_rxc    (rgmii_rxc[i]),
      .rgmii_rx_ctl (rgmii_rx_ctl[i]),
      .rgmii_rxd    (rgmii_rxd[4*i +: 4]),
      .rgmii_txc    (rgmii_txc[i]),
      .rgmii_tx_ctl (rgmii_tx_ctl[i]),
      .rgmii_txd    (rgmii_txd[4*i +: 4]),
      .tx_clk       (tx_clk),
      .core_clk     (core_clk),
      .port_rst     (port_rst[i]),
      .stats_rst    (stats_rst),
      .rx_clk_out   (),
      .rx_word      (rx_word[i]),
      .rx_valid     (rx_valid[i]),
      .rx_ready     (rx_ready[i]),
      .tx_word      (tx_word[i]),
      .tx_valid     (tx_valid[i]),
      .tx_ready     (tx_ready[i]),
      .rx_alive     (rx_alive[i]),
      .cnt_fcs_err  (cnt_fcs_err[i]),
      .cnt_len_err  (cnt_len_err[i]),
      .cnt_overflow (cnt_overflow[i]),
      .cnt_pause    (cnt_pause[i]),
      .cnt_mac_ctrl (cnt_mac_ctrl[i]),
      .cnt_tx_sent  (),
      .tx_active    (tx_active[i])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // ---------------------------------------------------------------------------
  // Core tied off
  // ---------------------------------------------------------------------------
  assign rx_ready = '1;
  assign tx_valid = '0;
  assign tx_word  = '0;

  // ---------------------------------------------------------------------------
  // Host side
  // ---------------------------------------------------------------------------
  logic        spi_req_valid, spi_req_write, spi_rsp_valid, spi_rsp_late, spi_miso_bit;
  logic [15:0] spi_req_addr;
  logic [31:0] spi_req_wdata, spi_rsp_rdata;

  spi_slave spi (
    .clk       (reg_clk),
    .rst       (reg_rst),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso_bit),
    .req_valid (spi_req_valid),
    .req_write (spi_req_write),
    .req_addr  (spi_req_addr),
    .req_wdata (spi_req_wdata),
    .rsp_valid (spi_rsp_valid),
    .rsp_rdata (spi_rsp_rdata),
    .rsp_late  (spi_rsp_late)
  );

  // MISO is released whenever the chip select is high.
  assign spi_miso = spi_cs_n ? 1'bz : spi_miso_bit;

  logic        bus_valid, bus_write, bus_done, regs_ready;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic        core_irq, irq;
  logic [7:0]  port_up, rx_toggle;
  logic        mdio_start, mdio_read, mdio_bus, mdio_busy, mdio_done, poll_enable;
  logic [4:0]  mdio_phy, mdio_reg, poll_base_left, poll_base_right;
  logic [15:0] mdio_wdata, mdio_rdata;

  reg_bus registers (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .req_valid       (spi_req_valid),
    .req_write       (spi_req_write),
    .req_addr        (spi_req_addr),
    .req_wdata       (spi_req_wdata),
    .rsp_valid       (spi_rsp_valid),
    .rsp_rdata       (spi_rsp_rdata),
    .rsp_late        (spi_rsp_late),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .core_bus_valid  (bus_valid),
    .core_bus_write  (bus_write),
    .core_bus_addr   (bus_addr),
    .core_bus_wdata  (bus_wdata),
    .core_bus_done   (bus_done),
    .core_bus_rdata  (bus_rdata),
    .core_reset_req  (core_reset_req),
    .core_hold       (core_hold),
    .bridge_idle     (bridge_idle),
    .core_init_done  (regs_ready),
    .core_irq        (core_irq),
    .rx_alive        (rx_alive),
    .port_down       (port_down),
    .port_enable     (port_enable),
    .phy_reset       (phy_reset),
    .phy_link        (phy_link),
    .port_up         (port_up),
    .mdio_start      (mdio_start),
    .mdio_read       (mdio_read),
    .mdio_bus        (mdio_bus),
    .mdio_phy        (mdio_phy),
    .mdio_reg        (mdio_reg),
    .mdio_wdata      (mdio_wdata),
    .mdio_busy       (mdio_busy),
    .mdio_done       (mdio_done),
    .mdio_rdata      (mdio_rdata),
    .poll_enable     (poll_enable),
    .poll_base_left  (poll_base_left),
    .poll_base_right (poll_base_right),
    .irq             (irq)
  );

  assign irq_n = ~irq;

  // The core side of the bridge answers every access in the next cycle.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) bus_done <= 1'b0;
    else          bus_done <= bus_valid;

  assign bus_rdata  = '0;
  assign regs_ready = 1'b1;
  assign core_irq   = 1'b0;
  assign rx_toggle  = '0;

  logic [1:0] mdio_drive_low;

  mdio_master mdio_buses (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .mdc             (mdc),
    .mdio_drive_low  (mdio_drive_low),
    .mdio_in         (mdio),
    .cmd_start       (mdio_start),
    .cmd_read        (mdio_read),
    .cmd_bus         (mdio_bus),
    .cmd_phy         (mdio_phy),
    .cmd_reg         (mdio_reg),
    .cmd_wdata       (mdio_wdata),
    .cmd_busy        (mdio_busy),
    .cmd_done        (mdio_done),
    .cmd_rdata       (mdio_rdata),
    .poll_enable     (poll_enable),
    .poll_base_left  (poll_base_left),
    .poll_base_right (poll_base_right),
    .phy_link        (phy_link)
  );

  // Open drain, the board pulls MDIO up.
  assign mdio[0] = mdio_drive_low[0] ? 1'b0 : 1'bz;
  assign mdio[1] = mdio_drive_low[1] ? 1'b0 : 1'bz;

  led_driver leds (
    .clk       (reg_clk),
    .rst       (reg_rst),
    .port_up   (port_up),
    .rx_toggle (rx_toggle),
    .tx_toggle (tx_active),
    .led_link  (led_link),
    .led_act   (led_act)
  );

  // The PHY interrupts have no register, the link poll finds every change.
  logic unused_phy_int;
  assign unused_phy_int = &phy_int_n;

endmodule
