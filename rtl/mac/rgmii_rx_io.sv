// =============================================================================
// rgmii_rx_io.sv : RGMII receive DDR input cells
// =============================================================================

module rgmii_rx_io (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [7:0] rx_data,
  output logic       rx_dv,
  output logic       rx_er
);

  // Q0 holds the sample of the rising edge and Q1 that of the falling edge
  // after it, both presented on the next rising edge, so one pair is a byte.
  logic [3:0] rxd_rise, rxd_fall;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_iddr (
      .D    (rgmii_rxd[i]),
      .SCLK (rgmii_rxc),
      .RST  (1'b0),
      .Q0   (rxd_rise[i]),
      .Q1   (rxd_fall[i])
    );
  end

  IDDRX1F u_iddr_ctl (
    .D    (rgmii_rx_ctl),
    .SCLK (rgmii_rxc),
    .RST  (1'b0),
    .Q0   (ctl_rise),
    .Q1   (ctl_fall)
  );

  always_ff @(posedge rgmii_rxc) begin
    rx_data <= {rxd_fall, rxd_rise};
    rx_dv   <= ctl_rise;
    rx_er   <= ctl_rise ^ ctl_fall;
  end

endmodule
