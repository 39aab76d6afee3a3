===============================
Pins, Host Interface, Registers
===============================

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
``phy_int_n``       in     2      PHY interrupt of a side, active low, not used
``spi_sck``         in     1      SPI clock, mode 0, at most 12.5 MHz
``spi_cs_n``        in     1      SPI chip select, active low
``spi_mosi``        in     1      SPI data in
``spi_miso``        out    1      SPI data out, driven while ``spi_cs_n`` is low
``irq_n``           out    1      host interrupt, active low level, push-pull
``led_link``        out    8      link LED of port i, active high
``led_act``         out    8      activity LED of port i, active high
==================  =====  =====  ==============================================

2 SPI transfers
===============

A transfer starts with ``spi_cs_n`` falling and ends with it rising. Bits are
sent MSB first in mode 0, so both sides sample on the rising edge of
``spi_sck`` and change data after the falling edge. The transfers are given in
the following table.

===========  =======  =============================================================
Command      Code     Bytes after the command
===========  =======  =============================================================
Write        0x02     address (2), data (4)
Read         0x03     address (2), dummy (1), data (4) on MISO
Burst write  0x0A     address (2), then data (4) repeated until CS_N rises
Burst read   0x0B     address (2), dummy (1), then data (4) on MISO repeated until
                      CS_N rises
===========  =======  =============================================================

A transfer with another command code, or a single transfer that ends early,
has no effect, and bits after the last one of a single transfer are ignored.
Registers are 32 bits wide at byte addresses that are multiples of 4. MISO
is low from the start of a transfer until the first read data bit.

Word n of a burst is at the address plus 4n, and the address wraps from
0xFFFC to 0x0000. Every word of a burst has the bit timing of a single
transfer. A burst write issues each word on its last bit, and a word cut
short by CS_N is not written. A burst read issues word 0 on the last address
bit and word n + 1 as the first bit of word n is shifted out, so each
bridged read has 32 SCK periods to answer. The read issued for a word that
the host never clocks out has no effect, because no read has a side effect.
Releases 1.0 to 3.0 ignore both burst codes.

A read is issued to the registers on the last address bit (bit 24 of the
transfer) and its data must be ready by the last dummy bit (bit 32). A local
register answers in two ``reg_clk`` cycles. A register at 0x0100 or above
answers through the bridge, where the core registers answer four ``core_clk``
cycles after the request reaches them. The whole bridged read took at most
180 ns in the host unit testbench, against the 640 ns available at 12.5 MHz. A read that is not
answered in time returns 0 and sets IRQ_STATUS.BUS_ERROR. A write is issued
on its last data bit (bit 56). It takes effect within 80 ns of the rising SCK
edge of that bit in a local register, and within 300 ns in a bridged one.

2.1 Transfer timing
-------------------

The timing required at the device pins is given in the following table. The
budget behind it is derived in the specification, section 10.3.

==============================================  ========  ========
Parameter                                       Min       Max
==============================================  ========  ========
SCK frequency                                             12.5 MHz
SCK high time and low time                      36 ns
CS_N falling to the first SCK rising edge       40 ns
last SCK rising edge to CS_N rising             40 ns
CS_N high between transfers                     40 ns
MOSI setup before the SCK rising edge           21 ns
MOSI hold after the SCK rising edge             1 ns
MISO valid after the SCK rising edge                      67 ns
MISO hold after the SCK rising edge             43 ns
==============================================  ========  ========

MISO is driven while CS_N is low and released while it is high, through a
pad enable taken from the CS_N pin without a register.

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
0x0004    VERSION             RO    0x00010000    register-map version 1.0
0x0008    SCRATCH             RW    0x00000000    [31:0] free use
0x000C    CONTROL             RW    0x00000000    [0] CORE_RESET, 1 holds core_clk logic in reset
0x0010    STATUS              RO    -             [0] CORE_READY, core out of reset, lists built, counters cleared, meters swept
0x0014    IRQ_STATUS          W1C   0x00000000    [0] BUS_ERROR, [1] MDIO_DONE, [2] LINK_CHANGE, [8] CORE_IRQ (RO level)
0x0018    IRQ_ENABLE          RW    0x00000000    same bits as IRQ_STATUS
0x0020    PORT_ENABLE         RW    0x000000FF    [7:0] port enable
0x0024    LINK_STATUS         RO    -             [7:0] PHY link, [15:8] receive clock present, [23:16] port up
0x0028    PHY_RESET           RW    0x00000000    [7:0] 1 holds the PHY of port i in reset
0x002C    MDIO_CMD            RW    0x00000000    [31] BUSY (RO), [30] READ, [29] BUS, [25:21] PHY, [20:16] REG, [15:0] write data
0x0030    MDIO_DATA           RO    0x00000000    [15:0] data of the last host MDIO frame
0x0034    MDIO_POLL           RW    0x00000001    [0] poll enable, [12:8] left PHY base, [20:16] right PHY base
0x0038    FEATURES            RO    0x00000001    [0] MPLS_PUSH, label push present
0x003C    BW_PROFILES         RO    0x01000001    [0] bandwidth profiles present, [31:16] number of meters (256)
0x0040    OAM_FEATURES        RO    0x01004001    [0] service OAM present, [15:8] local MEPs (64), [31:16] remote MEPs (256)
0x0100    PORT_CFG(p)         RW    0x00000001    [11:0] default VID, [13:12] default class, [22:16] default rule group
0x0104    CLASS_MAP(p)        RW    0x0000FA50    [2k+1:2k] class of PCP k
0x0108    FLOOD_MASK(p)       RW    0x000000FF    [7:0] flood mask
0x010C    CELL_LIMIT(p)       RW    0x000000C0    [11:0] payload-cell limit
0x0110    HR_QUOTA(p)         RW    0x00000040    [8:0] requested headroom quota
0x0114    HR_STATE(p)         RO    -             [8:0] effective quota, [24:16] held copies
0x0118    PORT_STATE(p)       RO    -             [11:0] held payload cells, [16] down, [17] rx clock lost
0x0200    CORE_STATUS         RO    -             [0] INIT_DONE, free lists built, [1] list 0 retired, [2] list 1 retired
0x0204    FREE_COUNT          RO    -             [11:0] list 0 cells, [27:16] list 1 cells, anchors and prefetched cells included
0x0210    CORE_IRQ_STATUS     W1C   0x00000000    [0] LIST_RETIRED, [1] PAYLOAD_DBE, [2] HEADROOM_DBE, [3] LINK_DBE, [4] FTABLE_DBE, [5] CELLS_LOST,
                                                  [6] HOST_RX, [7] HOST_TX_DONE, [8] MEP_DEFECT
0x0214    CORE_IRQ_ENABLE     RW    0x00000000    same bits as CORE_IRQ_STATUS
0x0220    ERR_INJECT          RW    0x00000000    [2:0] target, [4] double, [8] ARM (clears when done)
0x0300    TBL_ADDR            RW    0x00000000    [31:28] table, [9:0] index
0x0304    TBL_CMD             RW    0x00000000    write 1 = read entry, 2 = write entry; [31] BUSY (RO), [30] ERROR (RO)
0x0310    TBL_DATA0..4        RW    0x00000000    entry bits 31:0 to 159:128, at 0x0310, 0x0314, 0x0318, 0x031C, 0x0320
0x0324    TBL_DATA5..7        RW    0x00000000    entry bits 191:160 to 255:224, at 0x0324, 0x0328, 0x032C
0x0400    ERROR_COUNT(k)      RO    -             global counters, k = 0..9 at 0x0400 + 4k
0x0500    PORT_METER(p)       RW    0x00000000    [7:0] meter, [8] per-class, [9] enable, for frames on the flood path
0x0504    YELLOW_LIMIT(p)     RW    0x00000FFF    [11:0] payload-cell limit for copies of yellow frames
0x0508    TRAP_CFG(p)         RW    0x00000000    [0] trap slow protocols, [1] trap LLDP, untagged frames of port p
0x050C    OAM_MAC_LO(p)       RW    0x00000000    [31:0] source MAC of port p's CCMs, bits 31:0
0x0510    OAM_MAC_HI(p)       RW    0x00000000    [15:0] source MAC bits 47:32
0x0600    LOCAL_CELL_LIMIT    RW    0x00000040    [11:0] payload-cell limit of the host queue
0x0604    LOCAL_CCM_STATE     RO    -             [5:0] CCM queue frames, [21:16] CCM queue cells
0x0608    LOCAL_HOST_STATE    RO    -             [6:0] host queue frames, [27:16] host queue cells
0x0610    HOST_RX_INFO        RO    -             oldest received frame: [10:0] length, [14:12] ingress port, [17:16] trap class,
                                                  [29:18] VID, [31] VALID
0x0614    HOST_RX_CMD         RW    0x00000000    write 1 = release the oldest frame; reads 0
0x0618    HOST_RX_COUNT       RO    -             [2:0] frames in the host receive buffer
0x0620    HOST_TX_CMD         RW    0x00000000    [7:0] port mask, [26:16] length (60 to 1,522), [31] write 1 = send,
                                                  reads BUSY, mask and length read as the last accepted command set them
0x0624    HOST_TX_STATUS      RO    0x00000000    [7:0] ports sent, [15:8] ports skipped, [16] DONE, [17] ERROR
0x0630    MEP_CHANGED_LO      W1C   0x00000000    [31:0] MEPs 0 to 31 whose defects changed
0x0634    MEP_CHANGED_HI      W1C   0x00000000    [31:0] MEPs 32 to 63 whose defects changed
0x0640    TICK_COUNT          RO    -             [31:0] ticks of 1/1,200 s since the core reset
0x2000    HOST_RX_WINDOW      RO    -             oldest received frame, word k = bytes 4k to 4k + 3, 0x2000 to 0x25FC
0x2800    HOST_TX_WINDOW      RW    -             frame to send, word k = bytes 4k to 4k + 3, 0x2800 to 0x2DFC
0x3000    MEP_STATUS(m)       RO    -             MEP m at 0x3000 + 4m: [4:0] defects, [10:8] highest defect, [16] RDI that the MEP sends or would send (presentRDI with DATA0[29] set, else DATA0[28]), also while disabled
0x1000    PORT_COUNT(p, k)    RO    -             port counters, k = 0..31 at 0x1000 + 0x80 p + 4k
========  ==================  ====  ============  ===========================================

The per-port registers of port p are at the base address plus 0x20 p.
Port counters and global counters are 32 bits, wrap, and are cleared by a
core reset. Port counters 29 to 31 read 0. Every other register at 0x0100
and above returns to its reset value at a core reset, PORT_METER,
YELLOW_LIMIT and LOCAL_CELL_LIMIT included, except TRAP_CFG, OAM_MAC_LO and
OAM_MAC_HI, which only a board reset clears (section 10.3). The host tables
(flow table, rule RAMs, meter configuration and the MEP, MAID and remote MEP
tables) are kept through a core reset. Reads have no side effects.

VERSION gives the version of the register map, which is 1.0 in every image,
because no register of release 1.0 has moved or changed its type, fields or
reset value. FEATURES, BW_PROFILES and OAM_FEATURES tell the images apart, as
the following table gives. Releases 1.0 to 3.0 do not decode 0x0040 and read
0 there, releases 1.0 and 2.x do not decode 0x003C either, and release 1.0
does not decode 0x0038.

=========  ==========  ===========  ============
Release    FEATURES    BW_PROFILES  OAM_FEATURES
=========  ==========  ===========  ============
1.0        0x00000000  0x00000000   0x00000000
2.0, 2.1   0x00000001  0x00000000   0x00000000
3.0        0x00000001  0x01000001   0x00000000
4.0        0x00000001  0x01000001   0x01004001
=========  ==========  ===========  ============

FEATURES keeps 0x00000001 in releases 3.0 and 4.0, and BW_PROFILES keeps
0x01000001 in release 4.0, because host software of the earlier releases and
the flash update of section 9 read exactly those values. The host must
check MPLS_PUSH before it installs flows or rules whose traffic must be
labelled, because release 1.0 keeps the label bits of a rule without acting on
them, and it must check BW_PROFILES before a service relies on a bandwidth
profile, because releases 1.0 and 2.x color every frame green (specification,
section 12). It must read OAM_FEATURES before it relies on a MEP or a trap,
because releases 1.0 to 3.0 refuse the table codes of the MEPs and forward
CFM, slow protocol and LLDP frames as data.

CORE_STATUS.INIT_DONE shows only that the cell manager has built its free
lists. The end of the meter start-up sweep and of the counter clear after a
core reset shows only in STATUS.CORE_READY, which waits for all three.

FREE_COUNT counts in each list its cells, its anchor and the cells of the
prefetch FIFO taken from it, and leaves out the two cells that the cell writer
holds ahead of need. An idle switch with no uncorrectable error since the last
core reset therefore reads 2,046 in the sum of both fields.

3.1 Tables
----------

TBL_ADDR selects the table and entry. The tables are given in the following
table.

=====  =====================  =======  ========================  ===========================================
Code   Table                  Index    Index meaning             Data words used
=====  =====================  =======  ========================  ===========================================
0      Flow table             0..1023  set * 4 + way             DATA0 to DATA2, DATA5 to DATA7
1      Rule                   0..1023  group * 8 + egress port   DATA0 to DATA4
2      Flow table with meter  0..1023  set * 4 + way             DATA0 to DATA3, DATA5 to DATA7
       field
3      Meter configuration    0..255   meter                     DATA0 to DATA4, and DATA5 and DATA6 on a
                                                                 read
4      Meter counters         0..255   meter                     DATA0 to DATA7, read only
5      Meter counters, then   0..255   meter                     DATA0 to DATA7, read only
       cleared
=====  =====================  =======  ========================  ===========================================

Entry bit i is held in TBL_DATA(i / 32), bit i mod 32. A word or bit that the
table does not use is ignored on a write and reads 0 after a read command. The
layout of a flow entry is given in the following table.

=====  =====  ============================================================
Word   Bits   Field
=====  =====  ============================================================
DATA0  31:0   DMAC[31:0]
DATA1  15:0   DMAC[47:32]
DATA1  27:16  VID
DATA1  31     valid
DATA2  7:0    port mask
DATA2  14:8   rule group
DATA3  7:0    meter, with code 2 only
DATA3  8      meter per-class, with code 2 only
DATA3  9      meter enable, with code 2 only
DATA5  19:0   label 0 value (outermost pushed label)
DATA5  22:20  label 0 TC
DATA5  31:24  label TTL, for every label when the rule does not copy the TTL
DATA6  19:0   label 1 value
DATA6  22:20  label 1 TC
DATA7  19:0   label 2 value
DATA7  22:20  label 2 TC
=====  =====  ============================================================

Code 0 is the flow-table code of release 2.x. Its write stores the entry with
the meter field disabled, whatever DATA3 holds, and its read returns DATA3 as
0. Code 2 writes and reads the same entry together with its meter field, in
the same single cycle. The meter field is used as the specification gives in
section 13.1.

A rule is held in DATA0 to DATA4 as rule bits 31:0 to 143:128, with bits
143:128 in DATA4[15:0]. The fields are given in the specification, sections
3.5 and 3.6. The label controls lie in DATA4 as given in the following table.

=====  =====  ============================================================
Word   Bits   Field
=====  =====  ============================================================
DATA4  1:0    ``label_count``, rule bits 129:128
DATA4  12     ``label_ttl_copy``, rule bit 140
DATA4  13     ``label_multicast``, rule bit 141
DATA4  14     ``label_refuse``, rule bit 142
DATA4  15     ``dei_mark``, rule bit 143
=====  =====  ============================================================

A meter configuration is held in the data words given in the following
table. A read also returns the two buckets, in tokens of 1/4,096 byte.

=====  =====  ============================================================
Word   Bits   Field
=====  =====  ============================================================
DATA0  21:0   CIR_INC, committed tokens a sweep period
DATA1  21:0   EIR_INC, excess tokens a sweep period
DATA2  19:0   CBS, bytes
DATA3  19:0   EBS, bytes
DATA4  0      CF, coupling flag
DATA4  1      CM, 1 = color-aware
DATA5  31:0   C, read only
DATA6  31:0   E, read only
=====  =====  ============================================================

CIR_INC for a rate R in bits per second is round(R x 262,144 / 93,750,000),
and EIR_INC likewise, so 1 Gb/s is 2,796,203. A write sets both buckets full.
It is refused when CBS or EBS lies below its minimum (specification, section
13.4), which is CBS x 4,096 >= 1,526 x 4,096 + CIR_INC when CIR_INC > 0 and
EBS x 4,096 >= 1,526 x 4,096 + EIR_INC + CF x CIR_INC when EIR_INC > 0 or
CF = 1.

A counter snapshot returns the six 40-bit counters of a meter as entry bits
239:0, given in the following table. DATA7[31:16] reads 0.

=========  ==================  =================================
Bits       Counter             Data words
=========  ==================  =================================
39:0       green frames        DATA0[31:0], DATA1[7:0]
79:40      green bytes         DATA1[31:8], DATA2[15:0]
119:80     yellow frames       DATA2[31:16], DATA3[23:0]
159:120    yellow bytes        DATA3[31:24], DATA4[31:0]
199:160    red frames          DATA5[31:0], DATA6[7:0]
239:200    red bytes           DATA6[31:8], DATA7[15:0]
=========  ==================  =================================

Bytes are counted from the destination address to the FCS. Code 4 leaves the
counters as they are, and code 5 clears all six in the same operation.

3.2 Error injection
-------------------

ERR_INJECT plants one error in the next write to a chosen memory. The
targets, and the codeword that each next write flips, are given in the
following table.

======  ========================  ==============================================================
Target  Memory                    Codeword flipped
======  ========================  ==============================================================
0       none                      ARM clears at once
1       payload store             the word holding lanes 0 to 7 of the next beat written
2       headroom store, side 0    the word holding lanes 0 to 7 of the lowest beat of the next
                                  header written by engine 0
3       headroom store, side 1    as target 2, engine 1
4       link RAM                  the next link word written (a writer link or the append link
                                  of a freed chain)
5       frame table               the next frame-table word written
6, 7    none                      ARM clears at once
======  ========================  ==============================================================

A write of ERR_INJECT sets the target, ``double`` and ARM together. While ARM
is set, the first write of the target that reaches its encoder flips bit 0 of
that codeword, and bit 1 too when ``double`` is set, and ARM clears two
cycles after that write. A write already past the encoder when ARM is set is written
clean. A new write of ERR_INJECT replaces the previous arming, and a write
with ARM = 0 disarms. The flipped word stays wrong until it is written again,
and every read of it is corrected and counted, or reported as uncorrectable,
as the specification gives in section 6. A core reset clears ERR_INJECT.

3.3 Counters
------------

The port counters are given in the following table.

===  ===============  ===========================================================
k    Name             Counts
===  ===============  ===========================================================
0    RX_FRAMES        good frames written whole into the core, not those ended by END_NO_CELL or a port reset
1    RX_OCTETS        their bytes, FCS included
2    RX_FCS_ERR       frames with a bad FCS
3    RX_LEN_ERR       frames shorter than 64 or longer than 1,526 bytes with FCS
4    RX_OVERFLOW      frames lost because the RX FIFO was full
5    RX_PAUSE         PAUSE frames received
6    RX_MAC_CTRL      other MAC control frames received and discarded
7    RX_NO_CELL       frames dropped for lack of a free cell
8    RX_ABORT         frames cut by a port reset
9    RX_NO_COPY       good frames with no admitted copy, red frames not included
10   TX_FRAMES        copies passed whole to the TX FIFO
11   TX_OCTETS        their bytes, padding and FCS included
12   TX_BAD           copies sent with an inverted FCS
13   DROP_DOWN        copies refused because the egress port was down
14   DROP_TTL         copies refused for TTL expiry
15   DROP_LIMIT       copies refused by the payload-cell limit
16   DROP_QUOTA       copies refused by the headroom quota or pool
17   DRAINED          queued copies released by a port-down drain
18   TX_FLUSHED       copies retired for sending but discarded by a port reset before the TX FIFO
19   TX_FIFO_FLUSHED  copies counted in TX_FRAMES that a port reset discarded from the TX FIFO,
                      a frame cut in transmission included
20   DROP_NON_IP      copies refused by the label policy, because their rule pushes labels
                      with ``label_refuse`` set and their frame is neither IPv4 nor MPLS
21   DROP_YELLOW      copies of yellow frames refused by YELLOW_LIMIT
===  ===============  ===========================================================

Port counters 22 to 28 of service OAM are given in section 10.3.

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
8    CELLS_LOST       payload cells kept out of the free lists, once a frame
9    LISTS_RETIRED    free lists retired
===  ===============  ===========================================================

4 Table access
==============

The flow table, the rule RAMs and the meters are reached through TBL_ADDR,
TBL_CMD and TBL_DATA0 to TBL_DATA7. An entry is written with these steps:

1. Write the entry into the data words that its table uses, as section 3.1
   gives. A flow entry takes six words (DATA0 to DATA2 and DATA5 to DATA7),
   and DATA3 as well with code 2, a rule five (DATA0 to DATA4) and a meter
   configuration five (DATA0 to DATA4). The other words are ignored.
2. Write TBL_ADDR with the table and the index.
3. Write TBL_CMD = 2. A flow entry or a rule is written in one cycle, at most
   four ``core_clk`` cycles after the command reaches the core. A rule and its
   TTL-edit and refusal bits at admission are written in the same cycle. A
   meter configuration goes through the meter pipeline and is written at most
   32 ``core_clk`` cycles after the command reaches the core.

An entry is read with these steps:

1. Write TBL_ADDR with the table and the index.
2. Write TBL_CMD = 1. A flow entry or a rule replaces all eight words
   TBL_DATA0 to TBL_DATA7 four ``core_clk`` cycles after the command reaches
   the core, and a meter configuration or counter snapshot at most 32 cycles
   after it, long before the next host access can arrive. Bits that the table
   does not hold read 0, so a rule read leaves DATA5 to DATA7 at 0.
3. Read the data words that the table uses.

TBL_CMD.BUSY is set while a read, a meter operation or an OAM table
operation (codes 6 to 8, read or write) is in flight. For a meter or OAM
operation it stays set from the command through the ``core_clk`` cycle after
the unit's answer. An OAM operation waits until the half of the OAM unit
that holds its table has finished the CCM that it is building or checking,
so it can take several microseconds. The host therefore reads TBL_CMD until
BUSY is 0 before it reads the data words of an OAM read or sends the next
command. The minimum-size check of a meter configuration is
registered from the data words, and the extra cycle lets it see the words that
a read answer has loaded before the next command is taken.
TBL_CMD.ERROR is set by a command that does nothing, which is one of these:

- a command whose value is not exactly 1 or 2
- a table code of 9 to 15
- an index above 255 with a table code of 3 to 5 or 8, above 63 with code 6,
  or above 127 with code 7
- a write (TBL_CMD = 2) with table code 4 or 5
- a meter configuration write below the minimum burst sizes of section 3.1
- a command while BUSY is set

The next good command clears ERROR. TBL_ADDR and TBL_DATA keep their values
between commands, so a run of entries can be written by changing only the
index and the data that differ. A host access to the flow table or a rule RAM
delays the lookup or the copy edit that wanted the same RAM port by one cycle.
A meter operation never delays a frame or a refill, because frames go first
in the meter pipeline and refills have their own cycles.

Because the data words are kept, a flow entry written without DATA5 to DATA7
takes the stack that an earlier write or read left there. A host must
therefore write DATA5 to DATA7 with every flow entry, with 0 for an entry
without labels. Software written for release 1.0 never writes DATA5 to DATA7,
and it writes zero stacks as long as every flow entry holds a zero stack,
because a core reset clears the data words and a read fills them from the
entry read. In the same way a flow written with code 2 takes its meter field
from whatever DATA3 holds, which after a meter configuration read is the EBS
of that meter, so a host must write DATA3 with every code 2 flow entry.

A core reset ends a meter operation in flight as the specification gives in
section 13.8. A configuration write is kept when the meter took it before the
reset and lost otherwise, and a read or snapshot is lost with its answer. The
host cannot tell which happened to a write, so after a core reset that may
have met a meter configuration write it reads that configuration back, or
writes it again, once STATUS.CORE_READY reads 1.

4.1 Host software of release 2.x
--------------------------------

Host software written for release 2.x runs on release 3.0 with the behavior
of release 2.x. It writes flows with code 0, which stores every meter field
disabled whatever it leaves in DATA3 and DATA4, and it leaves PORT_METER at
its reset value, so no frame is ever metered. Every frame is then green,
YELLOW_LIMIT refuses nothing at its reset value, and ``dei_mark`` has no
effect on unmetered copies, so a rule that sets bit 143 edits as before. Its
flow reads return DATA3 as 0, as in release 2.x.

5 MDIO
======

Each MDIO bus serves four PHYs, the left bus (0) ports 0 to 3 and the right
bus (1) ports 4 to 7. MDC runs continuously at 2.5 MHz on both buses, and
every frame is a clause 22 frame of 32 preamble bits, start, opcode, PHY
address, register address, turnaround and 16 data bits, which occupies 66 MDC
periods (26.4 us) with the idle periods around it.

A host command is started by a write of MDIO_CMD while MDIO_CMD.BUSY is 0,
with READ, BUS, PHY, REG and, for a write, the data. BUSY is set at once. The
frame starts on the chosen bus when the frame in progress there has ended, so
a command completes within 54 us. When it ends, BUSY clears and
IRQ_STATUS.MDIO_DONE is set. MDIO_DATA then holds the 16 data bits seen on the
line, which for a read are the PHY's data and for a write the data sent. It
holds 0xFFFF when no PHY drove the turnaround bit low. A write of MDIO_CMD
while BUSY is 1 is ignored.

While MDIO_POLL[0] is 1, each bus reads register 1 (BMSR) of PHY addresses
base to base + 3 in turn, where the base is MDIO_POLL[12:8] on the left bus
and MDIO_POLL[20:16] on the right. PHY base + k serves port k on the left and
port 4 + k on the right. Bit 2 of a read with a good turnaround sets the
port's LINK_STATUS bit, and any other result clears it. A host command is
sent between two poll frames, never twice in a row while polling. With the
poll off, LINK_STATUS[7:0] keeps its last value. After a board reset the link
bits are 0 until the first poll of each PHY. A PHY held in reset by PHY_RESET
answers no poll, so its port goes down. The PHY interrupt pins are not used,
because the poll finds every link change.

5.1 PHY receive timing
----------------------

Every PHY must drive RXD and RX_CTL with its internal receive clock delay on
(RGMII-ID on receive), because the device centers its capture on an RXC that
arrives centered in the data. The device does not configure the PHYs. Where
the straps of a PHY leave the delay off, the host clears the port's
PORT_ENABLE bit, sets the delay with an MDIO_CMD write to the PHY's own
register once PHY_RESET has released the PHY, and sets PORT_ENABLE again
after MDIO_DONE shows that the write has ended. The timing required at the
device pins is given in the following table. The budget behind it is derived
in the specification, section 10.1.

==============================================================  ========
Parameter                                                       Min
==============================================================  ========
RXD and RX_CTL valid before each RXC edge at the device pins    1.1 ns
RXD and RX_CTL valid after each RXC edge at the device pins     1.1 ns
==============================================================  ========

6 Interrupts
============

``irq_n`` is low while any bit of IRQ_STATUS[2:0] is set with its enable, or
while IRQ_STATUS.CORE_IRQ is set with IRQ_ENABLE[8]. The interrupt sources are
given in the following table.

==================  ===========================================================
Bit                 Set when
==================  ===========================================================
BUS_ERROR           an access at 0x0100 or above is refused or ended by a core
                    reset, or a read answer misses its deadline
MDIO_DONE           a host MDIO frame ends
LINK_CHANGE         any bit of LINK_STATUS changes
CORE_IRQ            (level) any bit of CORE_IRQ_STATUS is set with its enable
LIST_RETIRED        a free list is retired
PAYLOAD_DBE         a payload-store read is uncorrectable
HEADROOM_DBE        a headroom-store read on either side is uncorrectable
LINK_DBE            a link-RAM read is uncorrectable
FTABLE_DBE          a frame-table read is uncorrectable
CELLS_LOST          the cells of a bad frame, or of a frame given up at an
                    uncorrectable frame-table word, are kept out of the free lists
HOST_RX             a frame enters the host receive buffer
HOST_TX_DONE        every port of a host transmission has sent or skipped it
MEP_DEFECT          a bit of MEP_CHANGED is set
==================  ===========================================================

IRQ_STATUS and CORE_IRQ_STATUS bits are cleared by writing 1 to them. A core
reset clears CORE_IRQ_STATUS and CORE_IRQ_ENABLE. ``irq_n`` follows a
``reg_clk`` event two cycles later and a core event within three ``core_clk``
and three ``reg_clk`` cycles.

7 LEDs
======

``led_link[p]`` is high while port p is up. ``led_act[p]`` is high for 29 to 30
ms after each good frame received into the core or each frame sent on port p.

8 Concurrent requests
=====================

Wherever two requests can meet on one address or resource, the outcome, or
the fact that the order is free, is given in the following table.

==================================  ==========================================================
Requests                            Outcome
==================================  ==========================================================
host write of a flow entry (code 0  The lookup sees the whole old or the whole new entry, its
or 2) while a lookup reads its set  label stack and meter field included, because each entry
                                    is one word with its meter field, so a frame always gets
                                    the stack and the meter of the entry whose mask and group
                                    it uses. A code 0 write gives the new entry a disabled
                                    meter field. A lookup reads ways 0 and 1 in one cycle and
                                    ways 2 and 3 in the next, so it can see the write in one
                                    way of the set and not in another. A read of the word
                                    written in the same cycle returns the new entry.
host write of a rule while a copy   The engine reads the whole rule once a copy, in one cycle,
under that rule is edited           so each copy is edited under the whole old or the whole new
                                    rule, and the copies of one frame read their rules in
                                    consecutive cycles. The copy pushes the labels of the stack
                                    that it was classified with, so its stack is taken at the
                                    lookup and its rule at the edit, and the two can come from
                                    different host writes. Admission takes a rule's TTL-edit
                                    and refusal bits when it accepts the frame, so a copy
                                    accepted before a write that sets ``ttl_dec`` can be edited
                                    under the new rule. The engine applies the TTL edit only to
                                    a TTL of 2 or more, so a TTL of 0 or 1 leaves unchanged
                                    with its checksum. A copy accepted under a rule without
                                    refusal and edited under a new rule with refusal is sent
                                    without labels when its frame is neither IPv4 nor MPLS,
                                    because the engine never pushes on such a frame, and a
                                    copy refused under the old rule stays refused. The host
                                    should change the rules of a group in use by writing a new
                                    group and then pointing the flow entries or PORT_CFG at it.
host change of a flow's stack       A frame classified before the flow write and edited after
together with the label count of    the rule write pushes the old stack with the new count. To
its rule                            change both, the host writes the rules of a new group and
                                    then the flow entry with the new stack and the new group,
                                    which reach a lookup together in one word.
host table access and a lookup or   A host read of the flow table delays a lookup by one cycle,
copy issue on the same RAM          and a host read or write of a rule delays the copy issue
                                    of that side by one cycle. A flow write delays nothing, and
                                    the lookup sees it as the first row of this table gives.
rule write and a commit             Admission holds the commit for the cycle of the write.
PORT_METER write while frames of    A frame is metered by the PORT_METER field that the
its port are in flight              classifier holds at its lookup, which takes a write one
                                    cycle after it reaches the classifier. A frame classified
                                    before the write keeps the old field, also when it reaches
                                    the meter after the write.
meter configuration write while     The meter pipeline takes them in issue order. A frame or
frames of that meter are updated    refill issued before the write changes the old buckets,
or the meter is refilled            which the write then sets full under the new
                                    configuration. A frame issued after it is colored by the
                                    new configuration from full buckets, and a refill issued
                                    after it adds the new increments. The counters are not
                                    changed by the write.
meter configuration read while      The read returns C and E as left by every operation issued
frames of that meter are updated    before it and by none issued after it.
counter snapshot, with or without   The snapshot holds every update issued before it and none
clear, while frames of that meter   issued after it. After a clear, an update issued later
are updated                         counts from zero, so no update is lost or counted twice.
frames of several ports on one      The meter updates frames in the order in which the cell
meter                               writer ends them, and the color of each depends on that
                                    order. Frames that end at the pins close together can
                                    reach the meter in either order, because the receive
                                    clocks drift and the writer drains the ports in turn, so
                                    their order is free.
meter operation and the start-up    They never meet. An access at 0x0100 and above ends with
sweep after a core reset            BUS_ERROR until STATUS.CORE_READY reads 1, and CORE_READY
                                    waits for the sweep.
core reset while a meter operation  A configuration write that the meter has taken is kept, and
is in flight                        the start-up sweep fills its buckets from it. A write not
                                    yet taken by the meter is lost, and so is a read or snapshot
                                    with its answer. The data words read 0 and BUSY is clear
                                    after the reset (section 4).
releases of one frame in            Each release takes the copy count from the newest pending
consecutive cycles                  update of the same head (frame-table bypass), so the count
                                    reaches zero once and the chain is freed once.
retire and admission on one port    Admission applies a retire to the held counts one cycle
in one cycle                        after the retire bus carries it. A retire and an admission
                                    applied in the same cycle both change the count.
admission to a port that is going   Admission takes the port state through a register, and its
down                                decision uses the value of two cycles before. Copies
                                    admitted before it sees down are queued, drained and
                                    counted in DRAINED, and later ones are counted in DROP_DOWN.
retires while the append queue      The reader grants no retire while the cell manager asserts
fills                               ``retire_hold`` (6 or more chains queued). Retires are
                                    delayed and never lost.
releases of a frame whose           The first release gives the frame up and counts its cells
frame-table word is uncorrectable   in CELLS_LOST. Later releases find count 0 and change
                                    nothing, also when the word is uncorrectable again, and
                                    each uncorrectable read counts in FTABLE_DBE.
frame received while its port goes  A frame in the RX FIFO is lost without a count, a frame
down                                being written into cells is counted in RX_ABORT.
frame sent while its port goes      A frame whose last FCS byte reached the output cells before
down                                the port reset reached the TX MAC is sent whole and counted
                                    only in TX_FRAMES. Every other frame written whole into the
                                    TX FIFO, the one cut in transmission included, is counted in
                                    TX_FIFO_FLUSHED 15 ``core_clk`` cycles after the core sees
                                    the port down.
enqueue to a queue whose last       The new entry becomes the head, and the order is kept.
entry is being popped
access at 0x0100 or above during a  It ends at once with read data 0 and sets BUS_ERROR. An
core reset                          access pending when the reset starts ends the same way and
                                    is never replayed. Local registers answer normally.
two bridged accesses                The second ends with an error while the first is pending.
                                    Through SPI at 12.5 MHz this cannot happen, because the
                                    next request comes at least 1.96 us after a write's request
                                    and a read is answered within 640 ns.
TBL_CMD during a table read or a    ERROR is set and the command does nothing. Through the
meter operation                     bridge the read or the meter operation ends first.
quota change while copies are held  Held copies stay. A lowered quota is effective at once, a
                                    raised one when every port of the side holds no more than
                                    its requested quota. A new CELL_LIMIT or YELLOW_LIMIT
                                    applies from the next admission.
MDIO host command during a poll     The command waits for the end of the poll frame and goes
                                    before the next poll. A write of MDIO_CMD while BUSY is set
                                    is ignored.
ERR_INJECT arm while a write of     The flip goes into the first write that reaches the
the target is in flight             target's encoder after ARM is set. A write already past the
                                    encoder is written clean.
interrupt clear and a new event in  The event wins and the bit stays set.
the same cycle
counter read during its update      The read returns the value before or after the update.
PAUSE while the previous one is     The newer quanta are delivered after the previous ones.
handed to ``tx_clk``
headroom cell return and take in    The order is free.
one cycle
MEP write (code 6) and the visit    The OAM unit takes no table operation in the 15 cycles
of that MEP                         before a visit or during it, so the visit reads the whole
                                    old or the whole new configuration of its MEP. A write
                                    restarts the countdown and the sequence number, so the
                                    first visit after it sends a CCM with sequence number 0.
                                    Which visit is the first after a write made close to one
                                    is free.
MAID write (code 7) while a CCM of  A CCM is built and checked over several cycles and can
its MEP is built or checked         take bytes of the old and of the new MAID, so a CCM can
                                    leave, or a received CCM be judged, with a mixed MAID. The
                                    host writes a MAID only while its MEP is disabled (section
                                    10.1).
MEP write and a CCM of that MEP in  The receiver reads the key, MAID, MEPID and interval of
the receiver                        the MEP in different cycles of its check, so a CCM checked
                                    while a MEP write takes effect can be judged on a mix of
                                    the old and the new configuration. It can set the error
                                    CCM or cross-connect defect after the write has cleared
                                    it, and the defect then clears 3.25 to 3.5 of its latched
                                    intervals later.
remote entry write (code 8) and a   The OAM unit takes no remote entry write in a cycle in
frame from the local port           which the local port hands it a beat, so the write waits
                                    for a cycle without one, with BUSY set, and neither is
                                    lost.
remote entry write (code 8) and a   All three go through the remote entry pipeline in the
receive or sweep update of that     order in which they issue, with a bypass, so none is lost.
entry                               An update issued before the write is overwritten by the
                                    restart, and one issued after it acts on the restarted
                                    entry. A read of the entry returns it as left by every
                                    update issued before the read and by none issued after it.
valid CCM and the end of a quarter  The later of the two in the pipeline decides, and the
on one remote entry in one tick     order is free. When the CCM comes first the timer ends the
                                    tick at 1. When the quarter comes first and brings the
                                    timer to 14, loss of continuity is declared and cleared
                                    again within the tick, MEP_CHANGED of the MEP is set and
                                    MEP_DEFECT is raised, and a CCM that the MEP sends in
                                    between carries RDI under automatic RDI.
MEP write and a frame in the trap   A frame compares each key once and whole, so it sees the
stage                               old or the new key of a MEP, and every frame that enters
                                    the trap stage 66 cycles or more after the write sees the
                                    new one. Two MEP writes are further apart than that,
                                    because each takes a host command. A CFM frame matched
                                    before a write that enables a MEP or raises its MEL is
                                    forwarded as data and one matched after it is trapped, and
                                    the other way round for a write that disables a MEP or
                                    lowers its MEL. A trapped CCM that the receiver, under the
                                    new configuration, matches to no MEP goes to the host
                                    receive buffer with class CCM.
host window reads and the local     The local reader writes only words of the host receive
reader                              buffer that hold no frame, and HOST_RX_INFO, HOST_RX_COUNT
                                    and the window show a frame only once it is whole, so a
                                    read never sees part of a frame. A window read after
                                    HOST_RX_CMD reads the next frame, or 0 when there is none.
a CCM matched to no MEP and a host  Each enters whole and neither overwrites the other. They
frame entering the host receive     appear in the order in which their last words are written,
buffer                              which is free.
burst read and the word read ahead  The read of word n + 1 is issued before the host clocks
                                    out word n. A word that the host never clocks out has no
                                    effect, because no read has a side effect.
HOST_TX_CMD with bit 31 set while   The command is refused and sets HOST_TX_STATUS.ERROR, and
BUSY                                the transmission in progress goes on unchanged.
HOST_TX_WINDOW write while BUSY     The write is ignored and sets HOST_TX_STATUS.ERROR, so every
                                    port of the mask sends the frame of the command. The host
                                    writes the window only while HOST_TX_CMD does not read BUSY.
port of a host transmission that    The port is skipped two cycles after the OAM unit sees it
goes down before it takes the       down, counted in HOST_TX_SKIP and shown in
frame                               HOST_TX_STATUS. A port that is down when the command
                                    starts is skipped at once, and one whose port reset cuts
                                    the frame is skipped when the frame ends.
HOST_TX_WINDOW read while a host    The read is answered in its usual cycle, and the frame's
frame is sent                       stream waits one cycle, which no port sees.
port reset and an OAM frame of      The CCMs waiting in the slots of the port, and a CCM cut
that port                           while it is written into the TX FIFO, are dropped and
                                    counted in CCM_TX_DROP. A host frame not yet written whole
                                    is skipped on that port. An OAM frame written whole is
                                    counted in OAM_TX_FRAMES and, when the reset discards it
                                    from the TX FIFO, in TX_FIFO_FLUSHED, as a data frame is
                                    (specification, section 8.2).
CCM due on a port that is down      The CCM is dropped and counted in CCM_TX_DROP, and its
                                    sequence number is used up.
CCM due while both slots of its     The newer CCM replaces the older waiting one, which is
port hold CCMs                      counted in CCM_TX_DROP. A CCM that the port has been
                                    granted is written whole and never replaced, so with one
                                    slot being sent the waiting CCM is the one replaced.
trapped frame and a release from    Admission decides on the queue counts of the cycle before,
the same local queue in one cycle   so it can refuse a frame for which the release would have
                                    made room. The refusal is counted in TRAP_CCM_DROP or
                                    TRAP_HOST_DROP of the ingress port.
LOCAL_CELL_LIMIT lowered below the  Held frames stay and are delivered, and new frames are
cells held                          refused until the held cells fall below the new limit.
TBL_CMD during an OAM table         ERROR is set and the command does nothing, as during a
operation                           meter operation.
core reset while an OAM table       A write that the OAM unit has taken is kept whole, because
operation is in flight              the core reset waits for a MEP or MAID write to be written.
                                    A write not yet taken is lost, and a read is lost with its
                                    answer. The host cannot tell which happened, so it writes
                                    the entry again once STATUS.CORE_READY reads 1.
MEP_CHANGED clear and a new change  The change wins and the bit stays set.
of that MEP in one cycle
==================================  ==========================================================

9 Configuration flash update
============================

A unit is upgraded by rewriting the primary slot of its configuration flash
(0x000000 to 0x7FFFFF) with the same addresses of the upgrade image
(``build/flash/upgrade.bin``), whose primary slot holds release 4.0. The
golden slot and the jump sector are never erased or written, so release 1.0
stays loadable at every step. The flash
layout, read mode and boot sequence are given in the pins document,
section 8. The host reaches the flash over the board's own path to it, which
is not part of this design, and must leave the flash alone while the device
configures, that is until DEVICE_ID reads 0x4A455453 (a). The golden slot
and the jump sector should be write-protected in the flash at manufacture
(a). Items marked (a) are assumed.

The host writes the flash with these steps:

1. Read FEATURES (0x0038), BW_PROFILES (0x003C) and OAM_FEATURES (0x0040),
   which give the running release as the table of section 3 shows.
2. Erase every sector of the primary slot that does not read blank (all
   0xFF), from the highest address down to sector 0. Sector 0, which holds
   the preamble, goes last.
3. Program the primary slot of the image in 256-byte pages, from address 0
   upward. Pages that are all 0xFF in the image are skipped.
4. Read back the whole primary slot and compare it with the image. On a
   difference, repeat from step 2.
5. Reload the device by a power cycle, or by two low pulses on PROGRAMN (a).
   A power cycle always loads the primary slot. A pulse loads the slot at the
   boot address of the running bitstream, which is the golden slot for the
   primary and address 0 for the golden, so the first pulse loads release 1.0
   from the golden slot and the second loads the new primary.
6. When DEVICE_ID reads 0x4A455453 again, read FEATURES, BW_PROFILES and
   OAM_FEATURES. FEATURES = 0x00000001 with BW_PROFILES = 0x01000001 and
   OAM_FEATURES = 0x01004001 shows that release 4.0 runs from the primary
   slot. FEATURES = 0 shows that the primary did not configure and release
   1.0 runs from the golden slot, and the host repeats from step 2. Any other
   set of values, among them the 0x00000001, 0x01000001 and 0 of release 3.0,
   shows that the primary slot does not hold the image just written, and the
   host repeats from step 2 as well.

FEATURES reads 0x00000001 in releases 2.x to 4.0 and BW_PROFILES reads
0x01000001 in releases 3.0 and 4.0, so neither shows that the update took
place, and step 6 must check all three registers.

Every sector that is written must be erased first, including those beyond
the end of the new bitstream that held the old one. Each frame of a
bitstream carries its own CRC16, so frames of the old release left behind a
torn write would pass their checks and load a mixture of the two releases.
An erased frame always fails its check (its CRC16 is 0xAC2D, the flash reads
0xFFFF). The state that a power loss leaves at each step is given in the
following table.

====  ======================================  ===========================================
Step  Primary slot after a power loss         Next power-up loads
====  ======================================  ===========================================
1     unchanged                               the old primary
2     old header and first frames, erased     the golden slot, after a CRC16 error at the
      frames after them                       first erased frame
2     blank, or sector 0 partly erased        the golden slot, no preamble (a)
3     new header and frames up to the last    the golden slot, after a CRC16 error at the
      page written, erased after them         first frame not written whole
4, 5  new primary, whole                      the new primary
====  ======================================  ===========================================

An upgrade takes the erase of
every sector that the old or the new primary occupies (34 sectors for
release 1.0, 35 for the 2,273,107 bytes of release 3.0, 36 for the
2,300,923 bytes of release 4.0) and the programming of every page of the new
primary that is not blank, at most 8,880 for release 3.0 and 8,987 for
release 4.0. With the typical figures of a 128 Mbit part (0.15 s to erase a
64 KB sector, 0.4 ms to program a page) that takes about 9 s, without the
transfer time of the host's own SPI port (a).

10 Service OAM
==============

10.1 OAM tables
---------------

Release 4.0 adds the table codes given in the following table. A command
with one of them goes to the OAM unit, which answers a write as well as a
read, and TBL_CMD.BUSY is set from the command through the cycle after the
answer, as for a meter operation (section 4). A read answer loads TBL_DATA0
to TBL_DATA7, with 0 in every word and bit that the table does not hold. A
write answer loads nothing, so the data words keep what the host wrote. An
index above the table's last one sets TBL_CMD.ERROR, as do codes 9 to 15.

=====  =====================  =======  ========================  ===========================================
Code   Table                  Index    Index meaning             Data words used
=====  =====================  =======  ========================  ===========================================
6      Local MEP              0..63    MEP                       DATA0, DATA1, and DATA2 on a read
7      MAID                   0..127   MEP * 2 + half            DATA0 to DATA5
8      Remote MEP             0..255   remote entry              DATA0, and DATA1 and DATA2 on a read
=====  =====================  =======  ========================  ===========================================

The layout of a local MEP is given in the following table.

=====  =====  ============================================================
Word   Bits   Field
=====  =====  ============================================================
DATA0  12:0   MEPID, 1 to 8,191
DATA0  18:16  MEL
DATA0  22:20  CCM interval code, 1 = 3.33 ms, 2 = 10 ms, 3 = 100 ms, 4 = 1 s,
              5 = 10 s, 6 = 1 min, 7 = 10 min, 0 = no CCM
DATA0  26:24  PCP of the CCM's tag
DATA0  27     TPID of the CCM's tag, 0 = 0x8100, 1 = 0x88A8
DATA0  28     RDI sent when DATA0[29] is 0
DATA0  29     automatic RDI, from presentRDI
DATA0  31     enable
DATA1  11:0   VID, 0 = untagged frames of the port
DATA1  18:16  port
DATA2  31:0   sequence number of the next CCM, read only
=====  =====  ============================================================

A write of a local MEP restarts its sequence number at 0, its transmit
countdown, and its error CCM and cross-connect defects. A MEP that has not
yet been visited in the first tick after a core reset reads sequence number
0 in DATA2. Half h of a MAID holds MAID bytes 24h to 24h + 23, byte
24h + 4k + j in DATA k bits 31 - 8j to 24 - 8j. A MAID write does not restart its MEP, so a
host changes a MAID with the MEP disabled. The layout of a remote MEP is given in the following table.

=====  =====  ============================================================
Word   Bits   Field
=====  =====  ============================================================
DATA0  12:0   MEPID
DATA0  21:16  local MEP that expects it
DATA0  31     enable
DATA1  0      loss of continuity, read only
DATA1  1      RDI of the last valid CCM, read only
DATA1  3:2    Port Status TLV value, bits 1:0, of the last valid CCM, 0 = none
DATA1  6:4    Interface Status TLV value, bits 2:0, 0 = none
DATA1  7      a valid CCM has been received since the entry started
DATA1  11:8   quarter intervals since the last valid CCM, saturating at 14
DATA1  31:16  CCMs with a sequence gap, saturating at 65,535
DATA2  31:0   sequence number of the last valid CCM
=====  =====  ============================================================

A write of a remote MEP restarts it. Loss of continuity, RDI, both TLV
values, the seen flag, the timer, the gap count and the last sequence number
are cleared, so the entry declares loss of continuity only after 3.25 to 3.5
intervals without a valid CCM. Every remote entry restarts in the same way
at a core reset, except that the timer of an enabled entry of an enabled MEP
with an interval starts at 1, because cycle 0 ends a quarter of every
interval.

10.2 CCM frames
---------------

A local MEP sends the CCM given in the following table, where n = 4 when its
VID is not 0 and n = 0 otherwise. The frame is 97 + n bytes without FCS.

=================  ======================================================
Bytes              Content
=================  ======================================================
0 to 5             01-80-C2-00-00-3x, x = MEL
6 to 11            OAM_MAC of the port
12 to 15           tag, when n = 4: TPID, then PCP, DEI 0 and VID
12 + n, 13 + n     0x8902
14 + n             MEL in bits 7:5, version 0
15 + n             opcode 1
16 + n             RDI in bit 7, interval code in bits 2:0
17 + n             first TLV offset, 70
18 + n to 21 + n   sequence number
22 + n, 23 + n     MEPID
24 + n to 71 + n   MAID
72 + n to 87 + n   0 (ITU-T Y.1731 loss-measurement fields)
88 + n to 91 + n   Port Status TLV: 2, 0, 1, value
92 + n to 95 + n   Interface Status TLV: 4, 0, 1, value
96 + n             End TLV, 0
=================  ======================================================

The Port Status value is 2 (psUp) and the Interface Status value 1 (isUp),
because a CCM is built only for a port that is up at its due time. The frame
leaves in 25 TX FIFO words untagged and 26 tagged.

10.3 Port counters and interrupts
---------------------------------

Release 4.0 adds the port counters given in the following table. Counters 29
to 31 read 0.

===  ================  ===========================================================
k    Name              Counts
===  ================  ===========================================================
22   TRAP_CCM_DROP     trapped CCMs refused by the CCM queue, at the ingress port
23   TRAP_HOST_DROP    trapped frames refused by the host queue, and CCMs matched
                       to no MEP and refused by the host receive buffer
24   OAM_TX_FRAMES     CCMs and host frames written whole into the TX FIFO
25   CCM_TX_DROP       CCMs replaced in the port's CCM slots, or lost at a port
                       reset or while the port was down
26   HOST_TX_SKIP      host frames skipped by the port
27   CCM_RX            trapped CCMs of the ingress port taken by the receiver
28   CFM_FILTERED      copies of CFM frames forwarded as data and refused at this
                       egress port by a local MEP at or above their level
===  ================  ===========================================================

TRAP_CFG, OAM_MAC_LO and OAM_MAC_HI keep their values through a core reset,
as the MEP table does, so the CCMs that the kept MEPs send after the reset
carry the ports' addresses. They are cleared by a board reset only.

TX_FIFO_FLUSHED also counts OAM frames counted in OAM_TX_FRAMES that a port
reset discarded from the TX FIFO. CORE_IRQ_STATUS and CORE_IRQ_ENABLE gain
bit 6 HOST_RX (a frame entered the host receive buffer), bit 7 HOST_TX_DONE
(every port of a host transmission was sent or skipped) and bit 8
MEP_DEFECT (a bit of MEP_CHANGED was set), as section 6 gives.
