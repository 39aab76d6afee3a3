=====================================
Unit Interfaces and Internal Formats
=====================================

This document fixes the boundaries between the units of the data plane,
the formats that cross them and the module port lists. The structs named
here are defined in ``rtl/common/switch_pkg.sv``. The external behaviour is
given in the specification and in Pins, Host Interface, Registers.

1 Conventions
=============

Every handshake is valid/ready. A transfer happens on a rising edge of the
unit's clock where both are high. Valid never waits for ready, and the
payload is held while valid is high and ready is low. A ``*_valid`` pulse
without a ready is a one-cycle event that must be taken.

Bytes are little-endian in lanes: byte k of a bus is at bits 8k+7:8k, and
lane 0 is the first byte on the wire. A MAC address is held as a 48-bit
number whose bits 47:40 are the first byte on the wire, as it is written
(01-80-C2-00-00-01 is 48'h0180C2000001). The same holds for every multi-byte
field taken from a header (TPID, TCI, EtherType, checksum).

A frame length L counts the bytes from the destination MAC to the last
byte before the FCS, so a received frame has 60 <= L <= 1522 and an egress
frame, with its tags and labels, has L' <= 1542.

Resets are active high inside the design, asserted asynchronously and
released synchronously in the domain that uses them.

2 Clock domains
===============

The clock domains are given in the following table.

=============  ==========  ==================================================
Domain         Frequency   Units
=============  ==========  ==================================================
``rx_clk[i]``  125 MHz     RX MAC, RX FIFO write side, alive divider
``tx_clk``     125 MHz     TX MACs, TX FIFO read sides
``core_clk``   93.75 MHz   writer, classifier, admission, cell manager,
                           payload store, edit engines, queues, walkers,
                           packers, core registers and statistics
``reg_clk``    50 MHz      SPI slave, local registers, MDIO, LEDs, IRQ
=============  ==========  ==================================================

3 Unit list
===========

The units, their modules and directories are given in the following table.

======================  ==========================================  ============
Module                  Function                                    Directory
======================  ==========================================  ============
``switch_top``          pins, PLL, resets, wiring                   rtl/top
``clock_reset``         EHXPLLL, reset synchronizers, port resets   rtl/top
``mac_port``            one port: RGMII I/O, RX and TX MAC, FIFOs   rtl/mac
``rx_mac``              preamble, FCS, length, PAUSE                rtl/mac
``tx_mac``              preamble, pad, FCS, gap, PAUSE timer        rtl/mac
``frame_fifo``          async FIFO 512 x 36, frame commit           rtl/mac
``cell_writer``         eight assemblers, cell allocation, links    rtl/core
``cell_manager``        free lists, link RAM, frame table           rtl/core
``payload_store``       8,192 x 144 RAM, SECDED, read pipeline      rtl/core
``secded_enc/dec``      parameterized extended Hamming code         rtl/common
``classifier``          parser, flow table, class map               rtl/fwd
``admission``           per-copy drops, quotas, limits, dispatch    rtl/fwd
``edit_engine``         rule RAM, header edit, headroom store       rtl/fwd
``egress_queues``       per-side linked class queues                rtl/fwd
``reader``              eight walkers, read arbiters, retire bus    rtl/reader
``packer``              splice and byte packing into the TX FIFO    rtl/reader
``spi_slave``           SPI mode 0, oversampled                     rtl/host
``reg_bus``             local registers, bridge to core_clk         rtl/host
``core_regs``           port config, tables, statistics, IRQ        rtl/host
``mdio_master``         two MDIO buses, link poll                   rtl/host
======================  ==========================================  ============

4 Port side
===========

4.1 FIFO words
--------------

The RX FIFO carries ``rx_word_t`` and the TX FIFO carries ``tx_word_t``.
Both FIFOs are 512 words of 36 bits and publish their write pointer to the
read side only when an eof word is written, so the reader never sees part of
a frame. The RX MAC rewinds its write pointer to the frame's first word when
the frame fails its FCS or length check, when it is a MAC control frame, or
when the FIFO fills, so only good frames reach the core. The TX MAC starts a
frame only when a whole frame is in its FIFO, so it can never underrun.

4.2 mac_port
------------

.. code-block:: systemverilog

   module mac_port (
     // RGMII pins of this port
     input  logic        rgmii_rxc, rgmii_rx_ctl,
     input  logic [3:0]  rgmii_rxd,
     output logic        rgmii_txc, rgmii_tx_ctl,
     output logic [3:0]  rgmii_txd,
     // clocks and resets
     input  logic        tx_clk,
     input  logic        core_clk,
     input  logic        port_rst,        // async, from core_clk domain
     input  logic        stats_rst,       // async, board reset only
     output logic        rx_clk_out,      // this port's receive clock
     // RX FIFO read side (core_clk)
     output rx_word_t    rx_word,
     output logic        rx_valid,
     input  logic        rx_ready,
     // TX FIFO write side (core_clk)
     input  tx_word_t    tx_word,
     input  logic        tx_valid,
     output logic        tx_ready,
     // status in core_clk
     output logic        rx_alive,        // receive clock seen within 2 us
     output logic [7:0]  cnt_fcs_err,     // Gray +1 counters, synchronized
     output logic [7:0]  cnt_len_err,
     output logic [7:0]  cnt_overflow,
     output logic [7:0]  cnt_pause,
     output logic [7:0]  cnt_mac_ctrl,
     output logic [5:0]  cnt_tx_sent,     // frames sent whole, Gray, synchronized
     output logic        tx_active        // toggles per sent frame, for LEDs
   );

The Gray counters are in the ``rx_clk`` domain, reset by ``stats_rst`` only,
and are synchronized into ``core_clk`` inside ``mac_port`` with two flops per
bit. ``core_regs`` turns them into 32-bit counts. ``cnt_tx_sent`` is kept the
same way in ``tx_clk`` by the TX MAC, and ``core_regs`` compares it with the
frames written into the TX FIFO to count TX_FIFO_FLUSHED. ``rx_alive`` comes
from a bit of a free-running ``rx_clk`` divider (reset by ``stats_rst`` only)
that toggles every 8 cycles; it is low after 188 ``core_clk`` cycles without
a toggle.

PAUSE quanta cross from the RX MAC to the TX MAC of the same port through a
toggle handshake with held data. ``port_rst`` resets both ends of it.

5 Receive and commit
====================

5.1 cell_writer
---------------

.. code-block:: systemverilog

   module cell_writer (
     input  logic clk, rst,
     input  logic [7:0]  port_rst,               // synchronous in core_clk
     // RX FIFO read sides
     input  rx_word_t [7:0] rx_word,
     input  logic [7:0]     rx_valid,
     output logic [7:0]     rx_ready,
     // cell allocation from the cell manager
     input  logic              alloc_valid,
     input  logic [CELL_W-1:0] alloc_cell,
     output logic              alloc_ready,
     // link writes, always accepted
     output logic              link_wr_valid,
     output logic [CELL_W-1:0] link_wr_cell,     // link[cell] = next
     output logic [CELL_W-1:0] link_wr_next,
     // payload store write port, always accepted
     output logic                   pw_valid,
     output logic [BEAT_ADDR_W-1:0] pw_addr,     // cell * 4 + beat
     output logic [127:0]           pw_data,
     // classifier
     output logic                   cls_req_valid,
     output logic [PORT_W-1:0]      cls_req_port,
     output logic [HDR_BYTES*8-1:0] cls_req_hdr,
     input  logic                   cls_req_ready,
     input  logic                   cls_rsp_valid,  // fixed order, no ready
     input  logic [PORT_W-1:0]      cls_rsp_port,
     input  cls_result_t            cls_rsp,
     // end of every frame, good or not
     output logic    commit_valid,
     output commit_t commit,
     input  logic    commit_ready,
     // statistics
     output logic              ev_rx_frame,      // with commit of END_GOOD
     output logic [PORT_W-1:0] ev_rx_port,
     output logic [LEN_W-1:0]  ev_rx_length
   );

Each port has its own 32-to-128 assembler that reads its FIFO on every
cycle in which it has room. A round robin over the ports with a complete
beat gives the payload store write port one beat a cycle. A port is picked
from registered requests one cycle before its grant, and its operation is
worked out in the cycle of the pick and registered, so that only the two
cells held from the allocator are applied at the grant. The first beat of
every cell takes a cell from ``alloc``; a port that needs a cell when none is
offered ends the frame with ``END_NO_CELL`` and discards the rest of it. The
link of the previous cell is written in the same cycle as the first beat of
the next cell. Beats 0 to 2 of a frame are sent to the classifier as soon as
beat 2 is written. The commit of a frame waits for its classifier result,
which the writer keeps in a memory of one entry a frame slot and hands on
whole, label stack included, in ``commit.cls``. A port reset ends a frame in
progress with ``END_ABORT``. Commits leave in the order in which frames end.

5.2 classifier
--------------

.. code-block:: systemverilog

   module classifier (
     input  logic clk, rst,
     input  logic                   req_valid,
     input  logic [PORT_W-1:0]      req_port,
     input  logic [HDR_BYTES*8-1:0] req_hdr,
     output logic                   req_ready,
     output logic                   rsp_valid,
     output logic [PORT_W-1:0]      rsp_port,
     output cls_result_t            rsp,
     // per-port configuration
     input  logic [7:0][11:0] cfg_default_vid,
     input  logic [7:0][1:0]  cfg_default_class,
     input  logic [7:0][15:0] cfg_class_map,
     input  logic [7:0][7:0]  cfg_flood_mask,
     input  logic [7:0][6:0]  cfg_default_group,
     // host access to the flow table (entry index = set * 4 + way)
     input  logic         ft_host_we,
     input  logic         ft_host_re,
     input  logic [9:0]   ft_host_index,
     input  flow_entry_t  ft_host_wdata,
     output flow_entry_t  ft_host_rdata,      // valid 2 cycles after re
   );

The flow-table set of a key is the XOR of the eight bytes of the 60-bit key
``{vid, dmac}`` taken from bit 0 upwards, the last byte holding key bits
59:56. A hit needs a valid entry whose VID and DMAC both equal the key; the
lowest hitting way wins. Responses come back in request order. The
configuration inputs are taken through a register, so a change applies one
cycle after it reaches the classifier.

A ``flow_entry_t`` is 153 bits: the 76 bits of release 1.0 (valid, VID,
DMAC, mask, group) and a ``label_stack_t`` of 77 bits, three ``label_t`` of a
20-bit value and a 3-bit TC, label 0 outermost, and an 8-bit TTL. Ways 0 and
2 are kept in one array and ways 1 and 3 in the other, each 512 x 153 at word
``set * 2 + way[1]``, so a lookup reads two whole entries a cycle for two
cycles and the host writes one whole entry in one cycle. The stack of each way
is carried beside its mask and group through the compare stages, and the
response takes the stack of the way that gives the mask and group. On the
flood path (miss, multicast or broadcast) ``rsp.stack`` is zero and
``rsp.flood`` is set.

5.3 admission
-------------

.. code-block:: systemverilog

   module admission (
     input  logic clk, rst,
     input  logic    commit_valid,
     input  commit_t commit,
     output logic    commit_ready,
     // cell manager
     output logic        ftc_valid,  output ft_commit_t  ftc,   input logic ftc_ready,
     output logic        free_valid, output chain_free_t free,  input logic free_ready,
     // edit engines, side 0 = ports 0..3, side 1 = ports 4..7
     output logic [1:0]      copy_valid,
     output copy_req_t [1:0] copy,
     input  logic [1:0]      copy_ready,
     // retire bus from the reader
     input  logic    retire_valid,
     input  retire_t retire,
     // configuration and state
     input  logic [7:0]        port_down,
     input  logic [7:0][11:0]  cfg_cell_limit,
     input  logic [7:0][8:0]   cfg_hr_quota,     // requested by the host
     output logic [7:0][8:0]   hr_quota_eff,
     output logic [7:0][8:0]   hr_held,
     output logic [7:0][11:0]  cells_held,
     // rule bits, written with every rule: [0] TTL edit, [1] label refusal
     input  logic         rule_we,
     input  logic [9:0]   rule_index,            // group * 8 + port
     input  logic [1:0]   rule_ttl_dec,
     // statistics, one pulse a frame, masks by egress port
     output logic              ev_valid,
     output logic [PORT_W-1:0] ev_in_port,
     output logic              ev_no_cell,
     output logic              ev_abort,
     output logic              ev_no_copy,
     output logic [7:0]        ev_drop_down,
     output logic [1:0][7:0]   ev_drop_ttl,      // [0] TTL expiry, [1] DROP_NON_IP
     output logic [7:0]        ev_drop_limit,
     output logic [7:0]        ev_drop_quota
   );

Every per-copy decision is made here, before the copy count is written. A
copy to egress port e is dropped, with the first reason that applies:
port e is down; the rule of (group, e) has its TTL-edit bit set, the frame is
IPv4 and its TTL is 0 or 1; the frame hit the flow table, the rule of
(group, e) has its refusal bit set and the frame is neither IPv4 nor MPLS;
``cells_held[e] + ncells > cell_limit[e]``; ``hr_held[e] >= hr_quota_eff[e]``;
admitting would take the side's held headroom cells past 256. The refusal bit
is ``label_count != 0 && label_refuse`` of the rule, formed by ``core_regs``
and written in the same cycle as the rule. Both bits of a rule are kept in one
row per rule group, read with the commit like the TTL-edit bits of release
1.0, initialized to zero and kept through a core reset. The MPLS test
compares the inner EtherType in ``commit.hdr`` (byte 12, 16 or 20 by
``cls.ntags``) with 0x8847 and 0x8848, and the IPv4 flag and the flow hit
(``!cls.flood``) come from the classifier. Each copy request carries
``flow_hit`` and the frame's ``stack``. The frame-table commit is accepted
before any copy request leaves. A frame with no admitted copy, or that did
not end good, is sent to ``free`` (when it has cells). A lowered quota takes
effect at once; a raised one takes effect only when every port of the side
holds no more copies than its requested quota.

``retire``, ``port_down``, ``cfg_cell_limit`` and ``cfg_hr_quota`` are taken
through a register. A retire lowers the held counts one cycle after it is on
the bus, and a decision uses the held counts of the cycle before it, so it can
be pessimistic by two retires.

6 Cell manager and payload store
================================

6.1 cell_manager
----------------

.. code-block:: systemverilog

   module cell_manager (
     input  logic clk, rst,
     output logic init_done,
     // allocation
     output logic              alloc_valid,
     output logic [CELL_W-1:0] alloc_cell,
     input  logic              alloc_ready,
     // writer links, always accepted
     input  logic              link_wr_valid,
     input  logic [CELL_W-1:0] link_wr_cell,
     input  logic [CELL_W-1:0] link_wr_next,
     // next-cell lookups from the reader
     input  logic              lk_req_valid,
     input  logic [CELL_W-1:0] lk_req_cell,
     input  logic [PORT_W-1:0] lk_req_tag,
     output logic              lk_req_ready,
     output logic              lk_rsp_valid,
     output logic [PORT_W-1:0] lk_rsp_tag,
     output logic [CELL_W-1:0] lk_rsp_next,
     output logic              lk_rsp_err,       // uncorrectable
     // frame table and chain frees
     input  logic        ftc_valid,  input ft_commit_t  ftc,  output logic ftc_ready,
     input  logic        free_valid, input chain_free_t free, output logic free_ready,
     input  logic        retire_valid,                     // always accepted
     input  retire_t     retire,
     output logic        retire_hold,      // append queue holds 6 or more
     // status and errors
     output logic [11:0] free_count [2],
     output logic [1:0]  list_retired,
     output logic        ev_link_sbe, ev_link_dbe,
     output logic        ev_ft_sbe, ev_ft_dbe,
     output logic        ev_cells_lost,
     output logic [NCELLS_W-1:0] ev_cells_lost_n,
     input  logic        inj_link_arm, inj_ft_arm, inj_double,
     output logic        inj_link_done, inj_ft_done
   );

The link RAM is 2,048 words of (16,11) SECDED. The free cells form two
linked lists in it, and allocation alternates between them. The last cell of
a list (its anchor) is never popped, so an append always writes the link of
a cell that no pop is reading. A chain appended to a list counts as free only
from the cycle after its link write. The frame table holds tail, copy count
and a bad mark per head cell under SECDED; a release on a head with an
operation in flight takes the count from the newest pending write. The last
release of a good frame appends its chain to the list with fewer free cells;
the last release of a bad frame frees nothing and reports its cells as lost,
one cycle after the frame-table check.
A release that meets an uncorrectable frame-table word that no pending write
covers reports the frame's cells lost at once and writes the word back with
count 0, the bad mark and a given-up mark outside the code word, so later
releases of the frame change nothing, even one that meets the word
uncorrectable again.
A pop issues at most once in four cycles a list, so the two lists give two
cells in four cycles. ``free_count`` of a list includes its anchor and the
prefetched cells taken from it, but not the two cells that the writer holds.
Chains of last releases and chain frees share an append queue of 16 entries behind a front register.
``free_ready`` is low while the queue holds 8 chains or more, and
``retire_hold`` is high, one cycle after the queue reaches 6 chains, until it
falls below 6. A retire that arrives while ``retire_hold`` is high is still
accepted, because up to six can be in flight   when the reader sees it.
``init_done`` rises after the lists are rebuilt following ``rst``.

6.2 payload_store
-----------------

.. code-block:: systemverilog

   module payload_store (
     input  logic clk, rst,
     input  logic                   wr_valid,
     input  logic [BEAT_ADDR_W-1:0] wr_addr,
     input  logic [127:0]           wr_data,
     input  logic                   rd_valid,      // always accepted
     input  logic [BEAT_ADDR_W-1:0] rd_addr,
     input  logic [RD_TAG_W-1:0]    rd_tag,
     output logic                   rsp_valid,     // PAYLOAD_LATENCY later
     output logic [RD_TAG_W-1:0]    rsp_tag,
     output logic [127:0]           rsp_data,
     output logic                   rsp_err,       // uncorrectable
     output logic                   ev_sbe, ev_dbe,
     input  logic                   inj_arm, inj_double,
     output logic                   inj_done
   );

Each beat is stored as two (72,64) SECDED words. Reads return in issue
order after a fixed latency given by the parameter ``PAYLOAD_LATENCY``.

7 Edit and queue
================

7.1 edit_engine
---------------

.. code-block:: systemverilog

   module edit_engine #(parameter int SIDE = 0) (
     input  logic clk, rst,
     input  logic       copy_valid,
     input  copy_req_t  copy,
     output logic       copy_ready,
     // enqueue to this side's queues
     output logic               enq_valid,
     output logic [1:0]         enq_port,        // local port
     output copy_desc_t         enq_desc,
     // headroom read port for this side's walkers, always accepted
     input  logic                      hr_rd_valid,
     input  logic [HR_BEAT_ADDR_W-1:0] hr_rd_addr,
     input  logic [RD_TAG_W-1:0]       hr_rd_tag,
     output logic                      hr_rsp_valid,  // HEADROOM_LATENCY later
     output logic [RD_TAG_W-1:0]       hr_rsp_tag,
     output logic [127:0]              hr_rsp_data,
     output logic                      hr_rsp_err,
     // headroom cell returns
     input  logic               hfree_valid,
     input  logic [HCELL_W-1:0] hfree_cell,
     // host access to the rule RAM (index = group * 4 + local port)
     input  logic        rule_we, rule_re,
     input  logic [8:0]  rule_index,
     input  rule_t       rule_wdata,
     output rule_t       rule_rdata,           // valid 2 cycles after re
     output logic        ev_hr_sbe, ev_hr_dbe,
     input  logic        inj_arm, inj_double,
     output logic        inj_done
   );

The engine takes a cell from its 256-entry free list for each port of
``local_mask``, writes the edited header right-aligned at offset 64 - H'
of that cell and enqueues the descriptor. Admission reserves the cell, but
counts a retired copy's cell free before it is back in the engine, so the
engine issues a copy only while it holds a cell that no earlier copy has been
promised (``cells_unpromised``), and holds ``copy_ready`` low otherwise. The
TTL edit is applied only to a TTL of 2 or more.

The engine issues one copy a cycle and reads the whole rule of a copy in one
cycle. Each copy passes through this work in order:

1. Issue. The lowest port left in ``local_mask`` is chosen and its rule is
   read from the rule RAM.
2. Header fields. The rule is registered, and the MPLS flag (inner EtherType
   0x8847 or 0x8848 in ``copy.hdr``), the label eligibility (``flow_hit`` and
   IPv4 or MPLS), the received TTL that copy mode keeps (IPv4 byte 8, or byte
   3 of the top label) and the first checksum sum are formed.
3. Edit. The tag and TTL edits of release 1.0 are made, and the label count
   n (``label_count`` on an eligible copy, else 0), the label TTL, the
   EtherType and the n label words are formed, S set in the last word of an
   IPv4 copy. The header is laid out as a back block (EtherType, labels and
   IPv4 bytes 0 to 11) that ends at cell byte 63 and a front block (MACs and
   tags) that starts at cell byte 64 - H', where H' = 14 + 4 x (tags out + n),
   plus 12 with the TTL edit.
4. Image. Cell bytes 16 to 63 are assembled from the two blocks, a selection
   over the nine header lengths 14 to 46, and a headroom cell is taken.
5. Write. The written beats are encoded, stored in the headroom banks in one
   cycle, and the descriptor is enqueued with ``hlen_old`` = H and
   ``hlen_new`` = H'.

The headroom store is three banks of 256 x 144, for beats 1 to 3, written in
one cycle. With H' up to 46 every bit of bank 1 can be written, so each bank
takes 4 EBR, and the free list of returned cells (256 x 8) is held in LUT RAM
to keep the engine at 16 EBR with its rule RAM.

The register stages between these steps are set in ``edit_engine`` by
timing. A deeper pipeline costs no rate, because the engine still issues one
copy a cycle, and leaves the headroom accounting as it is, because a cell is
promised at issue.
The eligibility is decided again here rather than taken from admission,
because a rule written after admission can ask for labels on a frame that
admission did not check. The reader and the packer see only a larger H'.

7.2 egress_queues
-----------------

.. code-block:: systemverilog

   module egress_queues (
     input  logic clk, rst,
     input  logic       enq_valid,
     input  logic [1:0] enq_port,
     input  copy_desc_t enq_desc,
     // per local port
     output logic [3:0]       nonempty,
     input  logic [3:0]       pop,               // one-cycle request
     output logic [3:0]       desc_valid,        // answer to pop
     output copy_desc_t       desc
   );

Each local port has four classes served in strict priority, class 3 first,
kept as linked lists through headroom cell numbers. A walker raises ``pop``
only while ``nonempty`` is high and no earlier pop of its port is unanswered.

8 Reader
========

8.1 reader
----------

.. code-block:: systemverilog

   module reader (
     input  logic clk, rst,
     input  logic [7:0] port_down,
     input  logic [7:0] port_rst,
     // queues, per side
     input  logic [1:0][3:0] q_nonempty,
     output logic [1:0][3:0] q_pop,
     input  logic [1:0][3:0] q_desc_valid,
     input  copy_desc_t [1:0] q_desc,
     // payload store read port
     output logic                   pr_valid,
     output logic [BEAT_ADDR_W-1:0] pr_addr,
     output logic [RD_TAG_W-1:0]    pr_tag,
     input  logic                   pr_rsp_valid,
     input  logic [RD_TAG_W-1:0]    pr_rsp_tag,
     input  logic [127:0]           pr_rsp_data,
     input  logic                   pr_rsp_err,
     // headroom read ports, per side
     output logic [1:0]                      hr_valid,
     output logic [1:0][HR_BEAT_ADDR_W-1:0]  hr_addr,
     output logic [1:0][RD_TAG_W-1:0]        hr_tag,
     input  logic [1:0]                      hr_rsp_valid,
     input  logic [1:0][RD_TAG_W-1:0]        hr_rsp_tag,
     input  logic [1:0][127:0]               hr_rsp_data,
     input  logic [1:0]                      hr_rsp_err,
     // next-cell lookups
     output logic              lk_req_valid,
     output logic [CELL_W-1:0] lk_req_cell,
     output logic [PORT_W-1:0] lk_req_tag,
     input  logic              lk_req_ready,
     input  logic              lk_rsp_valid,
     input  logic [PORT_W-1:0] lk_rsp_tag,
     input  logic [CELL_W-1:0] lk_rsp_next,
     input  logic              lk_rsp_err,
     // packers
     output logic [7:0]        pk_hdr_valid,
     output logic [7:0]        pk_pay_valid,
     output pk_beat_t [7:0]    pk_beat,
     input  logic [7:0]        pk_hdr_credit,    // one pulse a freed slot
     input  logic [7:0]        pk_pay_credit,
     // retire bus and headroom frees
     input  logic    retire_hold,                // from the cell manager
     output logic    retire_valid,
     output retire_t retire,
     output logic [1:0]               hfree_valid,
     output logic [1:0][HCELL_W-1:0]  hfree_cell
   );

Each port has a walker. A walker pops a descriptor, reads the headroom beats
from beat (64 - H') / 16 to beat 3, then the payload beats holding bytes H to
L - 1, looking up each next cell while the current one is read. Header beats
go to the packer's header queue and payload beats to its payload queue, each
against its own credit. The header beat range starts at lane (64 - H') mod 16
of its first beat; payload starts at lane H mod 16 and ends at lane
(L - 1) mod 16 of the last beat, which carries ``eoc``. After the last read of
a copy leaves the read ports, the walker puts the copy on the retire bus and
returns its headroom cell; it is the only owner of both from pop to retire.
The retire arbiter grants no retire while ``retire_hold`` is high, so the
retire bus is not always free to a walker. The payload, headroom and retire
arbiters register their grants, so a read or a retire leaves one cycle after
its request. ``PAYLOAD_LATENCY`` and ``HEADROOM_LATENCY`` count from the
cycle in which the read leaves.
A link word that fails its check ends the copy with an ``empty``, ``eoc`` and
``err`` beat and retires it with ``bad`` set. While ``port_down`` is high the
walker stops reading, retires the copy in progress and then every queued
copy with ``drained`` set. ``port_rst`` and ``port_down`` are taken through a
register. ``port_rst`` restores the packer credits, and beats to the packer are
held off for 8 cycles after it ends (the longer read latency plus one).

8.2 packer
----------

.. code-block:: systemverilog

   module packer (
     input  logic clk, rst,            // rst includes the port reset
     input  logic     hdr_valid,
     input  logic     pay_valid,
     input  pk_beat_t beat,
     output logic     hdr_credit,
     output logic     pay_credit,
     output tx_word_t tx_word,
     output logic     tx_valid,
     input  logic     tx_ready,
     output logic              ev_tx_frame,
     output logic [LEN_W-1:0]  ev_tx_length,  // egress bytes before padding
     output logic              ev_tx_bad
   );

The packer holds a header queue of ``PK_HDR_DEPTH`` beats and a payload
queue of ``PK_PAY_DEPTH`` beats. For each copy it takes header beats until
the payload queue has a beat, then payload beats until ``eoc``, and packs the
valid lanes of each into 32-bit words through a byte rotator. A copy always
has at least one header beat. Header beats carry ``eoc`` = 0; the first
payload beat marks the end of the header. The last word of a copy carries
``eof`` and ``bad`` if any beat of the copy had ``err``.

9 Host side
===========

The SPI slave, local registers, MDIO masters and the bridge are in
``reg_clk``. Every register at 0x0100 and above is in ``core_clk`` and is
reached through the bridge, a toggle handshake with held address and data.
Register map and bit fields are given in Pins, Host Interface, Registers.
``core_regs`` registers the bus inputs and answers in ``bus_done`` four cycles
after ``bus_valid``.

.. code-block:: systemverilog

   module core_regs (
     input  logic clk, rst,
     // bridged bus from reg_bus
     input  logic        bus_valid,     // one-cycle request
     input  logic        bus_write,
     input  logic [15:0] bus_addr,
     input  logic [31:0] bus_wdata,
     output logic        bus_done,      // one-cycle answer
     output logic [31:0] bus_rdata,
     // configuration outputs, status and event inputs of every unit
     ...
   );

``core_regs`` holds TBL_DATA0 to TBL_DATA7. A flow write forms the
``flow_entry_t`` from DATA0 to DATA2 and its stack from DATA5 to DATA7, and a
flow read fills DATA5 to DATA7 with the stack and DATA3 and DATA4 with zero. A
rule write takes the rule from DATA0 to DATA4 and sends its two admission
bits, ``adm_rule_ttl_dec`` and ``adm_rule_refuse`` (``label_count != 0 &&
label_refuse``), with the same write strobe, and a rule read clears DATA5 to
DATA7. The counter RAM keeps 21 port counters a port, DROP_NON_IP at k = 20
from ``adm_ev_drop_non_ip``, and 10 global counters, so a sweep visits
8 x 21 + 10 = 178 counters, one a cycle. FEATURES is a constant in
``reg_bus``.

10 Parameters
=============

The fixed latencies are given in the following table. A unit that needs
another latency changes the parameter, and every user takes it from
``switch_pkg``.

=====================  =====  ==============================================
Parameter              Value  Meaning
=====================  =====  ==============================================
``RD_TAG_W``           24     read tag carried through the read pipelines
``PAYLOAD_LATENCY``    7      payload read issue to response, cycles
``HEADROOM_LATENCY``   4      headroom read issue to response, cycles
``PK_HDR_DEPTH``       8      packer header queue, beats
``PK_PAY_DEPTH``       16     packer payload queue, beats
=====================  =====  ==============================================
