// =============================================================================
// switch_top.sv : testbench stand-in, RGMII loopback and small register file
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
    .CLKOS_DIV     (8),
    .CLKOS2_DIV    (15),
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

  logic [1:0] tx_rst_q, reg_rst_q;
  always_ff @(posedge tx_clk or posedge board_rst)
    if (board_rst) tx_rst_q <= '1;
    else           tx_rst_q <= {tx_rst_q[0], 1'b0};
  always_ff @(posedge reg_clk or posedge board_rst)
    if (board_rst) reg_rst_q <= '1;
    else           reg_rst_q <= {reg_rst_q[0], 1'b0};

  wire tx_rst  = tx_rst_q[1];
  wire reg_rst = reg_rst_q[1];

  logic [31:0] fault_mask;

  // ---------------------------------------------------------------------------
  // Ports: store and forward loopback
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 8; i++) begin : g_port
    standin_port u_port (
      .board_rst    (board_rst),
      .tx_clk       (tx_clk),
      .tx_rst       (tx_rst),
      .corrupt      (fault_mask[i]),
      .rgmii_rxc    (rgmii_rxc[i]),
      .rgmii_rx_ctl (rgmii_rx_ctl[i]),
      .rgmii_rxd    (rgmii_rxd[4*i +: 4]),
      .rgmii_txc    (rgmii_txc[i]),
      .rgmii_tx_ctl (rgmii_tx_ctl[i]),
      .rgmii_txd    (rgmii_txd[4*i +: 4])
    );
  end

  // ---------------------------------------------------------------------------
  // SPI slave, oversampled in reg_clk
  // ---------------------------------------------------------------------------
  logic [2:0]  sck_sync;
  logic [1:0]  cs_sync, mosi_sync;
  logic [6:0]  bit_count;
  logic [31:0] shift_in, read_data;
  logic [7:0]  command;
  logic [15:0] address;
  logic        miso_q;
  logic        bus_write;
  logic [31:0] write_data;

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      sck_sync  <= '0;
      cs_sync   <= '1;
      mosi_sync <= '0;
    end else begin
      sck_sync  <= {sck_sync[1:0], spi_sck};
      cs_sync   <= {cs_sync[0], spi_cs_n};
      mosi_sync <= {mosi_sync[0], spi_mosi};
    end

  wire sck_rise = sck_sync[1] & ~sck_sync[2];
  wire mosi_bit = mosi_sync[1];

  // MISO is launched on the detected edge that samples the previous bit.
  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      bit_count <= '0;
      shift_in  <= '0;
      command   <= '0;
      address   <= '0;
      read_data <= '0;
      miso_q    <= 1'b0;
      bus_write <= 1'b0;
      write_data <= '0;
    end else begin
      bus_write <= 1'b0;
      if (cs_sync[1]) begin
        bit_count <= '0;
        miso_q    <= 1'b0;
      end else if (sck_rise) begin
        shift_in <= {shift_in[30:0], mosi_bit};
        if (bit_count != 7'd127) bit_count <= bit_count + 7'd1;
        if (bit_count == 7'd7)  command <= {shift_in[6:0], mosi_bit};
        if (bit_count == 7'd23) address <= {shift_in[14:0], mosi_bit};
        if (bit_count == 7'd55 && command == 8'h02) begin
          bus_write  <= 1'b1;
          write_data <= {shift_in[30:0], mosi_bit};
        end
        if (bit_count == 7'd31 && command == 8'h03) begin
          miso_q    <= read_data[31];
          read_data <= {read_data[30:0], 1'b0};
        end else if (bit_count > 7'd31 && bit_count < 7'd63 && command == 8'h03) begin
          miso_q    <= read_data[31];
          read_data <= {read_data[30:0], 1'b0};
        end
        if (bit_count == 7'd24) read_data <= register_value(address);
      end
    end

  assign spi_miso = spi_cs_n ? 1'b0 : miso_q;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [31:0] scratch, control, port_enable, phy_reset, mdio_cmd;
  logic [15:0] mdio_data;
  logic        mdio_busy;
  logic [7:0]  ready_count;

  function automatic logic [31:0] register_value(input logic [15:0] addr);
    case (addr)
      16'h0000: return 32'h4A455453;
      16'h0004: return 32'h00010000;
      16'h0008: return scratch;
      16'h000C: return control;
      16'h0010: return {31'd0, ready_count == 8'hFF};
      16'h0020: return port_enable;
      16'h0028: return phy_reset;
      16'h002C: return {mdio_busy, mdio_cmd[30:0]};
      16'h0030: return {16'd0, mdio_data};
      16'h00F0: return fault_mask;
      default:  return 32'd0;
    endcase
  endfunction

  wire mdio_start = bus_write && address == 16'h002C && !mdio_busy;

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      scratch     <= '0;
      control     <= '0;
      port_enable <= 32'h000000FF;
      phy_reset   <= '0;
      mdio_cmd    <= '0;
      fault_mask  <= '0;
      ready_count <= '0;
    end else begin
      if (control[0])                 ready_count <= '0;
      else if (ready_count != 8'hFF)  ready_count <= ready_count + 8'd1;
      if (bus_write)
        case (address)
          16'h0008: scratch     <= write_data;
          16'h000C: control     <= write_data;
          16'h0020: port_enable <= write_data;
          16'h0028: phy_reset   <= write_data;
          16'h00F0: fault_mask  <= write_data;
          default: ;
        endcase
      if (mdio_start) mdio_cmd <= write_data;
    end

  assign phy_rst_n = ~phy_reset[7:0];
  assign irq_n     = 1'b1;
  assign led_link  = '0;
  assign led_act   = '0;

  // ---------------------------------------------------------------------------
  // MDIO master, one clause 22 frame per MDIO_CMD write
  // ---------------------------------------------------------------------------
  logic [4:0]  mdc_div;
  logic        mdc_q;
  logic [6:0]  frame_bit;
  logic [63:0] frame_out;
  logic        mdio_oe, mdio_out, bus_sel, is_read;

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      mdc_div   <= '0;
      mdc_q     <= 1'b0;
      frame_bit <= '0;
      frame_out <= '0;
      mdio_busy <= 1'b0;
      mdio_oe   <= 1'b0;
      mdio_out  <= 1'b1;
      bus_sel   <= 1'b0;
      is_read   <= 1'b0;
      mdio_data <= '0;
    end else if (mdio_start) begin
      mdio_busy <= 1'b1;
      bus_sel   <= write_data[29];
      is_read   <= write_data[30];
      frame_out <= {32'hFFFFFFFF, 2'b01, write_data[30] ? 2'b10 : 2'b01,
                    write_data[25:21], write_data[20:16], 2'b10, write_data[15:0]};
      frame_bit <= '0;
      mdc_div   <= '0;
      mdc_q     <= 1'b1;
    end else if (mdio_busy) begin
      mdc_div <= mdc_div == 5'd9 ? '0 : mdc_div + 5'd1;
      if (mdc_div == 5'd9) begin
        mdc_q <= ~mdc_q;
        if (mdc_q) begin
          // falling edge: next bit out
          if (frame_bit == 7'd64) begin
            mdio_busy <= 1'b0;
            mdio_oe   <= 1'b0;
          end else begin
            mdio_oe   <= !(is_read && frame_bit >= 7'd46);
            mdio_out  <= frame_out[63];
            frame_out <= {frame_out[62:0], 1'b1};
          end
        end else begin
          // rising edge: sample read data
          if (frame_bit >= 7'd48 && is_read) mdio_data <= {mdio_data[14:0], mdio[bus_sel]};
          frame_bit <= frame_bit + 7'd1;
        end
      end
    end

  assign mdc[0]  = mdio_busy & ~bus_sel & mdc_q;
  assign mdc[1]  = mdio_busy &  bus_sel & mdc_q;
  assign mdio[0] = (mdio_oe && !bus_sel) ? mdio_out : 1'bz;
  assign mdio[1] = (mdio_oe &&  bus_sel) ? mdio_out : 1'bz;

endmodule
