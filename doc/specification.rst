==========================================
Eight-Port Access Switch Data Plane
==========================================

1 Overview
==========

The design is the data plane of an eight-port gigabit demarcation switch on a
Lattice LFE5U-85F-8BG756. Eight RGMII PHYs attach at 2.5 V, four on the left
edge and four on the right, and a host processor manages the device over SPI.

Every received frame is checked in its port's MAC and written once into a
central payload store as a chain of 64-byte cells with SECDED protection. The
classifier picks the egress ports and a rule group, admission decides every
copy, and each admitted copy gets its own headroom cell, into which the edit
engine of its side writes the new header right-aligned against the payload.
The reader of each egress port sends the headroom bytes from the copy's
offset, then the payload from the first byte past the original header, packs
them into 32-bit words and hands them to its MAC. The cells of a frame return
to a free list when its last copy has left.

A flow can also push up to three MPLS labels on its copies. The labels come
from the flow's entry in the flow table, and the rule of each copy sets how
many of them are pushed behind the MAC addresses and tags (section 3.6).

A frame can be metered at ingress by one of 256 bandwidth profiles, the
two-rate three-color meters of MEF 10.2. A red frame is dropped, the copies
of a yellow frame are admitted only to ports that hold few cells, and the
rule of a copy can carry the color out in the DEI bit of its outer tag
(section 13).

The host can send and receive frames, and the device runs the Ethernet
continuity check of 64 local maintenance end points (MEPs) in hardware. CFM
frames at the level of a local MEP, and slow protocol and LLDP frames where
the host enables it, are trapped to a local port instead of being forwarded
(section 14).

This specification describes release 4.0. Release 2.0 is release 1.0 with the
label push, and release 2.1 has the function of release 2.0 with parts of its
logic restructured for timing, so the two are called release 2.x below.
Release 3.0 is release 2.1 with the bandwidth profiles, and release 4.0 is
release 3.0 with service OAM. Release 1.0 is kept in flash as the golden
image, and release 4.0 replaces release 3.0 in the primary slot, on the same
pins, clocks and register addresses. The host tells the images apart by the
FEATURES, BW_PROFILES and OAM_FEATURES registers, and section 12 gives every
point at which releases 3.0, 2.x and 1.0 behave differently.

The units and their interfaces are given in Unit Interfaces and Internal
Formats, the ports and registers in Pins, Host Interface, Registers, the ball
plan in Pins, Clocks, Resets and Host Timing, the cell ownership protocol in
Cell Ownership Protocol, the review findings in Design Review and the
verification map in Test Plan.

2 Clocks
========

All internal clocks come from one EHXPLLL fed by the 25 MHz board reference.
The PLL settings are given in the following table.

==============  ======  =====================================================
Setting         Value   Result
==============  ======  =====================================================
CLKI_DIV        1       phase detector at 25 MHz
CLKFB_DIV       5       feedback from CLKOP, so CLKOP = 5 x 25 MHz
CLKOP_DIV       6       CLKOP 125 MHz, VCO 750 MHz
CLKOS_DIV       8       CLKOS 93.75 MHz
CLKOS2_DIV      15      CLKOS2 50 MHz
==============  ======  =====================================================

The clock domains are given in the following table.

================  =============  ============  =================================
Domain            Frequency      Source        Contents
================  =============  ============  =================================
``tx_clk``        125 MHz        CLKOP         TX MACs, TX FIFO read sides, TXC
``core_clk``      93.75 MHz      CLKOS         cell writer, classifier, trap
                                               stage, meter, admission, cell
                                               manager, payload store, edit
                                               engines, queues, reader,
                                               packers, local port, OAM unit,
                                               insertion points, core registers
``reg_clk``       50 MHz         CLKOS2        SPI slave, local registers,
                                               MDIO masters, LEDs
``rx_clk[i]``     125 MHz        RXC of port   RX MAC, RX FIFO write side
                  ±100 ppm       i
================  =============  ============  =================================

``tx_clk`` and ``core_clk`` come from one VCO and have no frequency offset,
but no path relies on their phase, and every path between them goes through a
crossing of section 9, as between every other pair of domains. No clock is
divided in fabric. The eleven internal clocks use eleven of the sixteen
primary clock lines.

3 Frame path
============

3.1 Receive
-----------

The RX MAC takes RXD and RX_CTL through IDDRX1F cells clocked by RXC. The
PHY's internal RX delay is on, so RXC arrives centered in its data. The
rising-edge sample gives the low nibble and RX_DV, and the falling-edge sample
the high nibble and RX_DV XOR RX_ER. The MAC accepts zero to seven preamble
bytes before the SFD and discards a frame with an eighth, and counts it nowhere. It checks the FCS
and the length and strips the FCS.

A frame is written into the core only when all of the following hold: its FCS
is good, its length with FCS is 64 to 1,526 bytes, RX_ER was never asserted
during its data, it is not a MAC control frame (EtherType 0x8808 at byte 12),
and the RX FIFO had room for it. The RX FIFO publishes its write pointer only
at the end of a good frame and rewinds it over a rejected one, so the core
never sees a partial or bad frame. A frame that reaches 1,527 bytes is ended
there with a length error, and the MAC discards its input until RX_CTL falls,
so a stuck PHY can never hold a buffer. A rejected frame is counted once,
under the first of these reasons: length, FCS or RX_ER, PAUSE, other MAC
control, RX FIFO full.

A PAUSE frame (destination 01-80-C2-00-00-01, opcode 0x0001) with a good FCS
and length passes its 16-bit quanta to the TX MAC of the same port. Every MAC
control frame is consumed and counted. A tagged frame with EtherType 0x8808
behind its tag is an ordinary frame and is forwarded.

3.2 Cell writer
---------------

Each port has its own 32-to-128 assembler, which reads its RX FIFO on every
cycle in which it has room. A round robin over the ports with a complete beat
gives the payload store's write port one beat a cycle. The first beat of each
cell takes a free cell, and the link of the previous cell is written in the
same cycle. The first 48 bytes of each frame go to the classifier as soon as
they are written. At the end of a frame the writer hands the frame, with its
classifier result, to the meter, which passes it on to admission with its
color in the order in which frames end (section 13).

A frame for which no free cell is offered when it needs one is ended with
``END_NO_CELL``, and its remaining words are read and discarded. A port reset
ends a frame in progress with ``END_ABORT``. Both are freed by admission and
counted, and neither is metered.

3.3 Classification
------------------

The parser recognizes an outer VLAN tag with TPID 0x8100 or 0x88A8 at byte 12
and, behind it, an inner tag with TPID 0x8100. The L2 header length is
l2 = 14 + 4 x (number of tags), and the inner EtherType is at byte l2 - 2. The
frame is IPv4 when that EtherType is 0x0800 and byte l2 has version 4 and an
IHL of 5 or more. TTL is byte l2 + 8 and the header checksum bytes l2 + 10 to
l2 + 11. The frame is MPLS when that EtherType is 0x8847 or 0x8848, and its
top label is then bytes l2 to l2 + 3. A third tag is not parsed, so a frame
with three tags shows EtherType 0x8100 and is neither IPv4 nor MPLS.

The lookup key is the outer VID (or the ingress port's default VID when the
frame is untagged) and the destination MAC. The flow table holds 1,024
host-written entries in 256 sets of four ways. The set of a key is the XOR of
the eight bytes of the 60-bit key {VID, DMAC}, taken from bit 0 upwards, the
last byte holding key bits 59:56. A hit needs a valid entry whose VID and DMAC
both equal the key, and the lowest hitting way wins. A hit gives the egress
port mask, the rule group and the entry's label stack, which holds three
labels of a 20-bit value and a 3-bit TC each, and one label TTL. A miss, and
every multicast or broadcast frame (bit 0 of the first DMAC byte set), takes
the flood path. It uses the ingress port's flood mask and default rule group
with an all-zero stack, and none of its copies gets a label. The ingress port
is always removed from the mask, so a frame has at most seven copies. There
is no hardware learning.

A hit also gives the meter field of the entry, and the flood path takes the
meter field of the ingress port's PORT_METER register (section 13.1). Each
entry is held and written as one word with its meter field, and a lookup
reads every way whole, so a frame always gets the stack and the meter of the
entry whose mask and group it uses. The stack travels with the frame to
admission and with each copy request to the edit engine, and the color
travels with them from the meter on.

The traffic class of a tagged frame is CLASS_MAP[PCP] of its ingress port,
with PCP taken from the outer tag. An untagged frame gets the port's default
class. Frames of one ingress port keep their arrival order within a class.

3.4 Admission
-------------

Every per-copy decision is made at admission, before the copy count is
written, so an edit engine never drops a copy and never meets an empty
headroom pool. The reasons are checked in the order of the following table,
and a dropped copy is counted once, under the first reason that applies, on
its egress port.

=====  ====================================================  ===============
Order  Condition for egress port e                           Counter
=====  ====================================================  ===============
1      the frame is a CFM frame forwarded as data, and an    CFM_FILTERED
       enabled local MEP of port e has its outer VID and a
       MEL at or above its MEL (section 14.1)
2      port e is down                                        DROP_DOWN
3      the rule of (group, e) edits the TTL, the frame is    DROP_TTL
       IPv4 and its TTL is 0 or 1
4      the frame hit the flow table, the rule of (group, e)  DROP_NON_IP
       has ``label_count`` > 0 and ``label_refuse`` set,
       and the frame is neither IPv4 nor MPLS
5      the frame is yellow and cells held by e + cells of    DROP_YELLOW
       the frame > YELLOW_LIMIT(e)
6      cells held by e + cells of the frame > CELL_LIMIT(e)  DROP_LIMIT
7      copies held by e >= effective quota of e, or the      DROP_QUOTA
       side would hold more than 256 headroom cells
=====  ====================================================  ===============

Reasons 3 and 4 exclude each other, because reason 3 needs an IPv4 frame. Only
a copy that passes reasons 1 to 5 is checked against CELL_LIMIT, the quota and
the side pool, so a refused copy takes no cell and no headroom cell. A red
frame is offered to no port. Its chain is freed at once, and it is counted in
the red counters of its meter, in no drop counter and not in RX_NO_COPY. A
trapped frame is offered to no port either and goes to the local port
(section 14.2).

A frame has ceil(L / 64) cells, where L is its length without FCS. A port
holds a copy, its cells and its headroom cell from admission until the copy
is retired. When the side pool cannot take every copy of a frame that passes
the other checks on that side, the lower-numbered ports of the side are
admitted first. Admission takes retires, port state, limits (YELLOW_LIMIT
among them) and quotas through a register, and its checks use the held
counts of the cycle before the decision, so a decision can be pessimistic by
two retires. The yellow check and the CELL_LIMIT check use the same held
counts. A good frame that is not red and has no admitted copy is counted in
RX_NO_COPY and freed at once. Two bits of
every rule, the TTL-edit bit (``ttl_dec``) and the refusal bit, are kept
beside admission and written in the same cycle as the rule. The refusal bit
is set when ``label_count`` > 0 and ``label_refuse`` is set. Admission takes the IPv4 flag
and the tag count from the classifier and finds the MPLS EtherType in the
frame's first 48 bytes.

A lowered headroom quota takes effect at once. A raised quota takes effect
only when every port of that side holds no more copies than its requested
quota, so a port that held more than its new quota when its quota was lowered
can never let the side promise more cells than it has.

The frame-table commit with the copy count is accepted before any copy
request leaves admission, so no copy can be released before its frame's
count exists.

3.5 Header edit
---------------

Each edit engine serves one side (engine 0 for ports 0 to 3, engine 1 for
ports 4 to 7) and holds a rule RAM of 128 rule groups with one 144-bit rule
per local egress port. The rule fields are given in the following table.

===================  =======  ====================================================
Field                Bits     Function
===================  =======  ====================================================
``smac``             47:0     new source MAC
``dmac``             95:48    new destination MAC
``tci_b``            111:96   TCI of the second pushed tag (TPID 0x8100)
``tci_a``            127:112  TCI of the first pushed tag, VID for translate
``label_count``      129:128  labels pushed from the flow's stack, 0 to 3
``tpid_a``           130      TPID of the first pushed or translated tag,
                              0 = 0x8100, 1 = 0x88A8
``push_count``       132:131  tags pushed, 0 to 2 (3 acts as 2)
``translate_tpid``   133      translate also replaces the TPID
``translate``        134      replace the VID of the outer tag left after
                              popping
``pop_count``        136:135  outer tags removed, 0 to 2 (3 acts as 2)
``ttl_dec``          137      decrement the IPv4 TTL
``set_smac``         138      replace the source MAC
``set_dmac``         139      replace the destination MAC
``label_ttl_copy``   140      label TTL from the frame, else the flow's label TTL
``label_multicast``  141      EtherType 0x8848 in front of the labels, else 0x8847
``label_refuse``     142      refuse at admission a copy that would get labels
                              but whose frame is neither IPv4 nor MPLS
``dei_mark``         143      DEI of the outer tag from the color of a metered
                              copy (section 13.5)
===================  =======  ====================================================

An all-zero rule forwards the frame unchanged, and a rule whose bits 143:140
and 129:128 are zero, as release 1.0 requires, pushes no label. The tag
operations are applied to the frame's tag stack in this order:

1. Pop removes the outermost min(pop_count, tags) tags.
2. Translate replaces the VID of the outermost remaining tag with
   ``tci_a[11:0]``, keeping its PCP and DEI. With ``translate_tpid`` set, its
   TPID becomes the one selected by ``tpid_a``. Without a remaining tag,
   translate does nothing.
3. Push adds t = min(push_count, 2 - remaining tags) tags on the outside.
   With t = 1 the tag is (``tpid_a``, ``tci_a``). With t = 2 the outer tag is
   (``tpid_a``, ``tci_a``) and the inner one (0x8100, ``tci_b``). A frame
   therefore never leaves with more than two tags.

When ``dei_mark`` is set and the frame was metered, the DEI of the outer tag
that results is then set to 1 for a yellow frame and to 0 for a green one.

The MAC addresses are replaced as their set bits say. The TTL edit is active
when ``ttl_dec`` is set, the frame is IPv4 and its TTL is 2 or more. It writes
TTL - 1 and updates the header checksum by equation 3 of RFC 1624,
HC' = ~(~HC + ~m + m'), in 16-bit one's-complement arithmetic, where m is the
word {TTL, protocol} and m' is {TTL - 1, protocol}. Admission drops every copy whose TTL
would reach 0 under the rule it reads. A copy admitted under a rule without
``ttl_dec`` and edited under one with it can reach the engine with a TTL of
0 or 1, which the engine leaves unchanged with its checksum (interface
document, section 8). Equation 3 gives the same
checksum as a full recompute for every valid header, including the cases in
which the sum passes through 0x0000 or 0xFFFF.

The original header length is H = l2, plus 12 when the TTL edit is active, so
H is 14, 18, 22, 26, 30 or 34. Labels are inserted into the new header and
never change H.

3.6 Label push
--------------

A copy pushes n labels, where n is the rule's ``label_count`` when the frame
hit the flow table and is IPv4 or MPLS, and 0 otherwise. Labels 0 to n - 1 of
the flow's stack are pushed, label 0 outermost, so a rule that pushes fewer
labels than the flow holds takes the outer ones. Each pushed label is an RFC
3032 label stack entry, whose fields are given in the following table.

=======  ======  ================================================================
Field    Bits    Value
=======  ======  ================================================================
Label    31:12   value of label k of the flow's stack
TC       11:9    TC of label k of the flow's stack
S        8       1 for the last pushed label (k = n - 1) of an IPv4 frame, else 0
TTL      7:0     label TTL, the same for every label of the copy
=======  ======  ================================================================

An MPLS frame keeps its own label stack behind the pushed labels, so its
bottom of stack stays in its received bottom label, and every label pushed on
it has S = 0. The label TTL is given in the following table.

==================  ======  ======================================================
``label_ttl_copy``  Frame   Label TTL
==================  ======  ======================================================
0                   any     TTL of the flow's stack
1                   IPv4    IPv4 TTL after the TTL edit, which is TTL - 1 when the
                            edit is active and the received TTL otherwise
1                   MPLS    TTL of the received top label (byte l2 + 3)
==================  ======  ======================================================

With n > 0 the EtherType in front of the labels is 0x8848 when
``label_multicast`` is set and 0x8847 otherwise, and it replaces the frame's
inner EtherType. With n = 0 the inner EtherType is kept. The edit engine finds
the MPLS EtherType and the top label's TTL in the 48 header bytes that it
receives with each copy request, which hold them for every tag count.

The new header holds, in wire order, the destination MAC, the source MAC, the
tags that result from the tag operations, the EtherType, labels 0 to n - 1
and, when the TTL edit is active, bytes 0 to 11 of the IPv4 header with the
new TTL and checksum. Its length H' is 14 + 4 x (tags out) + 4 x n, plus 12
with the TTL edit. It lies between 14 and 14 + 8 + 12 + 12 = 46 bytes, the
largest header having two tags out, three labels and the TTL edit.

A copy of a flow hit whose frame is neither IPv4 nor MPLS (an ARP, IPv6 or
three-tag frame), under a rule with ``label_count`` > 0, is refused at
admission and counted in DROP_NON_IP when ``label_refuse`` is set (section
3.4). Otherwise it is sent with its MAC and tag edits, no label and its own
EtherType. The engine pushes no label on such a frame whatever rule it reads.

The egress frame is the new header followed by the received bytes H to L - 1,
which for an MPLS frame begin with its received label stack. Its length is
L' = L - H + H'. Tags add at most 8 bytes and labels 12, so L' is at most
1,522 + 20 = 1,542 bytes without FCS. The TX MAC pads a frame shorter than 60
bytes with zeros and appends a new FCS.

The label push has these limits, which the host must respect:

- The stack is pushed as the host wrote it. No label value is checked, so the
  reserved values 0 to 15 of RFC 3032 and a label TTL of 0 leave as written.
- The count is set per rule and the stack per flow. A flow whose stack was
  written with fewer labels than its rule pushes sends the missing ones with
  value 0 and TC 0, and an entry written with DATA5 to DATA7 at 0 also has
  a label TTL of 0. An entry written without DATA5 to DATA7 takes the stack
  that the data words still hold (interface document, section 4). Flows
  whose stacks differ in depth must use different rule groups.
- The flood path never pushes labels and is never refused by the label
  policy, so an unknown unicast, multicast or broadcast frame reaches a port
  in its flood mask without labels. A port whose traffic must be labelled
  should be left out of every flood mask.
- An egress frame can reach 1,546 bytes with FCS, which is more than the
  1,526 bytes that the receive MAC of this device accepts. The far end of a
  port with label rules must accept frames of that length.

3.7 Headroom and splice
-----------------------

Each side has 256 headroom cells of 64 bytes. The engine takes a cell from its
free list for every copy and writes the new header at bytes 64 - H' to 63, so
the header ends exactly where the payload takes over. The offset 64 - H' lies
between 64 - 46 = 18 and 64 - 14 = 50, so a header always lies in beats 1 to
3 of its cell and beat 0 is never used.

The reader of the egress port sends the headroom bytes from offset 64 - H' to
63, then the payload bytes H to L - 1. Byte H always lies in the frame's head
cell because H <= 34, whatever labels the copy carries. Beat b of the k-th
cell of a chain holds frame bytes 64k + 16b to 64k + 16b + 15. The header
beats start at lane (64 - H') mod 16 and the payload at lane H mod 16, and
the last payload beat ends at lane (L - 1) mod 16. The packer joins the valid lanes of both streams through a
128-bit byte rotator into 32-bit words for the TX FIFO.

3.8 Egress queues and transmit
------------------------------

Each port has four class queues served in strict priority, class 3 first,
kept as linked lists through headroom cell numbers, so a queue needs no
storage of its own beyond a next pointer and a descriptor per headroom cell.
The packer's words reach the TX FIFO through the port's insertion point,
which passes them unchanged while no OAM frame waits (section 14.4).

The TX MAC starts a frame only when the whole frame is in its FIFO, sends
seven bytes 0x55 and the SFD, the frame, padding to 60 bytes, the FCS and a
gap of at least 12 bytes, and drives TXD, TX_CTL and TXC through ODDRX1F
cells. The PHY's internal TX delay is on, so TXC leaves edge-aligned with its
data. A copy that met an uncorrectable error is sent with its FCS inverted.
A PAUSE timer of quanta x 512 bit times (64 ``tx_clk`` cycles a quantum)
stops new frames after the current one, and quanta 0 ends it.

4 Sizes and margins
===================

4.1 Rates
---------

A frame of L bytes without FCS takes L + 24 bytes of wire time (FCS, preamble
with SFD, and gap), at 125 MB/s. The loads on the shared resources at line
rate on all eight ports are given in the following table.

==========================  ==============================  ========  =========
Resource                    Worst case                      Load      Capacity
==========================  ==============================  ========  =========
Payload store write port    ceil(L/16) beats per L + 24     62.5 M/s  93.75 M/s
                            bytes, bound 125e6/16 a port
Payload store read port     ceil((L - H)/16) + 1 beats per  65 M/s    93.75 M/s
                            egress frame
Link RAM reads              allocations and next-cell       45 M/s    93.75 M/s
                            lookups
Cell allocation             2 cells per 89 bytes (L = 65)   22.5 M/s  46.9 M/s
Frame table operations      commits and releases            23.8 M/s  93.75 M/s
Flow table lookups          one a frame, two reads each     11.9 M/s  46.9 M/s
Cell writer commits         one every second cycle or more  11.9 M/s  46.9 M/s
Admission                   one frame in 6 cycles or more   11.9 M/s  15.6 M/s
Meter pipeline, odd cycles  one frame or host operation a   11.9 M/s  46.9 M/s
                            cycle
Meter refills, even cycles  one meter every even cycle      46.9 M/s  46.9 M/s
Edit engine, one side       one copy a cycle                5.95 M/s  93.75 M/s
Headroom reads, one side    3 beats a copy                  17.9 M/s  93.75 M/s
Retire bus                  one copy a cycle                11.9 M/s  93.75 M/s
Trap stage                  a frame in 2 cycles, a CFM      11.9 M/s  46.9 M/s
                            frame in 4
Payload store read port,    7 beats a CCM, 96 a maximum     1.5 M/s   28.75 M/s
local reader                host frame, in cycles left
                            free
CCM receiver                256 remote MEPs at 3.33 ms      76,800/s  1.23 M/s
CCM generator               one CCM a slot of 1,220 cycles  19,200/s  76,844/s
==========================  ==============================  ========  =========

The payload write bound is 7.81 M beats/s a port (at L = 1,505, 95 beats per
1,529 bytes give 7.77 M/s), 62.5 M/s for eight ports, or two thirds of the
write port. A single round robin of one 32-bit word a cycle over the eight
RX FIFOs would give only 93.75 M words/s against the 250 M words/s needed,
which is why every port has its own assembler.

Allocation peaks at L = 65, where a frame needs two cells every 89 bytes of
wire time, 2.81 M cells/s a port and 22.5 M cells/s in all. The required
allocation rate is 30 M cells/s. A pop registers its link-RAM address, the
EBR takes it at the next edge, and the EBR output register and the corrected
word follow, so the list head holds the next cell four cycles after the pop
was issued, when the next pop of that list can issue. With the two lists
taken in turn this gives two cells in four cycles, 2 x 93.75 / 4 =
46.9 M cells/s (47.3 M cells/s measured over 1,000 cells in the tb_cell_manager
allocation test, which starts with a full prefetch FIFO). An 8-cell prefetch
FIFO of popped cells feeds the writer, and pops share the link-RAM read port
with the reader's next-cell lookups.

Admission takes a frame, prepares and decides it, commits its count and hands
its copy requests over in six cycles at best, which leaves 31 % above the
11.9 M frames/s of eight ports of minimum-size frames. An engine issues the
copies of a request in one cycle each, at most four, so it is free again
before the next request arrives. The label push may lengthen the engine's
pipeline but must not add an issue cycle. At two cycles a copy the
four copies of a side would take eight cycles, and admission would fall to
93.75 / 8 = 11.7 M frames/s, below the 11.9 M frames/s needed. Admission
offers a side at most four copies in six cycles (62.5 M copies/s), and the
engine issues 93.75 M copies/s.

The meter sits in front of admission and leaves its rate as it was. Frames
use only the odd cycles of the meter pipeline, 46.9 M/s against 11.9 M
frames/s, and the refills have the even cycles to themselves. The cell writer
offers a frame to the meter at most every second cycle, and the meter holds
two frames. The color of each is known seven or eight cycles after the meter
took it (section 13.7), so a colored frame is waiting whenever admission is
ready for the next one, six cycles after the last.

Labels only lengthen egress frames, so the egress loads of the table (payload
reads, headroom reads, retires and the 5.95 M copies/s that a side edits at
most) stay the worst case. An egress port, however, sends fewer frames than
its ingress ports deliver when its copies grow. A copy that grows by g bytes
takes L + g + 24 bytes of wire time against the L + 24 of its frame, so a port
fed at line rate must refuse g / (L + g + 24) of its copies. The largest
growth is g = 20 (two tags and three labels pushed on an untagged frame). The
rates of one egress port fed at line rate with that growth are given in the
following table.

=============================  ============  ============  ==================
Frames                         Received      Sent          Refused
=============================  ============  ============  ==================
64 bytes (L = 60, L' = 80)     1.488 M/s     1.202 M/s     0.286 M/s, 19.2 %
1,526 bytes (L = 1,522,        80.85 k/s     79.82 k/s     1.03 k/s, 1.28 %
L' = 1,542)
=============================  ============  ============  ==================

The excess fills the port's queue and is then refused at admission. With
64-byte frames the headroom quota of 64 copies fills first, after
64 / 0.286 M/s = 0.22 ms, and the refused copies are counted in DROP_QUOTA.
With 1,526-byte frames of 24 cells the payload-cell limit of 192 cells, 8
copies, fills first, after about 8 / 1.03 k/s = 7.8 ms, and the refused copies
are counted in DROP_LIMIT. Tag pushes of release 1.0 do the same with g up to 8.

The service OAM of release 4.0 adds the last four rows of the table. The trap
stage sits between the cell writer and the meter and leaves their rates as
they were, since a CFM frame takes 4 cycles of it against the 6 cycles that
admission takes for any frame. The local reader issues a payload read only
in a cycle in which no port reader issues one, which at line rate leaves
93.75 - 65 = 28.75 M beats/s. A CCM of 97 to 105 bytes takes 7 beats and one
link lookup, so 200,000 CCMs/s take 1.4 M beats/s. Host frames leave the
local port no faster than the host takes them through SPI, at most 1.56 MB/s
at 12.5 MHz, or about 0.1 M beats/s.

The receiver finishes a CCM with t TLVs before its End TLV every X + 4
cycles back to back, where X depends on t and on the remote entry that
matches (Unit Interfaces and Internal Formats, section 11.7.3). The usual
CCM, with Port Status and Interface Status TLVs, takes 45 to 76 cycles,
which is 2.08 M to 1.23 M CCMs/s. Window reads, MAID writes and the sweep at
each tick lengthen it. The worst of these figures is 16 times the 76,800
CCMs/s of 256 remote MEPs at 3.33 ms, and 6.2 times the 200,000 CCMs/s that
the receiver needs whatever the tables hold. Section 14.6 also sets the
target of one CCM every 96 cycles (976,000/s), so that CCMs that one port
delivers back to back never gather in the CCM queue, and the receiver meets
it with 20 cycles to spare.

A far end that sends 16 tagged CCMs back to back on one port (Design
Review, S8) delivers one every 93.75 cycles. The receiver, which took at
most 75.9 cycles a CCM sustained with the tick sweeps included in the unit
testbench, has finished each before the next arrives, so the CCMs do not
gather in the port's share of the CCM queue (8 frames).

A burst transfer moves a maximum frame of 381 words in 32 + 381 x 32 =
12,224 SCK periods, 0.98 ms at 12.5 MHz, against 1.95 ms for 381 single
transfers of 64 periods each.

A CCM of 97 + n bytes (n = 4 when tagged) takes 121 + n bytes of wire time
with its FCS, preamble and gap, 0.97 us untagged and 1.00 us tagged. A MEP
sends at most 300 CCMs/s, so the 64 MEPs send at most 19,200 CCMs/s, and a
port that carries all of them gives 1.9 % of its wire time to them. The host
can write at most about 1,000 maximum frames a second, each 12.4 us on the
wire, which is 1.2 % of a port. OAM frames take this wire time from the data
of their port, so a port fed at line rate sends fewer data frames, and the
excess is refused at admission as for the label growth above. With 64 MEPs
at 3.33 ms on one port fed with 64-byte frames, about 28,600 frames/s are
refused.

4.2 Buffers
-----------

The RX FIFO of 512 words of 36 bits holds one frame of up to 1,522 bytes
(381 words). Its reader drains a port at 46.9 M words/s or more even when all
eight ports compete, against 31.25 M words/s written, so the occupancy is
highest when a frame is published and falls afterwards. The margin of 131
words is 4.2 us of line rate. A clock offset of ±100 ppm changes the write
rate by 3 k words/s and does not change this.

The TX FIFO of 512 words of 4 bytes holds the largest egress frame, 1,542
bytes (section 3.6), in ceil(1,542 / 4) = 386 words, which leaves 126 words.
Because the TX MAC starts a frame only when the whole frame is in the FIFO,
underrun is impossible, and a frame longer than 512 words could never start.
A second frame of 386 words finds 126 words free when the first starts and is
complete once the MAC has read 386 - 126 = 260 words of the first (8.3 us of
its 12.3 us), because the packer writes up to 375 MB/s against 125 MB/s read.
The next frame is therefore complete before the gap after the current one
ends. ``tx_clk`` and ``core_clk`` share the VCO, so no drift accumulates
between them.

An ingress port whose clock is 100 ppm fast, sending at full line rate to an
egress port on our 100 ppm slow reference, delivers 200 ppm more than the
egress can send, 25 kB/s. The backlog first fills the TX FIFO and the
packer (about 908 bytes, 36 ms) and then grows in held cells. With 1,526-byte
frames, which fill their cells, the port's payload-cell limit of 192 cells is
reached after about half a second, and copies are then dropped and counted in
DROP_LIMIT. Short frames reach the headroom quota of 64 copies first (about
0.3 s at 64 bytes) and are counted in DROP_QUOTA. This holds for any
store-and-forward switch that keeps the standard gap. The case
drift_full_load runs 81 ms of it and measures 388 held cells/s with
1,526-byte frames, the derived rate.

The local port and the OAM unit add the buffers of the following table.

====================  ==================================  ========================================
Buffer                Limit                               Holds
====================  ==================================  ========================================
CCM queue             32 frames and 60 cells, 8 frames    30 CCMs, 8 of one ingress port, since
                      and 16 cells of one ingress port    every CCM takes two cells
host queue            64 frames and LOCAL_CELL_LIMIT      two maximum frames of 24 cells, or 32
                      cells (64 at reset)                 frames of two cells
CCM staging           five CCMs of up to 512 bytes        the CCMs taken from the CCM queue until
                                                          they are checked, and up to two CCMs
                                                          matched to no MEP until the host takes
                                                          them
host receive buffer   1,024 words, 7 frames               two maximum frames of 381 words with one
                                                          more word each (764 words)
host transmit buffer  381 words                           one frame of 60 to 1,522 bytes
CCM slots             two CCMs of up to 26 words a port,  the two newest CCMs of the port that
                      one EBR for all ports               have not been granted
====================  ==================================  ========================================

Every CCM is at least 89 bytes long without FCS and so takes two cells, which
is why the frame limits of the CCM queue are never reached by CCMs. A staged
CCM holds its first 512 bytes, the bytes of one port's share of the CCM
queue. The receiver takes a CCM from the queue only while three of its five
staging slots are free. Up to two CCMs matched to no MEP stay in their slots
until the host takes them, and count in the 7 frames and the 1,024 words of
the host receive buffer although they hold no word of it. A CCM is kept only
while the buffer, with a host frame being written, holds at most five
frames.

An OAM frame is granted the stream only once the TX FIFO has room for all of
it (26 words for a CCM, up to 381 for a host frame), so it never waits
inside the FIFO, and the TX MAC, which starts only whole frames, cannot
underrun on it. A maximum host frame leaves 131 words of the FIFO to earlier
frames.

4.3 Limits and quotas
---------------------

The store has 2,048 cells, of which the two list anchors (section 5.2) are
never allocated, leaving 2,046. A frame being received holds up to 24 cells,
and one waiting for admission up to 24 more, so at most 384 cells are in
flight. The default payload-cell limit of 192 cells a port keeps
8 x 192 + 384 = 1,920 cells below 2,046, so queued copies can never exhaust
the store with the default settings. A host that raises the limits accepts
that an ingress frame can find no free cell, in which case it is dropped and
counted in RX_NO_CELL.

YELLOW_LIMIT(p) is set below CELL_LIMIT(p) to keep the last cells of a
congested port for green copies. Its reset value of 4,095 cells is more than
the store holds, so it refuses nothing until the host lowers it.

The local port holds at most 60 cells in its CCM queue and LOCAL_CELL_LIMIT
cells in its host queue. With the default limits 8 x 192 + 384 + 64 + 60 =
2,044 cells therefore stay within the 2,046 allocatable ones. A host that raises LOCAL_CELL_LIMIT accepts the same risk as with
CELL_LIMIT. A trapped frame takes no port copy, so it counts against no
CELL_LIMIT and no headroom quota.

The default headroom quota is 64 copies a port, 256 for the four ports of a
side, which equals the side's pool. Admission also refuses any copy that
would take a side past 256 held cells, so the pool can never run empty
whatever quotas the host writes.

4.4 Drain time
--------------

A port is down when the host disables it, its PHY reports no link at an MDIO
poll, or its receive clock has been missing for 2 us (188 ``core_clk``
cycles). A poll frame takes 66 MDC periods (26.4 us), so each of the four
PHYs of a bus is read every 105.6 us, or every 211.2 us while host MDIO
commands are queued, because a host command is sent at most once between two
polls. A down port holds at most 256 copies, the one in progress included.
The reader retires each with a queue pop and one retire-bus cycle, under 8
cycles a copy, so a drain takes under 2,100 cycles (22 us). The whole
sequence from link or clock loss to free cells therefore takes under 0.25 ms,
well inside the 10 ms bound. Because a down port is held in port reset, which
ends any PAUSE, a paused port drains as fast.

4.5 CCM departure
-----------------

A CCM is due at the visit of its MEP (section 14.5), in cycle 78,125 k +
1,220 m after cycle 0 of the last core reset for MEP m in tick k. When its
port is neither paused nor in reset from the due time to the departure, the
CCM is granted the stream, and so can no longer be replaced, at most 2,660
cycles after it is due, and its first word is in the TX FIFO 4 cycles later.
The wait is composed as the following table gives.

==============================================================  ============
Step                                                            Cycles
==============================================================  ============
CCM built, offered, port held at a boundary and ready           44
the packer's frame in progress (1,542 bytes at most) written    2,028
and 27 words free: at most 412 words of the TX FIFO content
sent, in at most 33 frames padded to 60 bytes, 4 x 412 + 33 x
32 = 2,704 bytes (21.63 us)
free count through the synchronized read pointer, ready         7
registered
a host frame of another port decided just before, 382 cycles,   384
and one cycle for each of at most two window reads
the CCMs of the seven other ports, 26 cycles each, and one      197
cycle for each port that the decision looks at
decision to the first word in the TX FIFO                       4
sum                                                             2,664
==============================================================  ============

The host frame comes in at most once, because no host frame is decided while
a port has a CCM ready, and the choice goes around the ports in turn, so each
other port sends at most one CCM first. With frames of 60 bytes or more in
the TX FIFO the 412 words span at most 29 frames, 4 x 412 + 29 x 24 = 2,344
bytes (18.75 us, 1,758 cycles), so the CCM is granted within 2,390 cycles and
its first word is in the TX FIFO within 2,394 cycles of its due time.

The MEP of the next slot on the same port is due 1,220 cycles later and
takes the second slot, so a CCM is replaced only when the MEP two slots later
claims a slot (1,220 x 2 + 9 = 2,449 cycles after the due time) before the
CCM is granted. With frames of 60 bytes or more in the TX FIFO this cannot
happen, whatever MEPs the port has. Frames shorter than 60 bytes, which a
copy that lost its tags can be, lengthen the worst wait to 2,660 cycles, and
a CCM can then be replaced when its port has MEPs in both following slots,
the TX FIFO is full of such frames behind a maximum frame, a host frame was
just granted and every other port has a CCM ready in the same cycles. A
paused port replaces its older waiting CCM at every further CCM that is due
for it, and the other ports are not delayed by it, because a port that has
no room is never granted.

The first preamble byte of the CCM appears on TXD no earlier than its due
time and at most 47.2 us after it, or at most 59.6 us after it when a host
frame of its own port was granted before the CCM was ready. The top-level
comparator holds every CCM that is not replaced to these bounds. The bound is
composed as the following table gives.

==============================================================  =========
Step                                                            Time
==============================================================  =========
CCM built, offered and port held at a boundary (43 cycles)      0.46 us
TX FIFO content ahead of it at the hold sent: 512 words in at   26.62 us
most 40 frames, each padded to 60 bytes and followed by FCS,
preamble and gap, 2,048 + 40 x 32 = 3,328 bytes
the packer's frame in progress sent: 1,542 + 24 = 1,566 bytes   12.53 us
the older CCM of the port sent: 101 + 24 = 125 bytes            1.00 us
wire idle while the CCM waits for its grant (585 cycles)        6.24 us
CCM written whole (26 cycles), its write pointer published and  0.35 us
the frame started by the TX MAC (4 ``tx_clk`` cycles)
sum                                                             47.20 us
a host frame of the port granted first: 1,522 + 24 bytes        12.37 us
==============================================================  =========

The wire can be idle ahead of the CCM only while the packer completes its
frame and while the CCM waits for its grant with nothing left to send. The
walker of the port is granted a payload read at least once in eight cycles,
187.5 MB/s against the 125 MB/s that the port sends, so the packer writes a
1,542-byte frame in at most 8.2 us, less than the 26.62 us that the FIFO
content ahead of it can take. ``tx_clk`` and ``core_clk`` come from one VCO,
so the figures do not drift apart. The testbench knows the due time from
cycle 0 of the core reset or from TICK_COUNT.

5 Memories
==========

5.1 Organization
----------------

Every memory is inferred from plain RTL, so a testbench can reach its
contents. The memories are given in the following table.

=====================  ===============================  ======================  ============
Memory                 Organization                     Protection              Owner
=====================  ===============================  ======================  ============
Payload store          8,192 x 144 (2,048 cells x 4)    two (72,64) SECDED      payload_store
                                                        words a beat
Link RAM               2,048 x 16                       (16,11) SECDED          cell_manager
Frame table            2,048 x 22 (tail, count, bad,    (21,15) SECDED, the     cell_manager
                       given-up mark)                   mark unprotected
Headroom store         256 cells x 3 beats x 144 a      two (72,64) SECDED      edit_engine
                       side                             words a beat
Rule RAM               512 x 144 a side                 none                    edit_engine
Flow table             256 sets x 4 ways x 163, two     none                    classifier
                       arrays of 512 x 163 in 10 EBR
Meter configuration    256 x 86                         none                    meter
Meter buckets          256 x 64 (C and E)               none                    meter
Meter counters         256 x 240 (six of 40 bits)       none                    meter
Queue links            256 x 8 and 256 descriptors a    none                    egress_queues
                       side
Counters               512 x 32                         none                    core_regs
RX and TX FIFOs        512 x 36 a direction a port      none                    mac_port
MAID RAM               1,024 x 32, 16 words a MEP       none                    oam_tx
                       (MAID, configuration, sequence
                       number, countdown), 2 EBR
CCM slots              512 x 33 (two slots of 32 words  none                    oam_tx
                       a port), 1 EBR
Host transmit buffer   512 x 32, 384 words used, 1 EBR  none                    oam_tx
Receive buffer         512 rows x 4 x 32 (host ring,    none                    oam_rx
                       five CCM staging slots, remote
                       entry keys), 4 EBR
Remote MEP entries     512 x 36 (rows A and B of 256    none                    oam_rx
                       entries), 1 EBR
MEP state              192 x 59 (state, MEPID and       none                    oam_rx
                       interval, key), 2 EBR
Local queues           256 x 22 (two words a            none                    local_port
                       descriptor), 1 EBR
=====================  ===============================  ======================  ============

A flow entry holds the 76 bits of the mask, group, VID, DMAC and valid bit
and the 77 bits of its label stack (three labels of 20 + 3 bits and an 8-bit
TTL). Ways 0 and 2 of a set share one array and ways 1 and 3 the other, so a
lookup reads two ways a cycle. Each array word holds the 153 bits of an entry
and its 10-bit meter field, 163 bits, and takes ceil(163 / 36) = 5 EBR of
512 x 36, 10 in all, against 6 for the 76-bit entries of release 1.0. The
meter field uses 10 of the 27 bits that release 2.x leaves unused in these
EBR, so the flow table gains no EBR in release 3.0. The rule RAMs keep their
width, because the label controls and ``dei_mark`` use bits that release 1.0
reserved.

The three meter RAMs hold one word a meter and are each read and written
once an operation by the pipeline of section 13.7. In EBR of 512 x 36, half
of each unused, the configuration takes 3 EBR, the buckets 2 and the
counters 7, 12 in all.

The headroom store of a side is three banks of 256 x 144, one for each of
beats 1 to 3, each 4 EBR when all its bits are written. With H' <= 34 release
1.0 never writes cell bytes 16 to 29 with anything but zero, so synthesis keeps
only 26 bits of bank 1 in 1 EBR. With H' up to 46 the header starts at cell
byte 18 and bank 1 takes all 4 EBR, 3 more a side. The free list of returned
headroom cells (256 x 8) is therefore held in LUT RAM instead of an EBR, one
fewer a side. The label push adds 4 EBR to the classifier and 3 - 1 = 2 to
each engine with its rule RAM, 4 + 2 x 2 = 8 in all, which is the whole limit
of 8 with no margin.

The OAM unit of release 4.0 takes 11 EBR, 4 in ``oam_tx`` and 7 in
``oam_rx``, and the local port 1, so release 4.0 adds 12 EBR, the whole of
the 12 DP16KD that it may add, with no margin. The receive buffer takes one
EBR for each of its four words, so that a 16-byte beat of the local port is
written in one cycle, and the remote entries fit one EBR because row A and
row B of an entry are two words of 36 bits. The insertion points hold no
RAM, the MEP keys of the trap stage are registers, and the MEP status and
configuration copies of ``oam_rx`` are LUT RAM. ``make unit-util-oam`` gives
the figures of the tree.

The host tables (flow table, rule RAMs and meter configuration) are written
only by the host and keep their contents through a core reset. They are zero
after configuration, so a switch that has not been set up floods every frame
unchanged, pushes no label and meters nothing. The meter buckets and counters
are set by the start-up sweep after every core reset (section 13.8).

The MEP, MAID and remote tables of release 4.0 are host tables too. They keep
their contents through a core reset, while the state of every remote entry
restarts (section 14.8). They are zero after configuration, so no MEP is
enabled and the device forwards as release 3.0.

5.2 Free lists
--------------

The free cells form two linked lists in the link RAM, taken in turn, so a
whole chain is freed with one link write and allocation is not limited by one
link-RAM loop. The last cell of each list is its anchor and is never
allocated, so an append, which writes the link of the list's last cell, never
writes a word that a pop is reading. An appended chain counts as free only
from the cycle after its link write. A chain goes to the list with fewer free
cells. The rules that verification needs are summarized in section 11.

6 Errors
========

Single-bit errors are corrected and counted once for every read that corrects
them, so a corrected word read by seven copies adds seven. The effect of an
uncorrectable error in each memory is given in the following table.

==================  ============================================  ========================  ==============
Memory              Effect of an uncorrectable word               Counters                  Interrupt bits
==================  ============================================  ========================  ==============
Payload store       the copy is sent to its end with its FCS      PAYLOAD_DBE, TX_BAD       PAYLOAD_DBE
                    inverted
Headroom store      the copy is sent with its FCS inverted        HEADROOM_DBE, TX_BAD      HEADROOM_DBE
Link RAM, in a      the reader never follows the word, ends the   LINK_DBE, TX_BAD,         LINK_DBE,
frame's chain       copy after the last cell it knows with its    CELLS_LOST at the last    CELLS_LOST
                    FCS inverted and marks the frame bad, so the  release
                    frame's last release frees nothing
Link RAM, in a      the pop that meets it retires that free       LINK_DBE, LISTS_RETIRED   LIST_RETIRED
free list           list, and allocation goes on from the other
                    list
Frame table         the first release that meets the word gives   FTABLE_DBE, CELLS_LOST    FTABLE_DBE,
                    the frame up, its cells are counted lost      at that release           CELLS_LOST
                    once and kept out of the free lists, and
                    later releases of the frame find count 0
==================  ============================================  ========================  ==============

An uncorrectable frame-table word gives no count that can be trusted, so
its frame is given up at the first release, even when copies are still
queued. Those copies are still sent, and their releases change nothing. The
word is written back with a given-up mark kept beside the code word, so a
second uncorrectable read of the same word, from a further error, does not
report the cells lost again. A commit of a new frame clears the mark. The
mark itself is not protected, so a loss is hidden or counted twice only after
two independent faults, one of them in the mark. A
release that takes its count from a pending write (section 11) never meets
the failed word. Cells kept out by an error come back at the next core reset,
which rebuilds both lists. A copy is never sent with a good FCS over data that failed its
check. Errors are planted through ERR_INJECT, whose rules are given in Pins,
Host Interface, Registers, section 3.2.

The meter RAMs have no protection and no injection target. A flipped bucket
bit is gone once the bucket has filled to its size, because a refill is
capped there. A flipped configuration bit stays until the host writes that
meter again, and a flipped counter bit until the counters are cleared or a
core reset clears them.

7 Resets
========

7.1 Reset sources
-----------------

Every reset is released through a synchronizer of the domain that it clears.
Every reset but ``core_rst`` is also asserted asynchronously. ``core_rst`` is
asserted on a ``core_clk`` edge, two edges after its source, or later while a
host table write that a unit has taken is still being written, and at the
latest 13 edges after its source (section 7.3). The resets are given in the
following table.

=================  ==============================  ===================================  ====================================
Reset              Asserted by                     Released                             Clears
=================  ==============================  ===================================  ====================================
board              ``rst_n`` low                   with ``rst_n`` high, through the     every reset below, and holds every
                                                   resets below                         ``phy_rst_n`` low
``reg_rst``        board reset, PLL not locked     3 ``reg_clk`` flops                  SPI slave, registers 0x0000 to
                                                                                        0x00FF, bridge ``reg_clk`` side,
                                                                                        MDIO masters, LEDs, and sets
                                                                                        ``core_hold``
``core_rst``       ``core_hold`` (``reg_rst`` or   15 ``core_clk`` edges after          every ``core_clk`` unit, registers
                   CONTROL.CORE_RESET, held until  ``core_hold`` is clear               0x0100 and above, every counter,
                   the bridge is idle), board                                           free lists (rebuilt), frame table,
                   reset, PLL not locked                                                queues, meter buckets and counters
                                                                                        (start-up sweep), and every port
                                                                                        reset, but not TRAP_CFG, OAM_MAC_LO
                                                                                        and OAM_MAC_HI
``port_rst[p]``    port p down, ``core_rst``       at least 32 ``core_clk`` cycles,     RX MAC, both sides of the RX and TX
                                                   ending 32 cycles after port p is     FIFOs, TX MAC, PAUSE handshake and
                                                   up                                   timer, packer p, writer context p
``stats_rst``      board reset only                3 ``core_clk`` flops, then 2 flops   MAC statistics counters and their
                                                   in each ``rx_clk`` and in            synchronizers, sent-frame counts
                                                   ``tx_clk``                           of the TX MACs, receive clock
                                                                                        divider and timer, TRAP_CFG,
                                                                                        OAM_MAC_LO and OAM_MAC_HI
``phy_rst_n[p]``   board reset, PHY_RESET bit p    first ``reg_clk`` edge after         the PHY of port p
=================  ==============================  ===================================  ====================================

A core reset keeps the flow table with its meter fields, the rule RAMs, the
TTL-edit and refusal bits, the meter configuration, the registers in
``reg_clk``, the MAC statistics counters and the PHYs. A port reset keeps the
held counts, the queue of the port, the statistics counters, every register
and every meter. The queued copies of the port are drained by its walker
(section 8.2), which is the only path by which they and their cells return.

Each clock domain is reset alone as the following table gives. No reset
clears one side of a crossing without the other, except the statistics
counters, the sent-frame counts of the TX MACs and the receive clock divider,
which are kept out of port and core resets and are tracked by their
receivers.

===============  ========================================  ==============================================
Domain           Reset of that domain alone                Effect across its crossings
===============  ========================================  ==============================================
``reg_clk``      none, ``reg_rst`` always comes with a     none beyond the core reset
                 core reset
``core_clk``     core reset (CONTROL.CORE_RESET)           every port reset is asserted, so every FIFO
                                                           is cleared on both sides, and the bridge
                                                           handshake is cleared at both ends
``tx_clk``       port reset of the port, which holds the   the TX FIFO of the port is cleared on both
                 TX FIFO read side and TX MAC              sides, and the rest of the port with it
``rx_clk[p]``    port reset of port p (disable, link       the RX FIFO of port p is cleared on both
                 loss or receive clock loss)               sides, and the rest of the port with it
===============  ========================================  ==============================================

The resets act on the units of release 4.0 as the following table gives.

===============  ========================================================================
Reset            Effect on the units of release 4.0
===============  ========================================================================
core reset       Keeps the MEP, MAID and remote tables and the MEP keys of the trap
                 stage. Frees the frames of both local queues with the rest of the store,
                 empties both host buffers, and clears HOST_TX_STATUS, every defect,
                 every MEP_CHANGED bit and port counters 22 to 28. Restarts every remote
                 entry (no loss of continuity, timer, seen flag and gap count at 0),
                 every sequence number and countdown at 0 and the tick at cycle 0.
                 LOCAL_CELL_LIMIT returns to its reset value. TRAP_CFG, OAM_MAC_LO and
                 OAM_MAC_HI keep their values.
port reset of    Drops the CCMs waiting in the two slots of port p, and a CCM that it
port p           cuts while it is written into the TX FIFO, each counted in CCM_TX_DROP.
                 Skips a host frame offered to port p that is not yet written whole into
                 its TX FIFO, counted in HOST_TX_SKIP. OAM frames already written whole
                 are lost with the FIFO and counted in TX_FIFO_FLUSHED. CCMs due while
                 the port is down are dropped and counted in CCM_TX_DROP. Trapped frames
                 of port p already in the local queues stay and are delivered, and the
                 MEP and remote state is kept.
board reset      as a core reset
===============  ========================================================================

The tick starts in cycle 0 after a core reset, while every port is still in
port reset, so the CCM of MEP 0, if it is enabled, is dropped and counted in
CCM_TX_DROP. MEP m from 1 on is visited in cycle 1,220 m, by which time a
port that is up has left its reset. OAM_MAC_LO and OAM_MAC_HI keep their
values through the core reset, so these CCMs carry the ports' addresses
(Design Review, S12).

7.2 Interfaces in reset
-----------------------

No interface accepts a transfer while the logic behind it is in reset. The
behavior of each interface during reset is given in the following table.

=================================  ==============================================================
Interface                          Behavior while the logic behind it is in reset
=================================  ==============================================================
RX FIFO write side                 reports full, so the RX MAC (itself in reset) writes nothing
RX FIFO read side                  ``rx_valid`` low
TX FIFO write side                 reports full, so ``tx_ready`` is low
TX FIFO read side, TX MAC          FIFO empty, TX_CTL low, TXC keeps running
Packer                             in reset with its port, no credit and no word, and the reader
                                   holds its beats off during the port reset and for 8 cycles
                                   after (the longest read latency plus one)
Core units                         every ready output is low while ``core_rst`` is high
                                   (``commit_ready``, ``req_ready``, ``copy_ready``)
Meter                              ``in_ready`` and ``host_ready`` low while ``core_rst`` is
                                   high and through the start-up sweep (512 cycles), so the
                                   cell writer holds its commits
Bridge                             while the core is in reset, or has not yet built its lists and
                                   cleared its counters, every access at 0x0100 and above ends at
                                   once with read data 0 and IRQ_STATUS.BUS_ERROR
SPI slave                          no request, MISO low while selected
MDIO masters                       MDC low, MDIO released
Trap stage, local port             ready outputs low, and no local read or release, while
                                   ``core_rst`` is high, as for the other core units
OAM unit                           ``tbl_ready`` low and no local frame started while
                                   ``core_rst`` is high and until its remote entries are
                                   restarted (1,286 cycles), which STATUS.CORE_READY waits for
Insertion point                    in reset with its port, so it raises no ready, writes no OAM
                                   word and passes the packer's words, and the slots of its port
                                   are empty by the time the reset ends
SPI slave, bursts                  each word of a burst at 0x0100 and above ends as a single
                                   access does while the core is in reset, with read data 0 and
                                   IRQ_STATUS.BUS_ERROR
=================================  ==============================================================

7.3 Crossings under reset
-------------------------

Each RX and TX FIFO is reset as one unit by its port reset. The reset clears
both sides asynchronously at once, including every pointer, the published
pointer and both Gray synchronizers, and each side is released through its
own two-flop synchronizer in its own clock. While one side is released and
the other is not, both still hold zero pointers, so neither side ever sees a
pointer jump, and no stale word can be read after the reset.

The bridge handshake is reset together with the core. While the core is in
reset the ``reg_clk`` side forces its request toggle to the reset value of the
``core_clk`` acknowledge, and ``core_hold`` is cleared only once that has
happened. An access pending when the reset starts ends at once with an error
(read data 0, IRQ_STATUS.BUS_ERROR) and is never replayed.

Both ends of the PAUSE handshake are cleared by the port reset, in their own
clocks. The MAC statistics counters run in ``rx_clk`` as 8-bit Gray counters
that only ``stats_rst`` clears. The core side keeps the last value that it
took for each and, during a core reset, follows the input every cycle, so
after the reset counting resumes from the current value without a burst, and
events during the reset are not counted. The sent-frame count of each TX MAC
is a 6-bit Gray counter in ``tx_clk`` that only ``stats_rst`` clears, and the
core reads it only while the port is in reset (section 8.2).

A flop that a reset clears asynchronously changes at any phase of its clock,
so it never drives the data or enable of two or more flops that the reset
keeps. Where logic in a reset must load kept state, the flops between them
are cleared synchronously, so they change only on a clock edge. The
following table gives these flops.

=================================  ===================  =====================================
Flops cleared on a clock edge      Clear                State kept through the clear
=================================  ===================  =====================================
RX MAC events                      ``rx_rst``           MAC statistics counters
TX MAC last-FCS and sent-frame     ``stats_rst`` in     sent-frame count
samples                            ``tx_clk``
bus inputs, address decodes,       ``core_rst``         TRAP_CFG, OAM_MAC_LO, OAM_MAC_HI,
counter sweep and reset flag of                         their read-back valid bits, and the
the core registers                                      taken Gray values of the counters
PHY_RESET                          ``reg_rst``          ``phy_rst_n``
=================================  ===================  =====================================

The tables that a core reset keeps are written only at ``core_clk`` edges at
which ``core_rst`` is low. ``core_rst`` rises on a ``core_clk`` edge, and the
flops that it clears change just after that edge, along paths that are not
timed. Every write enable of a kept table is gated with ``core_rst``, a timed
path, so the write at the edge that raises ``core_rst`` is made with the
values of the cycle before, and no later write is made until the release. The
gated tables are the flow table with its meter fields, the rule RAMs, the
TTL-edit and refusal bits, the meter configuration, the MAID RAM with the MEP
configurations, the MEP information and key RAMs, the MEPIDs and intervals
that the receiver checks, the remote keys, the MEP configuration operation
waiting in the receive half, and the key ring of the trap stage with its
waiting write.

A host table write is made whole or not at all. A write of one word (flow
table entry, rule, meter configuration, remote key) is made in the cycle in
which its unit takes it. The OAM unit writes a MEP configuration over four
cycles and a MAID over six, and the MEP's information word, keys, checked
MEPID and interval follow within eight cycles of the take. Once the source of
the core reset has been seen at a ``core_clk`` edge, the OAM unit takes no
new table operation and issues no new MEP configuration operation, and
``core_rst`` waits until the operations already taken are written, which
delays it by at most nine cycles. Whatever the units report, ``core_rst``
rises once its source has been seen for 12 cycles, so that a reset from an
unknown state always completes. A simulation assertion checks that this
limit never cuts a write short. A MEP configuration operation not yet
issued is kept through the reset and issued after it, as is a key write
waiting in the trap stage. A command that no unit has taken is lost, and
TBL_CMD.BUSY is cleared.

``flow/check_reset_enables.py`` holds the synthesized netlist to these rules.
It follows every path through LUTs, carry cells and LUT-RAM reads from an
asynchronously cleared flop. A path into the data or enable of a flop with an
asynchronous reset of its own fails when the flops of one reset reach two or
more such flops of one clock whose reset is not asserted whenever theirs is.
Which reset implies which is read from the netlist. A single flop that a
reset reaches alone resolves the change as a synchronizer stage does, and so
does each bit of a level synchronizer (``host_sync``), whose bits are
signals of their own. A path into the write port of a kept RAM, or into a
kept flop without a reset, fails unless every origin of the reset is a flop
on the edge of that RAM's or flop's clock and, through LUTs alone, either
blocks the path or holds the write off. Flops without a reset that load the
same term on the same edge, such as the core reset copies, count as one
origin. The check classes every RAM with a write port by name as kept or as
cleared in effect by its writer's reset, with the reason, and fails on a RAM
in neither class or on a class entry that matches no RAM.

7.4 First cycle after each reset
--------------------------------

The state of the design in the first cycles after each reset ends is given in
the following table.

=============  ==================================================================
Reset          After its release
=============  ==================================================================
port reset     Counting ``core_clk`` edges from the one at which ``port_rst``
               falls, the packer runs from the first, the FIFO core sides from
               the second, and ``tx_ready`` rises at the third. The port counts
               as up from the first, and admission, which takes the port state
               through a register, admits copies for it from the second. The walker resumes at the second, and its beats pass to the
               packer from the ninth, after the quiet time. The RX MAC and the
               TX MAC leave reset
               two cycles of their own clocks after ``port_rst`` falls, both idle.
               The receive input cells and the byte register ahead of the RX MAC
               have no reset, so the RX MAC sees the pins three ``rx_clk`` edges
               late. A frame whose start-of-frame byte reaches the RX MAC after
               its release is received whole, also when its preamble began on
               the pins before the release. A frame already past its
               start-of-frame byte at the release is discarded to its end
               without a count.
core reset     Admission, the classifier, the trap stage and the edit engines
               are ready in the first cycle. The cell manager rebuilds its
               lists by writing every link word in 2,048 cycles (21.8 us),
               while the counter RAM is cleared in one 242-cycle sweep, the
               meter runs its start-up sweep in cycles 0 to 511 (5.46 us),
               taking its first frame in cycle 512, and the OAM unit restarts
               its MEP states and remote entries in cycles 0 to 1,284
               (13.7 us). The tick starts in cycle 0. STATUS.CORE_READY reads
               1 a few ``reg_clk`` cycles after all four have finished. The first
               access after CORE_READY reads 1 is accepted. Every port
               stays in port reset for at least 32 cycles after the core reset
               ends, and then follows its enable, link and clock.
board reset    The PHY resets end at the first ``reg_clk`` edge after ``rst_n``
               rises. ``reg_rst`` ends three ``reg_clk`` edges after ``rst_n`` is
               high and the PLL is locked, ``core_hold`` clears at the next edge,
               and the core reset follows as above. Every port stays down until
               an MDIO poll reads link from its PHY (up to 105.6 us) and its
               receive clock is seen.
stats reset    The statistics counters count from zero in the first cycle of
               their clocks.
=============  ==================================================================

7.5 Core reset by the host
--------------------------

The host writes CONTROL.CORE_RESET = 1, then 0, polls STATUS.CORE_READY until
it reads 1, and writes the port registers again, PORT_METER and YELLOW_LIMIT
among them, and LOCAL_CELL_LIMIT. TRAP_CFG, OAM_MAC_LO and OAM_MAC_HI are
kept. The flow
table, the rule RAMs, the meter configuration and the MEP, MAID and remote
tables keep their contents and need not be rewritten. Every meter starts with
full buckets and cleared counters. Every remote MEP restarts without loss of
continuity, and every enabled MEP sends its first CCM in the first tick, with
sequence number 0.

8 Port state, PAUSE, exhaustion and quotas
==========================================

8.1 Port down
-------------

A port is up when it is enabled, its PHY reports link and its receive clock
runs, and its port reset has ended. The causes of a port going down and the
time until the core acts on them are given in the following table.

===========================  ===============================================  ================
Cause                        Acted on after                                   LINK_STATUS bit
===========================  ===============================================  ================
PORT_ENABLE bit cleared      three ``core_clk`` cycles after the register     [23:16] only
                             changes
PHY reports no link          the next poll of that PHY, at most 105.6 us      [7:0]
                             (211.2 us with host MDIO commands queued)
receive clock missing        188 ``core_clk`` cycles (2.0 us) without a       [15:8]
                             toggle of its 64 ns divider
===========================  ===============================================  ================

A down port is held in port reset and is shown in PORT_STATE[16] (and
PORT_STATE[17] when its receive clock is lost). Its port reset ends 33
``core_clk`` cycles after the core last sees a cause, and the port counts as
up one cycle later. Every change of a LINK_STATUS bit sets
IRQ_STATUS.LINK_CHANGE.

8.2 Drain
---------

A walker is the only owner of a popped copy and of its headroom cell from the
pop to the retire. The retire releases the copy's payload reference to the
frame table and returns its headroom cell in the same cycle, and nothing else
ever frees either, so neither can be freed twice or lost when the port
resets. A walker retires a copy only after its last payload read has been
issued and no link lookup of the copy is pending.

While its port is down the walker stops reading, retires the copy in progress
and then pops and retires every queued copy with ``drained`` set, without
reading it. Copies that admission took before it saw the port down are
queued after the drain has begun and are drained in the same way. Every copy
to a port that goes down is therefore counted once, as sent whole (TX_FRAMES
less TX_FIFO_FLUSHED) or in DROP_DOWN, DRAINED, TX_FLUSHED or
TX_FIFO_FLUSHED. TX_FLUSHED counts the copies that the walker had retired for
sending before the port went down but whose last word had not yet reached the
TX FIFO, which the port reset discards with the packer's queues (8 header and
16 payload beats). The drain takes under 22 us (section 4.4), after which
HR_STATE and PORT_STATE show no held copy and no held cell.

The port reset also clears the packer and the TX FIFO. A copy that the packer
had already written whole into the TX FIFO was counted in TX_FRAMES and is
lost with the FIFO, and a frame in transmission is cut, so the PHY sees a
frame without a valid FCS. Both are counted in TX_FIFO_FLUSHED. The TX MAC
counts the frames whose last FCS byte its output cells have taken, and the
core counts the frames written whole into the TX FIFO (the TX_FRAMES events).
Neither count moves from a few cycles after the port reset begins until it
ends, so 15 cycles after the core sees the port down it adds their difference
to TX_FIFO_FLUSHED and restarts its own count from the sent one. A frame whose
last FCS byte was taken before the port reset reached the TX MAC is sent
whole and is not counted as flushed. One reset discards at most 40 frames (39
frames of 13 words or more fill the 512-word FIFO, beside the frame in
transmission), so the 6-bit counts are never ambiguous. The difference taken
in the first port reset after a core reset is dropped, because the core reset
clears the counters.

Frames in the RX FIFO of the port are lost without a count, and a frame being
written into cells is ended with ``END_ABORT`` and counted in RX_ABORT.

8.3 PAUSE
---------

A PAUSE frame loads the TX MAC's timer with its quanta once the frame has
passed its checks, a few cycles after its last byte. A nonzero value stops
new frames after the frame in transmission, a new PAUSE replaces the time
left, and quanta 0 ends the pause at once. A port reset ends any pause. If a
second PAUSE arrives while the first is being handed to ``tx_clk``, the newer
quanta are delivered after it. A paused port keeps accepting copies until its
payload-cell limit or headroom quota is reached, after which further copies
to it are counted in DROP_LIMIT or DROP_QUOTA on that port only.

8.4 Cell exhaustion
-------------------

A frame whose writer context needs a cell when none is offered is ended with
``END_NO_CELL``, its remaining words are discarded, the cells that it already
took are freed with one link write, and RX_NO_CELL of its ingress port
counts it. FREE_COUNT shows the free cells of each list, with the cells of
the prefetch FIFO taken from that list, and leaves out the two cells that the
writer holds ahead of need (section 11).

8.5 Limits and quotas
---------------------

CELL_LIMIT(p) and HR_QUOTA(p) are checked at every admission against the held
counts of section 3.4. A change never evicts a held copy. A lowered limit or
quota refuses new copies until the held count falls below it. A raised quota
becomes effective only under the rule of section 3.4, and HR_STATE shows the
effective quota and the held copies.

8.6 What the host sees
----------------------

The counters and registers that show each of these conditions are given in
the following table. Counters are defined in Pins, Host Interface, Registers,
section 3.3.

===========================  ===================================================================
Condition                    Counters and registers
===========================  ===================================================================
port down                    LINK_STATUS and IRQ_STATUS.LINK_CHANGE, PORT_STATE[16] and [17],
                             DROP_DOWN, DRAINED, TX_FLUSHED and TX_FIFO_FLUSHED of the port,
                             RX_ABORT for a cut ingress frame
PAUSE                        RX_PAUSE of the receiving port, then HR_STATE and PORT_STATE held
                             counts, DROP_QUOTA and DROP_LIMIT of the paused port
cell exhaustion              RX_NO_CELL of the ingress port, FREE_COUNT
limit or quota reached       DROP_LIMIT or DROP_QUOTA of the egress port, HR_STATE, PORT_STATE
TTL expiry                   DROP_TTL of the egress port
label policy refusal         DROP_NON_IP of the egress port
yellow copy refused          DROP_YELLOW of the egress port, yellow counters of the meter
red frame                    red counters of the meter, and no port counter besides RX_FRAMES
                             and RX_OCTETS
copies grown by labels       DROP_QUOTA or DROP_LIMIT of the egress port (section 4.1)
no admitted copy             RX_NO_COPY of the ingress port
CFM frame stopped at a MEP   CFM_FILTERED of the egress port whose MEP stops it
trapped frame refused        TRAP_CCM_DROP or TRAP_HOST_DROP of the ingress port,
                             LOCAL_CCM_STATE, LOCAL_HOST_STATE
CCM for the host refused     TRAP_HOST_DROP of the ingress port (a CCM matched to no MEP)
CCM received                 CCM_RX of the ingress port, MEP_STATUS, MEP_CHANGED and
                             MEP_DEFECT, the remote entry (table code 8)
CCM replaced or dropped      CCM_TX_DROP of the port (replaced, due on a down port or cut by
                             a port reset)
host frame skipped           HOST_TX_SKIP of the port, HOST_TX_STATUS
OAM frame sent               OAM_TX_FRAMES of the port, and TX_FIFO_FLUSHED when a port reset
                             discards it from the TX FIFO
===========================  ===================================================================

Events reach the counter RAM through one delta register a counter, visited
once in a sweep of 8 x 29 port counters + 10 global counters = 242
``core_clk`` cycles, so a counter read shows every event that happened at
least 258 cycles (2.8 us) before the read reached the core. A read that
meets the update of its counter returns the value before or after it.

9 Clock crossings
=================

Every crossing of the design is given in the following table. The bound is
the constraint that the routed design must meet on the data path between the
source register and the first destination register. Gray pointers and
counters can change in every source cycle, so their bits are bounded by the
shorter of the two periods. Held data is loaded before its toggle changes and
is read at least two destination cycles after the toggle is seen, so one
destination period is enough. A two-flop synchronizer needs its input path
under one destination period.

====  ========================================  ==============  ==============  ====================  ==================
No.   Signal (module)                           From            To              Circuit               Bound
====  ========================================  ==============  ==============  ====================  ==================
1     RX FIFO published write pointer, 10 bits  ``rx_clk[p]``   ``core_clk``    Gray, two flops a     skew < 8.0 ns
      (``frame_fifo``)                                                          bit
2     RX FIFO read pointer, 10 bits             ``core_clk``    ``rx_clk[p]``   Gray, two flops a     skew < 8.0 ns
                                                                                bit
3     RX FIFO storage, 512 x 36                 ``rx_clk[p]``   ``core_clk``    dual-clock EBR        no fabric path
4     TX FIFO published write pointer, 10 bits  ``core_clk``    ``tx_clk``      Gray, two flops a     skew < 8.0 ns
                                                                                bit
5     TX FIFO read pointer, 10 bits             ``tx_clk``      ``core_clk``    Gray, two flops a     skew < 8.0 ns
                                                                                bit
6     TX FIFO storage, 512 x 36                 ``core_clk``    ``tx_clk``      dual-clock EBR        no fabric path
7     port reset into the RX FIFO write side    ``core_clk``    ``rx_clk[p]``   reset synchronizer,   release < 8.0 ns
      and RX MAC (``mac_reset_sync``)                                           2 flops
8     port reset into the TX FIFO read side     ``core_clk``    ``tx_clk``      reset synchronizer,   release < 8.0 ns
      and TX MAC                                                                2 flops
9     PAUSE request toggle (``mac_port``)       ``rx_clk[p]``   ``tx_clk``      toggle, two flops     < 8.0 ns
10    PAUSE quanta, 16 bits                     ``rx_clk[p]``   ``tx_clk``      held data             < 8.0 ns
11    PAUSE acknowledge toggle                  ``tx_clk``      ``rx_clk[p]``   toggle, two flops     < 8.0 ns
12    MAC statistics, five 8-bit counters       ``rx_clk[p]``   ``core_clk``    Gray +1, two flops a  skew < 8.0 ns
                                                                                bit
13    receive clock divider toggle              ``rx_clk[p]``   ``core_clk``    toggle, two flops     < 10.67 ns
14    TX frame toggle                           ``tx_clk``      ``core_clk``    toggle, two flops     < 10.67 ns
15    frames sent by the TX MAC, 6-bit count    ``tx_clk``      ``core_clk``    Gray +1, two flops a  skew < 8.0 ns
      (``mac_port``)                                                            bit
16    statistics reset                          ``core_clk``    ``rx_clk[p]``,  reset synchronizer,   release < 8.0 ns
                                                                ``tx_clk``      2 flops
17    bridge request toggle (``reg_bus``)       ``reg_clk``     ``core_clk``    toggle, two flops     < 10.67 ns
18    bridge write flag, address and data, 49   ``reg_clk``     ``core_clk``    held data             < 10.67 ns
      bits
19    bridge acknowledge toggle                 ``core_clk``    ``reg_clk``     toggle, two flops     < 20 ns
20    bridge read data, 32 bits                 ``core_clk``    ``reg_clk``     held data             < 20 ns
21    core reset, core ready, core interrupt    ``core_clk``    ``reg_clk``     levels, two flops     < 20 ns
22    ``rx_alive[7:0]``, ``port_down[7:0]``     ``core_clk``    ``reg_clk``     levels, two flops     < 20 ns
23    ``rx_toggle[7:0]``, ``tx_active[7:0]``    ``core_clk``    ``reg_clk``     toggles, two flops    < 20 ns
      (``led_driver``)
24    ``port_enable[7:0]``, ``phy_link[7:0]``   ``reg_clk``     ``core_clk``    levels, two flops     < 10.67 ns
      (``clock_reset``)
25    ``core_hold``                             ``reg_clk``     ``core_clk``    reset synchronizer,   release < 10.67 ns
                                                                                3 flops
26    board reset, PLL lock                     pin, PLL        ``reg_clk``,    reset synchronizers,  release < one period
                                                                ``core_clk``    3 flops
27    ``spi_sck``, ``spi_cs_n``, ``spi_mosi``   pin             ``reg_clk``     two flops, SCK three  section 10.3
28    ``mdio[1:0]``                             pin             ``reg_clk``     two flops             section 10.4
====  ========================================  ==============  ==============  ====================  ==================

The bits of each level bus in rows 21 to 24 are independent, so they may be
seen one cycle apart. The LED toggles of row 23 may merge, which only shortens
the activity count. ``flow/check_crossings.py`` reads the worst routed path of
every ordered pair of clocks from the nextpnr log and holds it to the shorter
of the two periods, which covers both the synchronizer rows and the Gray rows.
It works on clock pairs, not rows, so a single row is bounded only through the
worst path of its pair. The meter and the registers of the bandwidth profiles
are in ``core_clk`` and add no crossing.

Release 4.0 adds no crossing either. The trap stage, the local port, the OAM
unit with its host buffers and the insertion points are in ``core_clk``. An
OAM frame enters the TX FIFO on its ``core_clk`` write side (rows 4 to 6),
the free count that the insertion point checks is taken in ``core_clk`` from
the synchronized read pointer of row 5, and the frames sent by the TX MAC
(row 15) include the OAM frames. The burst commands stay in the SPI slave in
``reg_clk``, and each word of a burst at 0x0100 and above crosses through
the bridge of rows 17 to 20 as a single access does. OAM_FEATURES is a
constant of ``reg_bus``, and the three new interrupt bits reach ``reg_clk``
through the core interrupt level of row 21.

10 External timing budgets
==========================

10.1 RGMII receive
------------------

The PHY drives RXD and RX_CTL with its internal receive clock delay on, so RXC
arrives centered in the data (Pins, Host Interface, Registers, section 5.1).
Each data pin passes through a DELAYG set to the 39 taps of the SCLK centered
mode and then into its IDDRX1F, which RXC clocks from its PCLK pin through the
primary clock network. This is the generic DDRX1 receive interface with clock
and data centered at the pins and a PCLK clock input, whose setup and hold at
the pins the ECP5 and ECP5-5G Family Data Sheet gives with the delay in place.
The method is that of the ECP5 and ECP5-5G High-Speed I/O Interface technical
note, section 5.13.2. The budget for one edge of RXC, in ns at the FPGA pins,
is given in the following table. Figures marked assumed were not found in a
stored copy of the cited document.

.. io_budget: rgmii-rx
.. The table below is written by flow/io_budget.py from its figures.

=============================================================  ==============  ============================
Item                                                           Value (ns)      Source
=============================================================  ==============  ============================
RXC period, data on both edges                                 8.0, UI 4.0     RGMII v2.0
data valid before the RXC edge at the PHY (TsetupT)            1.2 min         RGMII v2.0, timing specifics
data valid after the RXC edge at the PHY (TholdT)              1.2 min         RGMII v2.0, timing specifics
board skew of RXD and RX_CTL against RXC                       ±0.1            assumed
data valid before and after the RXC edge at the FPGA pins      1.1 and 1.1     derived
setup at the pins with the delay (tSU_GDDRX1_centered)         0.52            assumed, family data sheet,
                                                                               External Switching
                                                                               Characteristics
hold at the pins with the delay (tHO_GDDRX1_centered)          0.52            assumed, as above
setup margin                                                   0.58            1.1 - 0.52
hold margin                                                    0.58            1.1 - 0.52
=============================================================  ==============  ============================

The data sheet gives these figures for the interface at its maximum speed
(technical note, section 5.13.2), and they hold at 125 MHz because a setup or
hold time at the pins does not depend on the period. TsetupT and TholdT apply
to both edges, so the falling-edge capture has the same margins. The delay is
written as DEL_VALUE 39 (binary 0100111) in the IOLOGIC of every one of the
40 RXD and RX_CTL pins, with the IDDRX1F in the same IOLOGIC, and
``flow/check_rx_delay.py`` fails a bitstream or a nextpnr configuration in
which any pin lacks either. The budget also assumes that 39 taps, the count
that nextpnr writes for the SCLK centered mode, is the count with which the
data sheet characterizes that mode.

nextpnr does not time this capture. It gives the primary clock route as
0 ns and makes no setup or hold check at input pins. The same budget can be
drawn up inside the device from the speed grade 8 timing of the Trellis
database (LVCMOS25 input 0.83 to 0.88 ns, IDDRX1F setup 0.31 ns and hold
0.20 ns) and an assumed 25 ps a tap (0.98 ns for 39 taps). It closes if the
primary clock network adds between 0.23 and 1.83 ns to RXC after its input
buffer, and a clock insertion outside that range would contradict the data
sheet figures above, which are kept.

10.2 RGMII transmit
-------------------

TXC leaves through an ODDRX1F with D0 = 1 and D1 = 0, in the same DQ group as
its TXD and TX_CTL and from the same ``tx_clk``, so the rising TXC edge leaves
with the low nibble and TX_EN. The PHY adds its internal clock delay and then
needs TsetupR and TholdR of 1.0 ns at its flops (RGMII v2.0), which it
guarantees for inputs within TskewT. The transmit budget is given in the
following table.

.. io_budget: rgmii-tx
.. The table below is written by flow/io_budget.py from its figures.

=============================================================  ==============  ============================
Item                                                           Value (ns)      Source
=============================================================  ==============  ============================
TXC period, data on both edges                                 8.0, UI 4.0     RGMII v2.0
allowed data to clock skew at the PHY pins, edge-aligned       ±0.5            RGMII v2.0, timing specifics
transmitter (TskewT)
skew of TXD and TX_CTL against TXC leaving the ODDRX1F cells   ±0.25           assumed
of one port (aligned DDRX1 transmit, tDIA and tDIB)
board skew of TXD and TX_CTL against TXC                       ±0.1            assumed
skew at the PHY pins                                           ±0.35           derived
margin                                                         0.15            derived
=============================================================  ==============  ============================

10.3 SPI
--------

SCK, CS_N and MOSI are sampled in ``reg_clk`` (20 ns). A rising SCK edge is
acted on 40 to 60 ns after it reaches the pins. MISO for bit n + 1 is launched
on the detected rising edge that samples bit n, and MOSI is taken from the
sample one ``reg_clk`` cycle older than the SCK sample that shows the edge.
The budget at 12.5 MHz is given in the following table.

.. io_budget: spi
.. The table below is written by flow/io_budget.py from its figures.

=============================================================  ==============  ===========================
Item                                                           Value (ns)      Source
=============================================================  ==============  ===========================
SCK period                                                     80              12.5 MHz maximum
SCK high and low time                                          36 min          assumed (45 % duty)
skew between the SCK, CS_N and MOSI input paths                ±1              assumed
detected SCK rising edge after the pin edge                    40 to 60        two flops and edge register
``reg_clk`` edge to MISO at the pad                            3 to 7          assumed
board delay                                                    1               assumed
MISO change at the host after the SCK rising edge              44 to 68        40 + 3 + 1, 60 + 7 + 1
host MISO setup and hold                                       5 and 5         assumed
MISO setup margin at the next rising edge                      7               80 - 68 - 5
MISO hold margin                                               39              44 - 5
MOSI sampling window at the pins, around the SCK rising edge   -21 to +1       derived
host MOSI change after the SCK falling edge                    0 to 10         assumed
MOSI setup margin                                              5               36 - 10 - 21
MOSI hold margin                                               35              36 - 1
=============================================================  ==============  ===========================

A read is issued on the detected edge of the last address bit and its data
must be loaded by the detected edge of the last dummy bit, eight SCK periods
(640 ns) later. The core registers answer a bridged read four ``core_clk``
cycles after the request reaches them, and the longest bridged read measured
in the host unit testbench (tb_host at commit bfc4064) takes 180 ns. A read
that is still missing then is sent as 0 and sets IRQ_STATUS.BUS_ERROR. Every
word of a burst keeps this bit timing, and a burst read issues the read of
each word after the first 32 SCK periods before its data is due (Unit
Interfaces and Internal Formats, section 11.9). The requirements on the host
are given in Pins, Host Interface, Registers, section 2.1.

10.4 MDIO
---------

MDC runs continuously at 2.5 MHz, 200 ns high and 200 ns low, on both buses.
The MDIO budget is given in the following table.

.. io_budget: mdio
.. The table below is written by flow/io_budget.py from its figures.

=============================================================  ==============  ===========================
Item                                                           Value (ns)      Source
=============================================================  ==============  ===========================
MDIO driven low or released after MDC falls (one ``reg_clk``)  20              design
skew between the MDC and MDIO output paths and the board       ±5              assumed
rise of a released line to VIH (1.5 kohm, 50 pF)               90              assumed
setup at the PHY, driven or released bit                       175 or 85       against 10, IEEE 802.3
                                                                               clause 22
hold at the PHY after MDC rises                                215             against 10, clause 22
PHY read data valid after its MDC rising edge                  300 max         IEEE 802.3 clause 22
pad sample before the next MDC rising edge at the pin          25              one ``reg_clk`` cycle and
                                                                               the MDC output delay
read setup margin                                              73              400 - 25 - 300 - 2 (board)
read hold margin                                               25              PHY hold 0 min
=============================================================  ==============  ===========================

A frame occupies 66 MDC periods (26.4 us). A read whose turnaround bit is not
driven low by a PHY returns 0xFFFF and, in a poll, counts as no link.

11 Cell ownership protocol
==========================

The full protocol, its Murphi models (``murphi/cell_messages.m`` for the
messages, ``murphi/ft_pipeline.m`` for the frame-table and free-list pipeline,
``murphi/append_queue.m`` for the append queue) and what they leave out are
given in Cell Ownership Protocol. ``make model`` runs them, and also variants
without the engine wait, without the bypass and without the anchor, and four
variants of the local port (a local release before the last read, an enqueue
before the commit, a commit with count 0 and a local release that ignores
the hold), each of which must fail. The rules that verification checks are
these:

1. Every payload cell is at any time in exactly one of these states: in free
   list 0 or 1 (its anchor included), in the 8-cell allocation prefetch
   FIFO, held by the writer ahead of need (at most two), owned by a writer
   context or admission until its frame is committed or freed, part of a
   committed frame, or lost. The states add up to 2,048 cells.
2. A pop never returns an anchor. A pop of a list issues at most once in
   four cycles, the two lists are taken in turn, and a pop goes ahead of a
   reader lookup only while the prefetch FIFO holds fewer than 4 cells. An
   appended chain becomes free only in the cycle after its link write, and a
   chain is appended with exactly one link write, to the list with fewer
   cells (list 0 on a tie).
3. A writer link is written two cycles after the grant that used its cell,
   and has priority over an append on the link-RAM write port. A frame ends
   only after the link of every cell that it took is written. A writer
   context that needs a cell ends its frame with ``END_NO_CELL`` only after
   16 cycles in which no cell was offered.
4. The copy count of a frame is written before any copy of the frame is
   requested. Each retire decrements it once, a retire or commit on a head
   with an update in flight takes the count from the newest pending write,
   and the release that brings it to zero frees the chain (good frame) or
   reports its cells lost (bad frame). A release that finds count 0 changes
   nothing. No chain is freed twice.
5. A release that meets an uncorrectable frame-table word that no pending
   write covers reports the frame's cells lost at once and writes the word
   back with count 0, the bad mark and the given-up mark, so the cells are
   counted in CELLS_LOST exactly once and never freed. The given-up mark lies
   outside the code word, and a later uncorrectable read of a word that
   carries it reports nothing lost again.
6. The append queue holds 16 chains. Chain frees from admission are refused
   while a release is in its write stage or the queue holds 8 chains or
   more, and a chain from a last release is never held back. The cell
   manager asserts ``retire_hold`` while the queue holds 6 chains or more,
   and the reader grants no retire while it is asserted, so the chains of the
   retires already in flight always find room.
7. A frame that ended with ``END_NO_CELL`` or ``END_ABORT``, or has no
   admitted copy (a red frame included), is freed by admission with one link
   write and never reaches the frame table.
8. A headroom cell is reserved at admission, taken by the engine, owned by
   its queue, then by the walker from pop to retire, and then returned to
   the engine. Admission counts the cell free one cycle after the retire, and
   the return can reach the engine later, so the engine issues a copy only
   while it holds a cell that no earlier copy has been promised
   (``cells_unpromised``) and otherwise holds ``copy_ready`` low. A side never
   holds more than 256 copies, and at idle its engine's free list holds all
   256 headroom cells.
9. A retire follows the copy's last payload read and no pending link lookup.
   A drained copy is retired without reads and returns its headroom cell the
   same way.
10. A free list whose pop meets an uncorrectable link word is retired and not
    used again until the next core reset, which rebuilds both lists.
11. A trapped frame is committed with a copy count of exactly 1, and
    admission enqueues it to its local queue only in the cycle in which the
    frame table accepts that commit. The local reader releases it as its
    last copy only after its last payload read has issued and no lookup of
    it is pending, and only in a cycle in which the reader's retire bus and
    ``retire_hold`` are both low. The local release goes to the cell manager
    alone and returns no headroom cell. These are decisions D15 to D19 of
    Cell Ownership Protocol.

At idle, after every copy has been retired, every trapped frame has been
read and with no uncorrectable error since the last core reset, FREE_COUNT
reads 2,046 in all (both lists with their anchors and the prefetch FIFO,
without the two cells held by the writer), every HR_STATE and PORT_STATE
shows no held copy and no held cell, and LOCAL_CCM_STATE and
LOCAL_HOST_STATE read 0.

12 Earlier releases
===================

12.1 Release 3.0
----------------

Release 3.0 is the image that release 4.0 replaces in the primary slot.
Release 3.0 behaves as this specification gives except at the points of the
following table.

========================  ====================================  ==================================
Point                     Release 4.0                           Release 3.0
========================  ====================================  ==================================
OAM_FEATURES (0x0040)     0x01004001                            reads 0, writes ignored
table codes 6 to 8        local MEP, MAID and remote MEP        TBL_CMD.ERROR
                          tables
TRAP_CFG and OAM_MAC(p)   TRAP_CFG, OAM_MAC_LO and OAM_MAC_HI   read 0, writes ignored
                          at 0x0508, 0x050C and 0x0510 + 0x20
                          p, kept through a core reset
OAM registers             0x0600 to 0x0640 and 0x2000 to        read 0, writes ignored
                          0x30FC: local queues, host frames,
                          MEP status and tick
port counters 22 to 28    trap, OAM frame and CFM filter        read 0
                          counts
CORE_IRQ_STATUS[8:6]      HOST_RX, HOST_TX_DONE, MEP_DEFECT     read 0
SPI codes 0x0A, 0x0B      burst write, burst read               no effect, MISO low
CFM, LLDP, slow protocol  trapped at a local MEP or where       forwarded as data
                          TRAP_CFG is set
admission                 seven reasons, CFM_FILTERED first     six reasons
commit to the meter       through the trap stage, 2 cycles      straight from the cell writer
                          later, 5 for a CFM frame
counter sweep             242 cycles, events seen after 258     186 cycles, events seen after
                          cycles (2.8 us)                       202 cycles (2.2 us)
CORE_READY after reset    also waits for the OAM start-up       lists, counters and meter sweep
                          sweep (1,285 cycles)
EBR                       12 for the OAM unit and the local     none for service OAM
                          port
========================  ====================================  ==================================

With no MEP enabled and every trap enable off, as after reset, release 4.0
sends the same bytes in the same order with the same counters as release
3.0. Only the times at which frames reach the meter differ, by 2 cycles, or
5 for a CFM frame, which the trap stage compares with the keys whether or not
a MEP is enabled. A configuration written for release 4.0 runs on release
3.0 without service OAM. Its OAM table writes set TBL_CMD.ERROR, CFM frames
are forwarded as data and no CCM is sent, so the host must read OAM_FEATURES
before it relies on a MEP or a trap (Pins, Host Interface, Registers,
section 3).

12.2 Release 2.1
----------------

Release 2.1 is the image that release 3.0 replaced in the primary slot, and
release 2.0 behaves as release 2.1 at every point below. Release 2.1 behaves
as release 3.0 except at the points of the following table.

========================  ====================================  ==================================
Point                     Release 3.0                           Release 2.1
========================  ====================================  ==================================
BW_PROFILES (0x003C)      0x01000001                            reads 0, writes ignored
FEATURES, VERSION         0x00000001, 0x00010000                0x00000001, 0x00010000
table codes 2 to 5        flow entry with meter field, meter    TBL_CMD.ERROR
                          configuration, counter snapshots
table code 0 (flow)       meter field written disabled, DATA3   DATA3 ignored, reads 0
                          reads 0
PORT_METER(p),            at 0x0500 and 0x0504 + 0x20 p         read 0, writes ignored
YELLOW_LIMIT(p)
color of a frame          green, yellow or red (section 13)     every frame green
admission                 red frames take no copy, six          five reasons
                          reasons, DROP_YELLOW fourth
port counter 21           DROP_YELLOW                           reads 0
counter sweep             186 cycles, events seen after 202     178 cycles, events seen after
                          cycles (2.2 us)                       194 cycles (2.1 us)
rule bit 143              ``dei_mark``, on metered copies       held and read back, no effect
first commit after a      cycle 512, after the start-up sweep   cycle 0
core reset
EBR                       meter RAMs, 12                        none for meters
========================  ====================================  ==================================

A configuration written for release 3.0 therefore runs on release 2.x without
its meters. Every frame is green, so no frame is dropped as red, no copy is
refused as yellow, and ``dei_mark`` changes no tag. The host must read
BW_PROFILES once the device is configured from flash, and while it reads 0 no
service may rely on a bandwidth profile to be policed. Host software of
release 2.x runs unchanged on release 3.0, because it writes flows with table
code 0 and leaves PORT_METER at its reset value, so no meter is ever enabled
(Pins, Host Interface, Registers, section 4.1).

12.3 Release 1.0
----------------

Release 1.0 is the golden image. It is release 2.x without the label push,
and it behaves as release 2.x except at the points of the following table.
It has no bandwidth profiles either, and every point of sections 12.1 and
12.2 holds for it as for release 2.x.

========================  ===============================  ==================================
Point                     Release 2.x                      Release 1.0
========================  ===============================  ==================================
FEATURES (0x0038)         0x00000001, MPLS_PUSH set        reads 0, writes ignored
VERSION (0x0004)          0x00010000                       0x00010000
flow entry                153 bits with the label stack,   76 bits, TBL_DATA5 to TBL_DATA7
                          in TBL_DATA5 to TBL_DATA7        read 0 and ignore writes
rule bits 129:128 and     label controls (section 3.5)     kept and read back, no effect
143:140
admission                 five reasons, DROP_NON_IP third  four reasons, no label refusal
port counter 20           DROP_NON_IP                      reads 0
new header                H' <= 46, offset 18 to 50        H' <= 34, offset 30 to 50
largest egress frame      1,542 bytes without FCS          1,530 bytes without FCS
counter sweep             178 cycles                       170 cycles, events seen after
                                                           186 cycles (2.0 us)
EBR of the classifier     42, of which 10 in the           34, of which 6 in the classifier
and both engines          classifier and 16 an engine      and 14 an engine
========================  ===============================  ==================================

A configuration written for release 2.x therefore runs on release 1.0 without
its labels. An IPv4 copy under a label rule leaves with its MAC, tag and TTL
edits and no label, and a copy that release 2.x refuses under the label
policy is sent. The host must read FEATURES once the device is configured
from flash, and while MPLS_PUSH reads 0 it must not install a flow or rule
whose traffic must be labelled, nor enable a port that carries only such
traffic. The tables are zero after configuration in every image, so the host
writes them again after every configuration.

13 Bandwidth profiles
=====================

The meter colors every frame that the cell writer ends good and that has a
meter, by one of 256 two-rate three-color bandwidth profiles of MEF 10.2
(Ethernet Services Attributes Phase 2, section 7.11.1). It is a ``core_clk``
unit in the center, between the cell writer and admission, and hands each
frame on to admission with its color, in the order in which frames end. A
frame without a meter is green and is forwarded exactly as in release 2.x.

13.1 Meter selection
--------------------

The meter of a frame is chosen at classification from a 10-bit meter field,
whose bits are given in the following table.

=============  =====  ==================================================================
Field          Bits   Function
=============  =====  ==================================================================
index          7:0    meter number
per-class      8      bits 1:0 of the meter number are replaced by the traffic class
enable         9      the frame is metered
=============  =====  ==================================================================

A flow-table hit takes the field of its entry, and a frame on the flood path
(a miss, multicast or broadcast frame) takes PORT_METER of its ingress port.
With per-class set, one service can have four profiles, one a traffic class,
at meters 4n to 4n + 3. A frame whose field is disabled is not metered, and
no bucket or counter changes for it. A flow written with the table code of
release 2.x gets the field disabled (Pins, Host Interface, Registers, section
3.1).

13.2 Color
----------

The configuration of a meter is given in the following table.

===========  =====  ==================================================================
Field        Bits   Function
===========  =====  ==================================================================
CIR_INC      22     committed rate, tokens a sweep period (section 13.3)
EIR_INC      22     excess rate, tokens a sweep period
CBS          20     committed burst size, bytes
EBS          20     excess burst size, bytes
CF           1      coupling flag, committed tokens that overflow go to E
CM           1      color mode, 0 = color-blind, 1 = color-aware
===========  =====  ==================================================================

Tokens are counted in units of 1/4,096 byte. A meter holds two buckets of 32
bits, C of at most CBS x 4,096 tokens and E of at most EBS x 4,096 tokens. A
frame of L bytes without FCS is metered as B = L + 4 bytes (destination
address to FCS, 64 to 1,526), which is T = B x 4,096 tokens. Its color is the
first of these that applies:

1. Green, when the frame may be green and T <= C, and C is lowered by T. A
   frame may be green unless CM = 1 and the DEI of its outer tag is 1, so an
   untagged frame is always green on input.
2. Yellow, when T <= E, and E is lowered by T.
3. Red, and no bucket changes.

The frame and byte counters of that color then count one frame and B bytes.
A metered frame takes its tokens whatever admission does with its copies
afterwards, as MEF 10.2 gives for an ingress bandwidth profile.

13.3 Token refill
-----------------

No multiplier is used. A fixed sweep refills one meter every second
``core_clk`` cycle, so every meter is refilled once in a period of 512 cycles
(5.461 us). Cycles are counted from the release of the core reset, cycle 0
being the first cycle in which the meter is out of reset. Meter m is refilled
in cycle 512k + 2m for every k >= 1, and the same slots of cycles 0 to 511
form the start-up sweep of section 13.8. A refill does this, with
S = C + CIR_INC:

::

   O = S - CBS x 4,096 when CF = 1 and S > CBS x 4,096, else 0
   C = min(S, CBS x 4,096)
   E = min(E + EIR_INC + O, EBS x 4,096)

The increment of a rate R in bits per second is
CIR_INC = round(R x 262,144 / 93,750,000), because a period lasts
512 / 93.75 MHz and a byte holds 4,096 tokens, and EIR_INC follows in the same
way. One step is 357.6 b/s, and 1 Gb/s is 2,796,203 (682.7 bytes a period).
The 22 bits reach 1.5 Gb/s and the burst sizes 1,048,575 bytes. Every rate
follows the 25 MHz board reference and so carries its ±100 ppm.

13.4 Minimum burst sizes
------------------------

A refill adds a whole period of tokens at once and is capped at the bucket
size. While a frame of up to 1,526 bytes waits for tokens, its bucket can
hold almost that frame's worth, and a refill that does not fit on top of it
loses committed tokens even though the offered rate is below CIR. A
configuration is therefore accepted only when both of these hold:

::

   CBS x 4,096 >= 1,526 x 4,096 + CIR_INC                  when CIR_INC > 0
   EBS x 4,096 >= 1,526 x 4,096 + EIR_INC + CF x CIR_INC   when EIR_INC > 0 or CF = 1

E can receive one committed increment as overflow in the same refill as its
own, which is why CIR_INC counts in the EBS minimum when CF = 1. The minimum
grows with the increment, and the short period keeps it small. The minimum
CBS at some rates is given in the following table.

===========  ============  ==============
CIR          CIR_INC       Minimum CBS
===========  ============  ==============
64 kb/s      179           1,527 bytes
10 Mb/s      27,962        1,533 bytes
100 Mb/s     279,620       1,595 bytes
1 Gb/s       2,796,203     2,209 bytes
===========  ============  ==============

A configuration write below these minimums sets TBL_CMD.ERROR and changes
nothing. At or above them, with frames from several ports, the long-run green
rate of a meter is the smaller of the offered rate and CIR to within one step,
and the yellow rate follows EIR likewise, as for the continuous-time meter of
MEF 10.2. A single port that offers more than CIR meets the refills at a fixed
phase and can get less. Its green bytes are then at least those of a
continuous-time meter whose CBS is one increment smaller, and a
continuous-time meter of the same CBS also falls short of CIR at these sizes.
With back-to-back maximum frames from one port, CIR = 700 Mb/s and the
minimum CBS of 2,004 bytes, the sweep colors 747 maximum frames green for
every 1,000 maximum frames of committed tokens, and a continuous-time meter of
that CBS 941. A CBS of two maximum frames and one increment gives CIR to
within the tolerance of the rate runs (Test Plan, section 6.1). A meter whose
configuration is all zero, which every meter has after FPGA configuration,
colors every frame red.

13.5 Effect of the colors
-------------------------

The effect of each color is given in the following table.

========  ===========================================================================
Color     Effect
========  ===========================================================================
green     the copies are admitted as in release 2.x
yellow    a copy to port e is also refused, and counted in DROP_YELLOW of e, when
          the cells held by e and the cells of the frame together exceed
          YELLOW_LIMIT(e), checked after DROP_NON_IP and before DROP_LIMIT
          (section 3.4)
red       the frame takes no copy and its chain is freed at once. It is counted on
          its meter and in RX_FRAMES and RX_OCTETS, but not in RX_NO_COPY
========  ===========================================================================

The color travels with each copy request to the edit engine. A rule with
``dei_mark`` (bit 143) sets the DEI of the outer tag of a metered copy to 1
when the frame is yellow and to 0 when it is green, whether that tag was
pushed, translated or received, and does nothing to a copy that leaves
untagged. On a copy of an unmetered frame the bit has no effect, because
release 2.x holds it without effect and configurations written for release
2.x may set it.

13.6 Counters
-------------

Each meter has six counters of 40 bits, which wrap: the green, yellow and red
frames and their bytes B. A meter counts fastest when all eight ports send
to it at line rate, at up to 1 GB/s of B and 11.9 M frames/s of 64-byte
frames. A byte counter then wraps after 2^40 / 10^9 = 1,100 s and a frame
counter after 2^40 / 11.9 M = 92,000 s, so no counter wraps in under ten
minutes.

The host reads the six counters of a meter as one snapshot, and can clear
them in the same operation (Pins, Host Interface, Registers, section 3.1).
The snapshot holds every update issued before it and none issued after it,
and the clear loses no update, because both go through the pipeline of
section 13.7 in one order with the frame updates.

13.7 Meter pipeline
-------------------

Frame updates, refills, configuration writes and reads, and counter
snapshots go through one read-modify-write pipeline over the meter RAMs.
Refills take every even cycle and the other operations the odd cycles, at
most one a cycle, so a refill is never delayed or skipped. A frame goes
ahead of a host operation that wants the same cycle, and a host operation
waits for an odd cycle that no frame takes. The pipeline takes every
operation in issue order as if it were alone, because an operation that
meets an earlier one on the same meter still in flight takes that one's
result through a bypass. The color of a frame, and the answer to a host
operation, are known five cycles after its issue.

The meter holds up to two frames between the cell writer and admission. A
metered frame issues in the first odd cycle that is at least two cycles after
the meter took it and that no earlier frame has taken. A frame that is not
metered, or that did not end good, passes with green and does not issue.

The cell writer chooses the next frame of its end queue only while no frame
that it has chosen waits for its commit register, so it offers the meter a
frame at most every second cycle, and the frame ahead has always issued by the
time the next one can. A metered frame that the meter takes in cycle t
therefore issues in cycle t + 2 when t is odd and in cycle t + 3 when t is
even, and its color is known from cycle t + 7 or t + 8. A frame that does not
issue is known green from cycle t + 1. The meter offers admission its oldest
held frame once the color of that frame is known, and admission takes it in
the first such cycle in which it is idle and no rule is being written.

A configuration write replaces the whole configuration of a meter in one
operation and sets C = CBS x 4,096 and E = EBS x 4,096, leaving the counters
as they are. A configuration read returns the configuration with C and E.

13.8 Resets
-----------

A core reset keeps the meter configuration and the meter fields of the flow
table, as it keeps the other host tables. In the first period after its
release, cycles 0 to 511, the slot of each meter is its start-up slot
instead of a refill, which sets C = CBS x 4,096 and E = EBS x 4,096 from the
configuration and clears the six counters. The meter takes no frame and no
host operation until this start-up sweep has ended, so commits wait for it,
and STATUS.CORE_READY waits for it as for the free lists and the statistics
counters (section 7.4). PORT_METER and YELLOW_LIMIT return to their reset
values, as every register at 0x0100 and above does.

A core reset can meet a meter operation of the host in flight. The meter
writes a new configuration into its configuration RAM in the cycle in which it
takes the operation, ahead of the pipeline stages, so a configuration write
that the meter took before the reset is kept, and the start-up sweep then
fills its buckets from it. A write that the register block had accepted but
the meter had not yet taken is lost. A configuration read or a counter
snapshot in flight is lost with its answer, because the reset clears the data
words and TBL_CMD.BUSY, and a clear in flight changes nothing that the
start-up sweep does not clear anyway. A bridged access that the host has
pending when the reset starts ends as every such access does (section 7.3).

A port reset has no effect on the meters. A frame that a port reset cuts
(``END_ABORT``), or that found no free cell (``END_NO_CELL``), takes no tokens
and is not counted, because only frames that end good are metered.

13.9 Update latency
-------------------

The update cycle of a frame is the cycle in which it issues in the meter
pipeline, and its color depends on the refills issued before it. A frame is
read from its RX FIFO only after its end (section 3.1), so its update
follows its end at the pins by the time that its port takes to drain and by
a fixed part. For frame f of port p, let E(f) be the later of its end at the
pins (the falling RXC edge that samples its last FCS nibble) and the end of
the start-up sweep after the last core reset, and let L be its length without
FCS. Then

::

   D(f) = max(E(f), D(f')) + max(8 x ceil(L / 16), 48) cycles

where f' is the previous frame of port p since the core reset, a frame that
the MAC rejected included, and D(f') is taken as E(f) for the first frame
after the core reset. The update of f comes after the end of f at the pins
and at most 2.0 us after D(f). D charges each frame 8 cycles for each 16-byte
beat, the share of the payload write port that the cell writer's round robin
gives a port when all eight compete, and at least 48 cycles, the time
admission takes for one frame of each of eight ports. A 1,522-byte frame that
finds its port drained is therefore updated at most 8.2 + 2.0 = 10.2 us after
its end, and a 64-byte frame at most 0.5 + 2.0 = 2.5 us. The fixed part is
composed as the following table gives.

==================================================================  =========
Step                                                                Time
==================================================================  =========
RX input cells, byte register, FCS check and end of frame in the    64 ns
RX FIFO (8 ``rx_clk`` cycles)
first word published and its Gray pointer synchronized (1           40 ns
``rx_clk`` and 3 ``core_clk`` cycles)
last beat picked, granted and written, frame ended in the writer    85 ns
(8 cycles)
classifier result of a short frame after its last beat (16          171 ns
cycles)
trap stage between the writer and the meter (2 cycles, 5 for a      53 ns
CFM frame)
up to 15 frames ahead in the writer's end queue (two frame slots a  960 ns
port), each taken by admission in 6 cycles through the meter's
queue of two (90 cycles)
meter, frame taken to issue (3 cycles)                              32 ns
sum                                                                 1.41 us
margin for stalls of admission by the edit engines or the append    0.59 us
queue
==================================================================  =========

14 Service OAM
==============

Release 4.0 lets the host send and receive frames and runs Ethernet
continuity check (ITU-T G.8013/Y.1731, ETH-CC, with the CCM state machines of
IEEE 802.1Q, clause 20) in hardware. The device has 64 local maintenance end
points (MEPs), each a down MEP on one port and VID, and 256 remote MEP
entries. With no MEP enabled and every trap enable off, as after reset, the
device forwards exactly as release 3.0, a few cycles later (section 12.1).
Loopback, linktrace, delay and loss measurement are answered by host
software through the frame path, and the CCMs carry 0 in the
loss-measurement fields.

14.1 Trap
---------

A trap stage of the classifier sits between the cell writer and the meter
and decides for each frame that ended good whether it goes to the local port
instead of the egress ports. The rules and the classes are given in the unit
formats (section 11.2 of that document). A CFM frame is trapped only on a
port and outer VID that has an enabled local MEP, at or below the highest MEL
of the MEPs there, so a maintenance domain above the device's and every VLAN
without a MEP pass through it as data. Slow protocols and LLDP are trapped
only when untagged and only on ports whose TRAP_CFG bit is set. A trapped
frame takes no port copy, whatever its flow entry or flood mask, and is not
metered, so no bucket or meter counter changes for it.

A CFM frame that is forwarded as data must not leak through a MEP of the
device at or above its level, so admission refuses its copy to every egress
port on which an enabled local MEP has the frame's outer VID and a MEL at or
above the frame's MEL. Each refused copy is counted in CFM_FILTERED of its
egress port, under no other reason (section 3.4). The trap stage computes
this mask from the same MEP keys and the frame's outer VID as received, so a
copy whose rule translates its VID onto the VID of a MEP is not filtered.

The trap stage takes a frame every second cycle and a CFM frame every fourth
cycle, and delays every frame by 2 cycles and a CFM frame by 5 against
release 3.0. A MEP write reaches its key in the trap stage within 67 cycles,
and a frame compares each key whole, old or new.

14.2 Local port
---------------

Admission gives a trapped frame to the local port, a ninth destination
inside the core with two queues. The CCM queue takes trapped CCMs up to 32
frames and 60 cells, at most 8 frames and 16 cells of one ingress port. A
CCM takes two cells, so the queue holds 30 CCMs and a port's share holds a
burst of 8 back-to-back CCMs, twice the share that an earlier limit of 32
cells gave (Design Review, S8). The host queue takes every other trapped
frame up to 64 frames and LOCAL_CELL_LIMIT cells (reset 64). A frame that
finds its queue full is freed and counted in TRAP_CCM_DROP or TRAP_HOST_DROP
of its ingress port. At the default limits the store keeps its guarantee,
since 8 x 192 + 384 + 64 + 60 = 2,044 of the 2,046 allocatable cells can be
held.

A trapped frame is committed with a copy count of 1. The local reader serves
the CCM queue first, while the receiver has a staging slot for a CCM, and
the host queue when the host receive buffer has room for the frame's words
plus one. After 8 CCMs have started while a host frame waited, that host
frame is tried next, and if it does not fit, the next CCM goes ahead of it,
so a flood of CFM frames cannot starve the host path. The reader reads the
frame's payload beats and link words at the lowest priority, in cycles that
the port readers leave free, hands a CCM to the receiver and any other frame
to the host receive buffer, and releases it as the last copy of its frame,
without a headroom cell. A host frame that the host never takes therefore
holds only the host queue's own cells.

14.3 Host frame path
--------------------

The host receive buffer holds 1,024 words and up to 7 frames, at least two
maximum frames. Each frame starts on a word boundary. The host reads the
oldest frame's length, ingress port, trap class and VID in HOST_RX_INFO, its
bytes through HOST_RX_WINDOW, and releases it with HOST_RX_CMD. Bytes past
the frame's length read 0. Window words carry the first byte in bits 31:24,
so that a host reading MSB first sees the frame's bytes in wire order. A
frame with an uncorrectable store word or a failed link word is dropped at
its last beat and never shown. A CCM that matches no MEP (section 14.6) is
kept in its staging slot and enters the same list with class CCM, at most
two at a time, and only when the buffer, with a host frame being written,
holds at most five frames and has more free words than the CCM needs.

The host transmit buffer holds one frame of 60 to 1,522 bytes without FCS,
written through HOST_TX_WINDOW. A write of HOST_TX_CMD with bit 31 set sends
it unchanged, with the FCS appended by the MAC, on every port of the mask.
The command is refused with HOST_TX_STATUS.ERROR when a transmission is in
progress, the mask is 0 or the length is outside 60 to 1,522, and a
transmission in progress then goes on unchanged. Writes of the window are
ignored from the command until BUSY clears and set HOST_TX_STATUS.ERROR, so
no port can send a mixture of two frames.

Let t be the cycle in which the command reaches the OAM unit. Each port of
the mask that is down in cycle t is skipped at once. A port that goes down
while the frame waits for it, before it is granted the frame, is skipped two
cycles later. A port that has not been granted the frame by cycle t + 93,749
(1 ms) is skipped in cycle t + 93,751. Every skip is counted in HOST_TX_SKIP
and shown in HOST_TX_STATUS. When every port of the mask has sent or skipped
the frame, BUSY clears, DONE is set and HOST_TX_DONE is raised. The frame
goes to one port at a time, and a read of HOST_TX_WINDOW while it is sent
delays its stream by one cycle, which no port sees.

14.4 Transmit insertion
-----------------------

CCMs and host frames leave through an insertion point in front of each TX
FIFO. The OAM unit keeps two CCM slots for each port and sends every OAM
frame to the insertion points on one stream, one frame at a time. When an
OAM frame waits for a port, its packer is held at the next frame boundary,
and once the TX FIFO has room for the whole frame the port is granted the
stream and writes the frame, so a data frame is never split and no port
waits for another's room. The packer resumes when no other OAM frame waits
for the port. A CCM goes before a host frame that has not been granted. The
ports are served in turn, so each port sends at most one CCM while another
waits.

A CCM due while both slots of its port hold waiting CCMs replaces the older
one, which is counted in CCM_TX_DROP. A CCM that has been granted is never
replaced. A CCM due on a port that is down, the CCMs waiting for a port that
goes down and a CCM cut by a port reset are dropped and counted the same way.
A paused port holds its OAM frames as it holds data, and its slots keep its
two newest CCMs. On a port that is not paused a CCM is granted early enough
that no CCM is replaced while the TX FIFO holds frames of 60 bytes or more
(section 4.5). OAM frames are counted in OAM_TX_FRAMES, not in TX_FRAMES or
TX_OCTETS, and count in TX_FIFO_FLUSHED when a port reset discards them from
the TX FIFO.

14.5 Continuity check transmit
------------------------------

A tick of 78,125 ``core_clk`` cycles (1/1,200 s) starts at cycle 0 after the
core reset and every 78,125 cycles after it. Tick k is divided into 64 slots
of 1,220 cycles, and MEP m is visited in slot m, at cycle
78,125 k + 1,220 m. The CCM intervals, in ticks, are given in the following
table.

====  ==========  =======  =========================
Code  Interval    Ticks    Quarter interval, ticks
====  ==========  =======  =========================
1     3.33 ms     4        1
2     10 ms       12       3
3     100 ms      120      30
4     1 s         1,200    300
5     10 s        12,000   3,000
6     1 min       72,000   18,000
7     10 min      720,000  180,000
====  ==========  =======  =========================

Each MEP keeps a countdown. At the visit of an enabled MEP with an interval
code of 1 to 7, a countdown of 0 sends a CCM and reloads the countdown with
the interval's ticks less one, and any other countdown is decremented. A MEP
write, a core reset and the enable of a MEP set the countdown to 0, so the
first CCM is due at the MEP's next visit. The visit is the CCM's due time.

The CCM carries the MEP's sequence number, which then advances by one, also
when the CCM is dropped. The RDI bit is the MEP's presentRDI when automatic
RDI is set and its host RDI bit otherwise, taken at the due time. A CCM is
built only for a port that is up at its due time, so its Interface Status is
always isUp, and a CCM due on a port that is down is dropped. The frame is
given in the interface document, section 10.2. On an idle port its first
word enters the TX FIFO 49 to 57 cycles after its due time.

14.6 Continuity check receive
-----------------------------

The receiver takes the CCMs of the CCM queue in order, each whole into one
of five staging slots, while at least three of them are free. A slot holds
the first 512 bytes of a CCM, so TLVs that start past byte 511 are not seen.
A CCM is checked against the enabled local MEP of its ingress port and outer
VID with the lowest MEL at or above the CCM's MEL, the lowest-numbered one of
equal MELs. A CCM with no such MEP is a frame for the host and goes to the
host receive buffer with class CCM when it has room (section 14.3), has at
most 512 bytes and fewer than two such CCMs are held, and is otherwise
counted in TRAP_HOST_DROP. A CCM held for the host stays in its staging slot
until the host releases it, and three slots must stay free for the CCM
queue, so at most two are held. The trap stage and the receiver use the same
MEP keys, so this happens only around a MEP write. The checks are made in the order of the following table, and the
first that applies decides.

====  ===============================================  =======================
Step  Condition                                        Result
====  ===============================================  =======================
1     the CCM's MEL is below the MEP's                 cross-connect
2     its MAID differs from the MEP's                  cross-connect
3     its MEPID is the MEP's own, or no enabled        error CCM
      remote entry of the MEP has it
4     its interval code differs from the MEP's         error CCM
5     none of the above                                valid
====  ===============================================  =======================

A cross-connect or error CCM sets that defect of the MEP and restarts its
timer. A valid CCM restarts its remote entry's timer, clears its loss of
continuity, latches its RDI bit and the values of its Port Status and
Interface Status TLVs (0 for a TLV that it lacks), and counts a sequence gap
when the entry has seen a valid CCM before and the sequence number is not the
last one plus 1. The gap count saturates at 65,535.

A cross-connect or error CCM also latches its own interval code with the
defect, and the defect's timer counts quarters of that interval, as clause 20
times these defects from the interval of the offending CCM. A latched code of
0 is replaced by the MEP's own code, and by code 7 when that is 0 too, so
every such defect clears. The receiver must take at least one CCM every 96
cycles (976,000 a second), faster than one port can deliver CCMs back to
back (one every 1.0 us), while the port readers load the payload read port
at line rate. The local reader and the receiver meet this (section 4.1). A CCM holding an uncorrectable store word is counted
in CCM_RX and otherwise ignored.

The remote entry of a CCM is the first enabled entry of the MEP with the
CCM's MEPID, in the order of the entries from entry 0. The received MEPID is compared on its 13 low bits, and the last
Port Status and Interface Status TLVs of a CCM count when it has several.

14.7 Timers and defects
-----------------------

Timers count quarter intervals of their MEP's interval. A quarter ends at
every tick k that is a multiple of the interval's quarter in ticks (table of
section 14.5), tick 0 included. At the start of each tick a sweep visits
every remote entry and every local MEP. It adds one quarter to the timer of
each enabled remote entry whose MEP is enabled with an interval code of 1 to
7 and whose quarter ends, up to 14, and declares loss of continuity when the
timer reaches 14. The timer restarts at every valid CCM, so loss of
continuity is declared 3.25 to 3.5 intervals after the last valid CCM, or
after the entry started. In the same way the error CCM and cross-connect
defects of a MEP clear when their timer, which counts quarters of the latched
interval (section 14.6), reaches 14. The sweep and the
receive updates share one read-modify-write pipeline over the remote entries
with a bypass, so an update meeting the sweep on the same entry is never
lost, and in a tick where a valid CCM and the quarter's end meet on one
entry the later of the two in the pipeline decides.

The defects of a local MEP and their 802.1Q priorities are given in the
following table.

===  ===================  ========  =============================================
Bit  Defect               Priority  Set while
===  ===================  ========  =============================================
0    someRDIdefect        1         an enabled remote entry of the MEP holds RDI
1    someMACstatusDefect  2         an enabled remote entry holds an Interface
                                    Status value other than 0 or 1, or every
                                    enabled remote entry of the MEP, at least
                                    one, holds a Port Status value other than
                                    0 or 2
2    someRMEPCCMdefect    3         an enabled remote entry is in loss of
                                    continuity
3    errorCCMdefect       4         an error CCM was received within 3.25 to 3.5
                                    intervals
4    xconCCMdefect        5         a cross-connect CCM was received within 3.25
                                    to 3.5 intervals
===  ===================  ========  =============================================

MEP_STATUS shows the five bits, the highest priority among them (0 for
none) and the RDI that the MEP sends or would send, also while disabled. presentRDI is bits 1 to 4 together,
never bit 0, so a received RDI never sets a MEP's own RDI and two ends cannot
hold each other in RDI. Any change of a MEP's five bits sets its MEP_CHANGED
bit and raises MEP_DEFECT.

14.8 Resets
-----------

A core reset keeps the MEP, MAID and remote tables, as for the other host
tables. It clears both local queues, both host buffers and every defect,
restarts every remote entry (section 10.1 of the interface document) and
every sequence number and countdown, and restarts the tick. The OAM unit's
start-up sweep over the remote entries precedes STATUS.CORE_READY. A port
reset drops the CCMs in the port's slots and skips a host frame offered to
the port, each counted.
