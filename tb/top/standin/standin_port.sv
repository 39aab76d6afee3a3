// =============================================================================
// standin_port.sv : stand-in port, RGMII receive looped to transmit
// =============================================================================

`timescale 1ns / 1ps

module standin_port (
  input  logic       board_rst,
  input  logic       tx_clk,
  input  logic       tx_rst,
  input  logic       corrupt,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  logic       rx_clk;
  logic [1:0] rx_rst_q;
  assign rx_clk = rgmii_rxc;

  always_ff @(posedge rx_clk or posedge board_rst)
    if (board_rst) rx_rst_q <= '1;
    else           rx_rst_q <= {rx_rst_q[0], 1'b0};
  wire rx_rst = rx_rst_q[1];

  // receive DDR
  logic [4:0] rise_bits, fall_bits;
  for (genvar b = 0; b < 5; b++) begin : g_iddr
    IDDRX1F u_iddr (
      .D    (b == 4 ? rgmii_rx_ctl : rgmii_rxd[b]),
      .SCLK (rx_clk), .RST (rx_rst),
      .Q0   (rise_bits[b]), .Q1 (fall_bits[b])
    );
  end

  wire       rx_dv   = rise_bits[4];
  wire [7:0] rx_byte = {fall_bits[3:0], rise_bits[3:0]};

  // frame buffer, committed per frame
  logic [8:0]  buffer [4096];
  logic [11:0] write_ptr, commit_ptr;
  logic [7:0]  held_byte;
  logic        held_valid;
  logic [1:0]  fault_sync;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) fault_sync <= '0;
    else        fault_sync <= {fault_sync[0], corrupt};

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      write_ptr  <= '0;
      commit_ptr <= '0;
      held_valid <= 1'b0;
      held_byte  <= '0;
    end else begin
      if (rx_dv) begin
        held_byte  <= rx_byte;
        held_valid <= 1'b1;
      end else begin
        held_valid <= 1'b0;
      end

      if (held_valid) begin
        write_ptr <= write_ptr + 12'd1;
        if (!rx_dv) commit_ptr <= write_ptr + 12'd1;
      end
    end

  // Fault injection flips bit 0 of the last byte, so the FCS fails.
  always_ff @(posedge rx_clk)
    if (held_valid)
      buffer[write_ptr] <= {~rx_dv, held_byte ^ {7'd0, ~rx_dv & fault_sync[1]}};

  // commit pointer into tx_clk
  logic [11:0] commit_gray, gray_sync1, gray_sync2, commit_tx;
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) commit_gray <= '0;
    else        commit_gray <= commit_ptr ^ (commit_ptr >> 1);

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) {gray_sync2, gray_sync1} <= '0;
    else        {gray_sync2, gray_sync1} <= {gray_sync1, commit_gray};

  always_comb begin
    commit_tx[11] = gray_sync2[11];
    for (int k = 10; k >= 0; k--) commit_tx[k] = commit_tx[k+1] ^ gray_sync2[k];
  end

  // transmit
  logic [11:0] read_ptr;
  logic [3:0]  gap;
  logic        tx_en;
  logic [7:0]  tx_byte;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      read_ptr <= '0;
      gap      <= '0;
      tx_en    <= 1'b0;
      tx_byte  <= '0;
    end else if (gap != 0) begin
      gap   <= gap - 4'd1;
      tx_en <= 1'b0;
    end else if (read_ptr != commit_tx) begin
      tx_en    <= 1'b1;
      tx_byte  <= buffer[read_ptr][7:0];
      read_ptr <= read_ptr + 12'd1;
      if (buffer[read_ptr][8]) gap <= 4'd12;
    end else begin
      tx_en <= 1'b0;
    end

  ODDRX1F u_oddr_clk (.SCLK (tx_clk), .RST (tx_rst), .D0 (1'b1), .D1 (1'b0), .Q (rgmii_txc));
  ODDRX1F u_oddr_ctl (.SCLK (tx_clk), .RST (tx_rst), .D0 (tx_en), .D1 (tx_en), .Q (rgmii_tx_ctl));
  for (genvar b = 0; b < 4; b++) begin : g_oddr
    ODDRX1F u_oddr (
      .SCLK (tx_clk), .RST (tx_rst),
      .D0 (tx_byte[b]), .D1 (tx_byte[b+4]), .Q (rgmii_txd[b])
    );
  end

endmodule
