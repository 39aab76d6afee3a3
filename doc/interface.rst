=============================
Pins, Host Interface, Registers
=============================

1 Top-level ports
=================

The top-level ports of ``switch_top`` are given in the following table.
Port i of a vector bus uses bits 4i+3:4i.

==================  =====  =====  ==============================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================
``clk_ref``         in     1      25 MHz board reference, PLL input
``rst_n``           in     1      board reset, active low
``rgmii_rxc``       in     8      receive clock of port i
``rgmii_rx_ctl``    in     8      RX_CTL of port i
``rgmii_rxd``       in     32     RXD of port i
``rgmii_txc``       out    8      transmit clock of port i
``rgmii_tx_ctl``    out    8      TX_CTL of port i
``rgmii_txd``       out    32     TXD of port i
``phy_rst_n``       out    8      PHY reset of port i, active low
``mdc``             out    2      MDIO clock, 0 = left (ports 0..3), 1 = right
``mdio``            inout  2      MDIO data, 0 = left, 1 = right
``phy_int_n``       in     2      PHY interrupt of a side, active low
``spi_sck``         in     1      SPI clock, mode 0, at most 12.5 MHz
``spi_cs_n``        in     1      SPI chip select, active low
``spi_mosi``        in     1      SPI data in
``spi_miso``        out    1      SPI data out, driven while ``spi_cs_n`` is low
``irq_n``           out    1      host interrupt, active low, open level
``led_link``        out    8      link LED of port i, active high
``led_act``         out    8      activity LED of port i, active high
==================  =====  =====  ==============================================

2 SPI transfers
===============

A transfer starts with ``spi_cs_n`` falling and ends with it rising. Bits are
sent MSB first in mode 0: both sides sample on the rising edge of
``spi_sck`` and change data after the falling edge. The transfers are given in
the following table.

=========  =======  =============================================================
Command    Code     Bytes after the command
=========  =======  =============================================================
Write      0x02     address (2), data (4)
Read       0x03     address (2), dummy (1), data (4) on MISO
=========  =======  =============================================================

A transfer with another command code, or one that ends early, has no effect.
A write takes effect after its last data bit. Registers are 32 bits wide at
byte addresses that are multiples of 4.

3 Register map
==============

The register map is given in the following table. Addresses 0x0000 to
0x00FF are in ``reg_clk``. Addresses 0x0100 to 0x7FFF are in ``core_clk`` and
are reached through the bridge. Addresses 0x8000 to 0xFFFF are reserved for
later images. A reserved address reads 0 and ignores writes.

========  ==================  ====  ============  ===========================================
Address   Name                Type  Reset         Fields
========  ==================  ====  ============  ===========================================
0x0000    DEVICE_ID           RO    0x4A455453    constant
0x0004    VERSION             RO    0x00010000    image version 1.0
0x0008    SCRATCH             RW    0x00000000    [31:0] free use
0x000C    CONTROL             RW    0x00000000    [0] CORE_RESET, 1 holds core_clk logic in reset
0x0010    STATUS              RO    -             [0] CORE_READY, core out of reset and free lists built
0x0014    IRQ_STATUS          W1C   0x00000000    [0] BUS_ERROR, [1] MDIO_DONE, [2] LINK_CHANGE, [8] CORE_IRQ (RO level)
0x0018    IRQ_ENABLE          RW    0x00000000    same bits as IRQ_STATUS
0x0020    PORT_ENABLE         RW    0x000000FF    [7:0] port enable
0x0024    LINK_STATUS         RO    -             [7:0] PHY link, [15:8] receive clock present, [23:16] port up
0x0028    PHY_RESET           RW    0x00000000    [7:0] 1 holds the PHY of port i in reset
0x002C    MDIO_CMD            RW    0x00000000    [31] BUSY (RO), [30] READ, [29] BUS, [25:21] PHY, [20:16] REG, [15:0] write data
0x0030    MDIO_DATA           RO    0x00000000    [15:0] last read data
0x0034    MDIO_POLL           RW    0x00000001    [0] poll enable, [12:8] left PHY base, [20:16] right PHY base
0x0100    PORT_CFG(p)         RW    0x00000001    [11:0] default VID, [13:12] default class, [22:16] default rule group
0x0104    CLASS_MAP(p)        RW    0x0000FA50    [2k+1:2k] class of PCP k
0x0108    FLOOD_MASK(p)       RW    0x000000FF    [7:0] flood mask
0x010C    CELL_LIMIT(p)       RW    0x00000200    [11:0] payload-cell limit
0x0110    HR_QUOTA(p)         RW    0x00000040    [8:0] requested headroom quota
0x0114    HR_STATE(p)         RO    -             [8:0] effective quota, [24:16] held copies
0x0118    PORT_STATE(p)       RO    -             [11:0] held payload cells, [16] down, [17] rx clock lost
0x0200    CORE_STATUS         RO    -             [0] init done, [1] list 0 retired, [2] list 1 retired
0x0204    FREE_COUNT          RO    -             [11:0] list 0 free cells, [27:16] list 1 free cells
0x0210    CORE_IRQ_STATUS     W1C   0x00000000    [0] LIST_RETIRED, [1] PAYLOAD_DBE, [2] HEADROOM_DBE, [3] LINK_DBE, [4] FTABLE_DBE, [5] CELLS_LOST
0x0214    CORE_IRQ_ENABLE     RW    0x00000000    same bits as CORE_IRQ_STATUS
0x0220    ERR_INJECT          RW    0x00000000    [2:0] target, [4] double, [8] ARM (clears when done)
0x0300    TBL_ADDR            RW    0x00000000    [31:28] table, [9:0] index
0x0304    TBL_CMD             RW    0x00000000    write 1 = read entry, 2 = write entry; [31] BUSY (RO), [30] ERROR (RO)
0x0310    TBL_DATA0..4        RW    0x00000000    entry bits 31:0 to 159:128, at 0x0310, 0x0314, 0x0318, 0x031C, 0x0320
0x0400    ERROR_COUNT(k)      RO    -             global counters, k = 0..9 at 0x0400 + 4k
0x1000    PORT_COUNT(p, k)    RO    -             port counters, k = 0..31 at 0x1000 + 0x80 p + 4k
========  ==================  ====  ============  ===========================================

The per-port registers of port p are at the base address plus 0x20 p.
Port counters and global counters are 32 bits, wrap, and are cleared by a
core reset. The host tables (flow table and rule RAMs) are kept through a
core reset.

3.1 Tables
----------

TBL_ADDR selects the table and entry. The tables are given in the following
table.

=====  ==========  =======  ===============================================================
Code   Table       Index    Entry layout in TBL_DATA
=====  ==========  =======  ===============================================================
0      Flow table  0..1023  set * 4 + way. DATA0 = DMAC[31:0]; DATA1 [15:0] = DMAC[47:32],
                            [27:16] = VID, [31] = valid; DATA2 [7:0] = port mask,
                            [14:8] = rule group
1      Rule        0..1023  group * 8 + egress port. DATA0..DATA4 = rule bits 31:0 .. 143:128
=====  ==========  =======  ===============================================================

3.2 Error injection
-------------------

ERR_INJECT targets are 1 = payload store, 2 = headroom store of side 0,
3 = headroom store of side 1, 4 = link RAM, 5 = frame table. With ARM set,
the next write to the target memory flips codeword bit 0, and bit 1 too when
``double`` is set. ARM clears when the flip has been written.

3.3 Counters
------------

The port counters are given in the following table.

===  ===============  ===========================================================
k    Name             Counts
===  ===============  ===========================================================
0    RX_FRAMES        good frames received into the core
1    RX_OCTETS        their bytes, FCS included
2    RX_FCS_ERR       frames with a bad FCS
3    RX_LEN_ERR       frames shorter than 64 or longer than 1,526 bytes with FCS
4    RX_OVERFLOW      frames lost because the RX FIFO was full
5    RX_PAUSE         PAUSE frames received
6    RX_MAC_CTRL      other MAC control frames received and discarded
7    RX_NO_CELL       frames dropped for lack of a free cell
8    RX_ABORT         frames cut by a port reset
9    RX_NO_COPY       good frames with no admitted copy
10   TX_FRAMES        copies sent
11   TX_OCTETS        their bytes, padding and FCS included
12   TX_BAD           copies sent with an inverted FCS
13   DROP_DOWN        copies refused because the egress port was down
14   DROP_TTL         copies refused for TTL expiry
15   DROP_LIMIT       copies refused by the payload-cell limit
16   DROP_QUOTA       copies refused by the headroom quota or pool
17   DRAINED          queued copies released by a port-down drain
===  ===============  ===========================================================

The global counters are given in the following table.

===  ===============  ===========================================================
k    Name             Counts
===  ===============  ===========================================================
0    PAYLOAD_SBE      corrected payload-store words
1    PAYLOAD_DBE      uncorrectable payload-store words
2    HEADROOM_SBE     corrected headroom-store words, both sides
3    HEADROOM_DBE     uncorrectable headroom-store words, both sides
4    LINK_SBE         corrected link words
5    LINK_DBE         uncorrectable link words
6    FTABLE_SBE       corrected frame-table words
7    FTABLE_DBE       uncorrectable frame-table words
8    CELLS_LOST       payload cells kept out of the free lists
9    LISTS_RETIRED    free lists retired
===  ===============  ===========================================================
