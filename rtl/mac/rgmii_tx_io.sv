// =============================================================================
// rgmii_tx_io.sv : RGMII transmit DDR output cells
// =============================================================================

module rgmii_tx_io (
  input  logic       tx_clk,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // TXC leaves through the same cell type as its data, edge aligned, because
  // the PHY adds the transmit clock delay.
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (
      .D0   (tx_data[i]),
      .D1   (tx_data[i+4]),
      .SCLK (tx_clk),
      .RST  (1'b0),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F u_oddr_ctl (
    .D0   (tx_en),
    .D1   (tx_en ^ tx_er),
    .SCLK (tx_clk),
    .RST  (1'b0),
    .Q    (rgmii_tx_ctl)
  );

  ODDRX1F u_oddr_clk (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (tx_clk),
    .RST  (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
