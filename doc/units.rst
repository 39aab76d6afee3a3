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
``core_clk``   93.75 MHz   writer, classifier, trap stage, meter, admission,
                           cell manager, payload store, edit engines, queues,
                           walkers, packers, local port, OAM unit, insertion
                           points, core registers and statistics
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
``mac_port_core``       one port: RGMII I/O, RX and TX MAC, FIFOs,  rtl/mac
                        TX FIFO free count
``mac_port``            release 3.0 ports over ``mac_port_core``    rtl/mac
``rx_mac``              preamble, FCS, length, PAUSE                rtl/mac
``tx_mac``              preamble, pad, FCS, gap, PAUSE timer        rtl/mac
``frame_fifo``          async FIFO 512 x 36, frame commit           rtl/mac
``cell_writer``         eight assemblers, cell allocation, links    rtl/core
``cell_manager``        free lists, link RAM, frame table           rtl/core
``payload_store``       8,192 x 144 RAM, SECDED, read pipeline      rtl/core
``secded_enc/dec``      parameterized extended Hamming code         rtl/common
``classifier_core``     parser, flow table, meter fields, class     rtl/fwd
                        map
``classifier``          release 2.1 ports over classifier_core      rtl/fwd
``classifier_trap``     trap stage: CFM, slow protocols and LLDP,   rtl/fwd
                        MEP key ring, CFM filter mask
``meter``               bandwidth profiles, sweep, meter RAMs       rtl/fwd
``admission_core``      per-copy drops, colors, quotas, limits,     rtl/fwd
                        dispatch
``admission``           release 2.1 ports over admission_core       rtl/fwd
``edit_engine``         rule RAM, header edit, headroom store       rtl/fwd
``egress_queues``       per-side linked class queues                rtl/fwd
``reader``              eight walkers, read arbiters, retire bus    rtl/reader
``packer``              splice and byte packing into the TX FIFO    rtl/reader
``local_port``          CCM and host queues, local reader, local    rtl/oam
                        release, lowest-priority read arbitration
``oam``                 OAM unit, transmit and receive halves       rtl/oam
``oam_tx``              tick, MEP and MAID tables, transmit sweep,  rtl/oam
                        CCM generator
``oam_tx_send``         CCM slots, host transmit buffer, choice of  rtl/oam
                        port and stream to the insertion points
``oam_rx``              CCM receiver, remote MEP pipeline,          rtl/oam
                        defects, host receive buffer
``tx_insert``           insertion point of one port: packer hold,   rtl/oam
                        room for the offered frame, stream writes
``spi_slave``           SPI mode 0, oversampled, burst commands     rtl/host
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
whole, label stack and meter included, in ``commit.cls``. A port reset ends a
frame in progress with ``END_ABORT``. Commits leave in the order in which
frames end, through the trap stage to the meter, which hands them to
admission in the same order.

The frame at the head of the end queue is chosen one cycle before its record
is read into the commit register, and the next frame is chosen only while no
chosen frame waits (``chosen`` low). The commit handshake therefore stays out
of the end-queue pop, and a commit is offered at most every second cycle. The
request flag of each frame slot is set from a one-hot copy of the slot
registered beside ``op_q``, and the request flags of the head slot are tested
through a one-hot copy of it (``head_hot``, assertion ``head_hot_current``),
so that neither slot decode lies on an enable path. The head slot is read
from the end queue every cycle, or taken from ``op_q`` when a frame ends into
an empty queue, and the pop does not select it: after a pop the head register
holds the old front for one cycle, in which ``chosen`` is high and no frame
can be chosen, and the new front is in place from the cycle after (assertion
``head_front``).

With ``SPLIT_READY`` set, as in ``switch_top``, ``rx_ready`` is 16 bits wide
and carries the two terms that ``mac_port_core`` takes, the ready for a word
that starts no frame in bits 7 to 0 and the ready for a start mark in bits
15 to 8. A start mark inside a frame needs both entries of the port's pair.
The default keeps the combined ready of release 1.0.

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

``classifier`` keeps this port list of release 2.1 and only wraps
``classifier_core``, which ``switch_top`` instantiates. The release 1.0 unit
testbench connects ``classifier`` with ``.*``, under which Verilator applies
no port default value, so the new ports are on the core alone. The wrapper
ties ``cfg_port_meter`` and ``ft_host_wmeter`` to zero, which disables every
meter, and leaves ``ft_host_rmeter`` open. The core adds these ports:

.. code-block:: systemverilog

   module classifier_core (
     // every port of classifier, and
     input  meter_field_t [7:0] cfg_port_meter,   // PORT_METER registers
     input  meter_field_t       ft_host_wmeter,   // written with ft_host_we, same word
     output meter_field_t       ft_host_rmeter    // with ft_host_rdata
   );

The wrapper and the core are in one file, the core between
``verilator lint_off DECLFILENAME`` and ``lint_on``, because the unit
Makefile of release 1.0 lints and builds every file alone. Outside synthesis
the wrapper also copies the lookup strobes ``k_valid``, ``read_first`` and
``read_second`` from its core. This is a workaround for the rule-race
testbench of release 2.1, which is kept unchanged and reads these strobes by
name in ``classifier``.

The flow-table set of a key is the XOR of the eight bytes of the 60-bit key
``{vid, dmac}`` taken from bit 0 upwards, the last byte holding key bits
59:56. A hit needs a valid entry whose VID and DMAC both equal the key; the
lowest hitting way wins. Responses come back in request order. The
configuration inputs, ``cfg_port_meter`` among them, are taken through a
register, so a change applies one cycle after it reaches the classifier.

A ``flow_entry_t`` is 153 bits: the 76 bits of release 1.0 (valid, VID,
DMAC, mask, group) and a ``label_stack_t`` of 77 bits, three ``label_t`` of a
20-bit value and a 3-bit TC, label 0 outermost, and an 8-bit TTL. An array
word holds an entry and its ``meter_field_t``, 163 bits, which fit the five
EBR that the 153-bit entry of release 2.1 already took. Ways 0 and 2 are
kept in one array and ways 1 and 3 in the other, each 512 x 163 at word
``set * 2 + way[1]``, so a lookup reads two whole entries a cycle for two
cycles and the host writes one whole entry with its meter field in one
cycle. The stack of each way
is carried beside its mask and group through the compare stages, and the
response takes the stack of the way that gives the mask and group. On the
flood path (miss, multicast or broadcast) ``rsp.stack`` is zero and
``rsp.flood`` is set.

The meter field of a frame is that of the hitting way on a hit and
``cfg_port_meter`` of the ingress port on the flood path. When the field is
enabled, ``rsp.meter.enable`` is 1, ``rsp.meter.index`` is the field's index
with bits 1:0 replaced by the traffic class when ``per_class`` is set, and
``rsp.meter.dei`` is the DEI of the outer tag (header byte 14, bit 4) of a
tagged frame and 0 of an untagged one. Otherwise ``rsp.meter`` is zero.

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
the frame is yellow and ``cells_held[e] + ncells > yellow_limit[e]``;
``cells_held[e] + ncells > cell_limit[e]``; ``hr_held[e] >= hr_quota_eff[e]``;
admitting would take the side's held headroom cells past 256. The refusal bit
is ``label_count != 0 && label_refuse`` of the rule, formed by ``core_regs``
and written in the same cycle as the rule. Both bits of a rule are kept in one
row per rule group, read with the commit like the TTL-edit bits of release
1.0, initialized to zero and kept through a core reset. The MPLS test
compares the inner EtherType in ``commit.hdr`` (byte 12, 16 or 20 by
``cls.ntags``) with 0x8847 and 0x8848, and the IPv4 flag and the flow hit
(``!cls.flood``) come from the classifier. Each copy request carries
``flow_hit``, the frame's ``stack``, ``metered`` (``cls.meter.enable``) and
``yellow``. The frame-table commit is accepted
before any copy request leaves. A frame with no admitted copy, or that did
not end good, is sent to ``free`` (when it has cells). A lowered quota takes
effect at once; a raised one takes effect only when every port of the side
holds no more copies than its requested quota.

``retire``, ``port_down``, ``cfg_cell_limit`` and ``cfg_hr_quota`` are taken
through a register. A retire lowers the held counts one cycle after it is on
the bus, and a decision uses the held counts of the cycle before it, so it can
be pessimistic by two retires.

``admission`` keeps this port list of release 2.1 as a wrapper of
``admission_core``, for the same reason as ``classifier``, and ties
``commit_color`` to GREEN and every ``cfg_yellow_limit`` to 0xFFF, leaving
``ev_drop_yellow`` open. The core adds these ports:

.. code-block:: systemverilog

   module admission_core (
     // every port of admission, and
     input  color_t             commit_color,       // with commit
     input  logic [7:0][11:0]   cfg_yellow_limit,   // YELLOW_LIMIT registers
     output logic [7:0]         ev_drop_yellow      // with ev_valid
   );

A red frame that ended good is offered to no port, so it takes no copy and
its chain goes to ``free`` at once, as for a frame with no admitted copy, but
``ev_no_copy`` stays 0. The yellow check is made after the DROP_NON_IP check
and before the CELL_LIMIT check, on the same held counts as the latter, and
a refused copy sets its bit of ``ev_drop_yellow``. ``cfg_yellow_limit`` is
taken through a register like ``cfg_cell_limit``, and ``commit_color`` is
registered with the commit. The frame register, with its color, loads the
offered commit in every cycle in which admission is idle, so that its wide
load enable does not depend on the handshake with the meter, and it holds the
commit taken once admission leaves the idle state.

When ``TB_RESET_PROBES`` is defined, ``switch_top`` binds the held-count probe
of the top-level testbench (``tb_held_probe``) to ``admission_core``. This is
a workaround for the top-level testbench of release 1.0, which is kept
unchanged and binds the probe to ``admission``, a module that ``switch_top``
no longer instantiates.

5.4 meter
---------

.. code-block:: systemverilog

   module meter (
     input  logic          clk, rst,
     output logic          init_done,        // from cycle 512 until the next rst
     // from the cell writer
     input  logic          in_valid,
     input  commit_t       in_commit,
     output logic          in_ready,
     // to admission
     output logic          out_valid,
     output commit_t       out_commit,
     output color_t        out_color,
     input  logic          out_ready,
     // host, one operation at a time
     input  logic          host_valid,
     input  meter_op_t     host_op,          // MOP_CFG_WRITE, MOP_CFG_READ, MOP_CNT_READ, MOP_CNT_CLEAR
     input  logic [7:0]    host_index,
     input  meter_cfg_t    host_cfg,
     output logic          host_ready,
     output logic          host_rsp_valid,   // one-cycle pulse, also for MOP_CFG_WRITE
     output meter_cfg_t    host_rsp_cfg,
     output logic [31:0]   host_rsp_c,
     output logic [31:0]   host_rsp_e,
     output meter_counts_t host_rsp_counts
   );

The meter runs the algorithm of the specification, section 13, on one
read-modify-write pipeline. Cycle n is counted from 0 in the first cycle in
which ``rst`` is low, and the unit keeps these rules, which its testbench
models cycle for cycle:

1. ``sweep`` is a 9-bit register that is 0 during ``rst`` and in cycle 0 and
   counts up by one every cycle. ``init_done`` is 0 in cycles 0 to 511 and 1
   from cycle 512 on.
2. Even cycles issue the sweep operation of meter ``sweep / 2``, MOP_INIT in
   cycles 0 to 511 and MOP_REFILL afterwards. Odd cycles issue at most one
   frame or host operation.
3. ``in_ready`` is ``init_done`` and fewer than ``METER_QUEUE`` held frames,
   formed from registers only, with no path from ``out_ready`` or
   ``in_valid``. A frame is held from the cycle after it is taken until
   admission takes it.
4. A held frame is metered when its ``reason`` is ``END_GOOD`` and
   ``cls.meter.enable`` is set. Metered frames issue in arrival order. A frame
   taken in cycle t issues in the first odd cycle i >= t + 2 that no earlier
   frame has taken, with meter ``cls.meter.index``, B = ``length`` + 4, the
   input DEI ``cls.meter.dei`` and its ingress port. Frames go before host
   operations.
5. A host operation taken in cycle a issues in cycle a + 1, and
   ``host_rsp_valid`` pulses in cycle a + 1 + ``METER_LATENCY``.
   ``host_ready`` is high in cycle a only when a is even, ``init_done`` is 1,
   no metered frame issues in a + 1, and no host operation is in flight from
   its acceptance to its response cycle.
6. The color of a frame issued in cycle i is known from cycle
   i + ``METER_LATENCY``, and an unmetered frame is GREEN from the cycle after
   it was taken. ``out_valid`` is high while the color of the oldest held frame
   is known, and ``out_commit`` and ``out_color`` are that frame's.
7. Every valid and ready output is low during ``rst``.

The operation in stage 0 is held in registers whose names a monitor bound
into the top-level testbench reads, so the names are fixed. They are given in
the following table.

==============  ==============  =========================================================
Register        Type            Content
==============  ==============  =========================================================
``op_valid``    logic           an operation issues in this cycle, 1 in every even cycle
``op_kind``     ``meter_op_t``  the operation
``op_index``    8 bits          meter
``op_bytes``    11 bits         B of a frame
``op_dei``      logic           input DEI of a frame
``op_port``     3 bits          ingress port of a frame
==============  ==============  =========================================================

The memories are given in the following table. Their names are fixed so that
a testbench can reach them.

================  ===============================  ==========================================
Memory            Words                            Contents after ``rst``
================  ===============================  ==========================================
``cfg_mem``       256 ``meter_cfg_t``              kept
``bucket_mem``    256 x 64, {E, C}                 set full by the start-up sweep
``count_mem``     256 ``meter_counts_t``           cleared by the start-up sweep
================  ===============================  ==========================================

An operation that meets an earlier one on the same meter still in the
pipeline takes the earlier result through a bypass, so every operation acts
as if it were alone, in issue order. The meter writes any configuration that
it is given. ``core_regs`` refuses one below the minimum burst sizes with
``meter_cfg_ok()`` before it reaches the meter. A host operation code other
than the four of rule 5 is issued as ``MOP_CFG_READ``, so that it still gets
its response. The meter alone is placed and routed out of context at 125 MHz.

An operation issued in cycle i passes the stages of the following table.

=====  =========  ==============================================================
Stage  Cycle      Work
=====  =========  ==============================================================
-1     i - 1      operation chosen (the sweep slot of the next meter when i is
                  even, otherwise the oldest waiting metered frame, otherwise
                  the host operation taken in this cycle), its meter compared
                  with the three operations ahead, configuration RAM read, and
                  a configuration write stored in ``cfg_mem``
0      i          ``op_*`` registers loaded, bucket RAM read at the end of the
                  cycle, its data used in stage 1 without a further register
1      i + 1      configuration word from a register behind the RAM, refill
                  terms CIR_INC - CBS, CIR_INC + EIR_INC - CBS, that sum - EBS
                  and EIR_INC - EBS formed, older C and E taken from the RAM or
                  the bypass, configuration answer registered
2      i + 2      C bucket: refill to min(C + CIR_INC, CBS) with its overflow,
                  green test and C - T, CBS on an init or configuration write,
                  counter RAM read at the end of the cycle
3      i + 3      E bucket, its newest value chosen as the stage is loaded:
                  refill to min(E + EIR_INC + overflow, EBS), yellow test and
                  E - T, color, {E, C} written to the bucket RAM
4      i + 4      color written into the held frame's entry, six 40-bit counter
                  sums on the registered counter read, C, E and counter answers
                  registered
5      i + 5      ``host_rsp_valid`` high, counter RAM written
=====  =========  ==============================================================

The bucket RAM is read at the end of stage 0 and written at the end of stage
3, so the operations issued in cycles i - 1 to i - 3 have not yet written it
when operation i reads it. Their results are bypassed: C of i - 2 and i - 3
and E of i - 3 in stage 1, C of i - 1 in stage 2, and E of i - 1 and i - 2 as
stage 3 is loaded. The counter RAM is read at the end of stage 2 and written
at the end of stage 5. A frame issued in cycle i - 2 adds its own counts to
the sum, and a clear issued in i - 2 or an init issued in i - 1 or i - 3
zeroes the registered read. A configuration write is stored at the same edge
at which its own stage -1 reads the configuration RAM, so it takes CBS and EBS
for its buckets from registers loaded when it is taken, and every later
operation reads the new configuration.

A free entry of the frame queue loads ``in_commit`` in every cycle, so the
wide entry registers are enabled by their own held flag, and the handshake
sets only the held, pending and color-known flags. A frame taken in cycle t
is held from cycle t + 1. When no earlier frame waits to issue, a metered
frame issues in cycle t + 2 if t is odd and t + 3 if t is even, its color is
written into its entry at the end of cycle t + 6 or t + 7, and ``out_valid``
is high for it from cycle t + 7 or t + 8 once it is the oldest held frame. An
unmetered frame can leave from cycle t + 1. In the switch the cell writer
offers a frame at most every second cycle, so a frame never waits for an
earlier one to issue, and admission takes the oldest frame in the first cycle
with ``out_valid`` in which it is idle and no rule is written.

``rst`` clears the frame queue, the pipeline and the host handshake, so an
operation in flight gets no response. A configuration write that the meter
took before ``rst`` is already in ``cfg_mem``, which ``rst`` keeps, and the
start-up sweep fills its buckets from it.

5.5 Formats of the bandwidth profiles
-------------------------------------

The types and fields that release 3.0 adds to ``switch_pkg`` are given in the
following table.

=======================  ===============================================================
Type or field            Content
=======================  ===============================================================
``color_t``              GREEN, YELLOW, RED
``meter_field_t``        ``enable``, ``per_class``, 8-bit ``index``, 10 bits, as in a
                         flow entry and PORT_METER
``meter_sel_t``          ``enable``, ``index`` with the class applied, ``dei``
``meter_cfg_t``          ``cir_inc``, ``eir_inc`` (22 bits), ``cbs``, ``ebs`` (20 bits),
                         ``cf``, ``cm``, 86 bits
``meter_counts_t``       six 40-bit counters, green frames at bits 39:0, then green
                         bytes, yellow frames and bytes, red frames and bytes, 240 bits
``meter_op_t``           MOP_REFILL, MOP_INIT, MOP_FRAME, MOP_CFG_WRITE, MOP_CFG_READ,
                         MOP_CNT_READ, MOP_CNT_CLEAR
``cls_result_t.meter``   ``meter_sel_t`` of the frame, zero when it is not metered
``copy_req_t.metered``   the frame was metered, so ``dei_mark`` acts
``copy_req_t.yellow``    the frame is yellow
``rule_t.dei_mark``      rule bit 143, reserved in release 2.1
=======================  ===============================================================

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

When ``copy.metered`` and ``rule.dei_mark`` are both set and the egress frame
has an outer tag, pushed, translated or passed through, the DEI of that tag
(TCI bit 12) is ``copy.yellow``. Otherwise DEI is written as in release 2.1.
Bit 143 is held without effect in release 2.1 and release 2.1
configurations set it, so the bit acts on metered copies only. The port list
of the engine is unchanged.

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
     // bandwidth profiles
     input  logic          meter_init_done = 1'b1,    // STATUS.CORE_READY waits for it
     output logic          meter_host_valid,
     output meter_op_t     meter_host_op,
     output logic [7:0]    meter_host_index,
     output meter_cfg_t    meter_host_cfg,
     input  logic          meter_host_ready = 1'b0,
     input  logic          meter_host_rsp_valid = 1'b0,
     input  meter_cfg_t    meter_host_rsp_cfg = '0,
     input  logic [31:0]   meter_host_rsp_c = '0,
     input  logic [31:0]   meter_host_rsp_e = '0,
     input  meter_counts_t meter_host_rsp_counts = '0,
     output meter_field_t  ft_host_wmeter,
     input  meter_field_t  ft_host_rmeter = '0,
     output meter_field_t [7:0] cfg_port_meter,
     output logic [7:0][11:0]   cfg_yellow_limit,
     input  logic [7:0]    adm_ev_drop_yellow = '0
   );

The host unit testbench connects ``core_regs`` by name, so the inputs that
release 3.0 adds have default values that give the behavior of release 2.1,
and no wrapper is needed.

``core_regs`` holds TBL_DATA0 to TBL_DATA7. A flow write forms the
``flow_entry_t`` from DATA0 to DATA2 and its stack from DATA5 to DATA7, and a
flow read fills DATA5 to DATA7 with the stack and DATA3 and DATA4 with zero.
With table code 2 the write also sends DATA3[9:0] as ``ft_host_wmeter`` with
the same strobe, and the read fills DATA3 from ``ft_host_rmeter``. With code
0, ``ft_host_wmeter`` is zero. A rule write takes the rule from DATA0 to
DATA4 and sends its two admission bits, ``adm_rule_ttl_dec`` and
``adm_rule_refuse`` (``label_count != 0 && label_refuse``), with the same
write strobe, and a rule read clears DATA5 to DATA7.

Table codes 3 to 5 send one operation to the meter, as the following table
gives. TBL_CMD.BUSY is held from the command through the cycle after
``meter_host_rsp_valid``. The minimum-size check ``meter_cfg_ok()`` is
registered from the data words, off the command path, and the extra cycle
lets it see the words that the answer has loaded before another command is
taken (assertion ``cfg_check_current``).

=====  =============  ===================  ===============================================
Code   Command        Operation            On ``meter_host_rsp_valid``
=====  =============  ===================  ===============================================
3      write          ``MOP_CFG_WRITE``    nothing is loaded
3      read           ``MOP_CFG_READ``     DATA0 to DATA4 from the configuration, DATA5
                                           and DATA6 from C and E, DATA7 zero
4      read           ``MOP_CNT_READ``     DATA0 to DATA7 from the counters
5      read           ``MOP_CNT_CLEAR``    DATA0 to DATA7 from the counters
=====  =============  ===================  ===============================================

A code 3 write for which ``meter_cfg_ok()`` fails, an index above 255 and a
write with code 4 or 5 set TBL_CMD.ERROR and send nothing. PORT_METER and
YELLOW_LIMIT are held here and drive ``cfg_port_meter`` and
``cfg_yellow_limit``. STATUS.CORE_READY waits for ``meter_init_done`` as well
as for the lists and the counter clear, while CORE_STATUS bit 0 shows
``init_done`` of the cell manager alone. A core reset clears
``meter_host_valid``, BUSY and the data words, so a meter operation that the
meter has not yet taken is lost and an answer still to come is never loaded.

The counter RAM keeps 29 port counters a port and 10 global counters, so a
sweep visits 8 x 29 + 10 = 242 counters, one a cycle. DROP_NON_IP at k = 20
counts ``adm_ev_drop_non_ip`` and DROP_YELLOW at k = 21
``adm_ev_drop_yellow``, and the counters 22 to 28 of service OAM are given
in section 11.10. FEATURES, BW_PROFILES and OAM_FEATURES are constants in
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
``METER_LATENCY``      5      meter issue to color and host response, cycles
``METER_QUEUE``        2      frames held by the meter
=====================  =====  ==============================================

The sizes of service OAM are given in the following table.

=====================  =======  ============================================
Parameter              Value    Meaning
=====================  =======  ============================================
``LOCAL_MEPS``         64       local MEPs (``MEP_W`` = 6)
``REMOTE_MEPS``        256      remote MEP entries (``RMEP_W`` = 8)
``MAID_BYTES``         48       MAID of a MEP
``TICK_CYCLES``        78,125   tick of 1/1,200 s
``MEP_SLOT_CYCLES``    1,220    transmit visit slot of one MEP in a tick
``HOST_SKIP_CYCLES``   93,750   host frame skip time, 1 ms
``CCM_QUEUE_FRAMES``   32       frames of the CCM queue
``CCM_QUEUE_CELLS``    60       cells of the CCM queue
``CCM_PORT_SHARE``     8        CCM queue frames of one ingress port
``CCM_PORT_CELLS``     16       CCM queue cells of one ingress port
``HOST_QUEUE_FRAMES``  64       frames of the host queue
``LOCAL_LIMIT_RESET``  64       reset value of LOCAL_CELL_LIMIT
``LOC_QUARTERS``       14       quarter intervals to loss of continuity
=====================  =======  ============================================

11 Service OAM
==============

Release 4.0 adds a trap stage, a local port, the OAM unit, an insertion point
per port and burst SPI commands. Every new unit runs in ``core_clk`` except
the burst logic of ``spi_slave``. The new modules are listed in section 3.
The modules of release 3.0 that change are given in the following table.

======================  ==========================================  ============
Module                  Change in release 4.0                       Directory
======================  ==========================================  ============
``admission_core``      redirects trapped frames to the local       rtl/fwd
                        port, refuses filtered CFM copies
``mac_port``            release 3.0 ports over ``mac_port_core``    rtl/mac
``spi_slave``           burst read and burst write                  rtl/host
``reg_bus``             OAM_FEATURES at 0x0040                      rtl/host
``core_regs``           OAM registers, table codes 6 to 8, port     rtl/host
                        counters 22 to 28, three interrupt bits
``switch_top``          trap stage between the cell writer and      rtl/top
                        the meter, local port between the reader
                        and both read ports, OAM unit, insertion
                        points between packers and MACs
======================  ==========================================  ============

11.1 Formats
------------

The types that release 4.0 adds to ``switch_pkg`` are given in the following
table.

===================  ==============================================================
Type                 Content
===================  ==============================================================
``trap_class_t``     0 CCM (CFM opcode 1), 1 other CFM, 2 slow protocol (0x8809),
                     3 LLDP (0x88CC)
``trap_t``           ``trapped``, ``tclass``, ``vid`` (outer VID, 0 untagged),
                     ``cfm_block`` (egress ports refused to a forwarded CFM frame),
                     23 bits
``mep_key_t``        ``enable``, ``port``, ``vid``, ``mel``, 19 bits
``mep_cfg_t``        ``enable``, ``rdi_auto``, ``rdi_host``, ``tpid_s``, ``pcp``,
                     ``interval``, ``mel``, ``mepid``, ``port``, ``vid``, 42 bits
``rmep_cfg_t``       ``enable``, ``mep``, ``mepid``, 20 bits
``local_desc_t``     ``head``, ``ncells``, ``length``, ``port``, ``tclass``, ``vid``,
                     44 bits
``local_beat_t``     128 data bits, ``sof``, ``eof``, ``last`` lane, ``err``, 135 bits
===================  ==============================================================

The tag count n of a frame is ``cls.ntags``, taken as 2 when it is 3. The
outer VID is bits 3:0 of header byte 14 with byte 15 when n > 0, and 0
otherwise. The EtherType is bytes 12 + 4n and 13 + 4n. The CFM header
follows it, with the MEL in bits 7:5 of byte 14 + 4n and the opcode in byte
15 + 4n. Byte k of the header is ``hdr[8k+7:8k]``.

11.2 classifier_trap
--------------------

.. code-block:: systemverilog

   module classifier_trap (
     input  logic               clk, rst,
     // from the cell writer
     input  logic               in_valid,
     input  commit_t            in_commit,
     output logic               in_ready,
     // to the meter, cls.meter cleared for a trapped frame
     output logic               out_valid,
     output commit_t            out_commit,
     input  logic               out_ready,
     // trap decision of the frame that admission takes from the meter
     input  logic               adm_take,        // adm_commit_valid && adm_commit_ready
     output trap_t              adm_trap,
     // configuration
     input  logic [7:0]         cfg_trap_slow,
     input  logic [7:0]         cfg_trap_lldp,
     input  logic               mep_key_we,
     input  logic [MEP_W-1:0]   mep_key_index,
     input  mep_key_t           mep_key
   );

The trap stage holds up to two frames, one in a match stage and one in an
output stage. A frame is decoded as it enters the match stage, a CFM frame is
compared there with the MEP keys, and the output stage offers it to the
meter. Neither commit register has a load enable that depends on a
handshake, because each follows its source in every cycle in which it is
empty.

A frame is a CFM frame when its ``reason`` is ``END_GOOD`` and its EtherType
(section 11.1) is 0x8902. The decision of a frame is given in the following
table, in which the first row that applies decides.

===  ================================================  =======================
Row  Condition                                         Result
===  ================================================  =======================
1    ``END_GOOD``, n = 0, EtherType 0x8809 and         trapped, class SLOW,
     ``cfg_trap_slow`` of its port                     VID 0
2    ``END_GOOD``, n = 0, EtherType 0x88CC and         trapped, class LLDP,
     ``cfg_trap_lldp`` of its port                     VID 0
3    CFM frame, and B has the bit of its ingress port  trapped, class CCM for
                                                       opcode 1, CFM otherwise,
                                                       VID the outer VID
4    CFM frame otherwise                               forwarded,
                                                       ``cfm_block`` = B
5    any other frame                                   forwarded,
                                                       ``cfm_block`` = 0
===  ================================================  =======================

B is the set of ports p for which an enabled key has port p, the frame's
outer VID and a MEL at or above the frame's MEL. It holds the ingress port
exactly when row 3 applies, so a trapped frame has ``cfm_block`` = 0. The
class and VID of a frame that is not trapped are left as decoded and carry
no meaning. ``out_commit`` equals the commit taken, except that
``cls.meter`` is zero for a trapped frame, so the meter colors it green
without touching any bucket or counter.

Cycle n is counted from 0 in the first cycle in which ``rst`` is low. The
unit keeps these rules:

1. ``in_ready`` is 1 when ``rst`` is low and the match stage is empty, from
   registers only. A frame taken in cycle t is in the match stage from cycle
   t + 1.
2. The match stage is done with a frame that is not a CFM frame in cycle
   t + 1, and with a CFM frame in cycle t + 3. A CFM frame is compared with
   the keys in cycles t + 1, t + 2 and t + 3.
3. The frame moves to the output stage at the end of the first cycle at or
   after the one of rule 2 in which the output stage is empty. The match
   stage is empty from the next cycle.
4. ``out_valid`` is 1 while the output stage holds a frame, except in the
   cycle after a CFM frame moved in at the end of its cycle t + 3, which the
   unit spends on the last key ports. With ``out_ready`` always 1 a frame is
   offered in cycle t + 2, and a CFM frame in cycle t + 5.
5. The output stage is empty in the cycle after ``out_valid`` and
   ``out_ready`` are both 1.
6. The decision of a frame is written into a FIFO of 16 entries in the cycle
   in which the meter takes the frame, and the entry is removed on
   ``adm_take``. ``adm_trap`` shows the oldest entry. The meter keeps its
   frames in order and holds at most ``METER_QUEUE`` of them with at most
   ``METER_LATENCY`` + 2 in its pipeline, so the FIFO never overflows.
7. ``cfg_trap_slow`` and ``cfg_trap_lldp`` are taken through a register. A
   change in cycle c applies to the frames taken from cycle c + 1.
8. A key written with ``mep_key_we`` in cycle w is in use from cycle w + 2 at
   the earliest and w + 67 at the latest. A frame taken in cycle w + 66 or
   later sees the new key, and a frame taken earlier sees either the old or
   the new key, never a mixture. The next ``mep_key_we`` must come after the
   key is in use, which 67 cycles between writes always give (assertion
   ``key_write_spacing``).
9. ``rst`` empties both stages and the FIFO, and no decision is written
   while it is high. The keys, a key write that is still waiting and the
   ring position are kept through ``rst``, as the MEP table is, and are zero
   from power-up.

A frame that is not a CFM frame is taken every second cycle and a CFM frame
every fourth cycle, as long as the meter takes each frame when it is
offered. Against release 3.0, where the meter took the commit straight from
the cell writer, every frame reaches the meter 2 cycles later and a CFM
frame 5 cycles later. With no key enabled and both trap enables 0 every
frame leaves unchanged and in order.

The 64 keys and two spare entries that are never enabled form a ring of 66
places that rotates by one place every cycle. A comparator sits at every
third place, 22 in all, so each key passes a comparator exactly once in any
three consecutive cycles. A key write waits in a register until its key
reaches the top place, where it is written, which gives the 67 cycles of
rule 8. Each key carries its port one-hot, and the ports of the keys that
hit are gathered one cycle after their compare.

11.3 admission_core
-------------------

``admission_core`` gains the ports given in the following table. The inputs
have defaults that give the behavior of release 3.0 to a testbench that
connects the module by name, and the ``admission`` wrapper ties them off in
the same way, so a trap never occurs there.

=========================  =====  =====  ==============================================
Port                       Dir    Width  Function
=========================  =====  =====  ==============================================
``commit_trap``            in     23     ``trap_t`` of the frame on ``commit``, default 0
``lq_valid``               out    1      enqueue of a trapped frame to the local port
``lq_desc``                out    44     ``local_desc_t`` of the frame held
``lq_ccm``                 out    1      1 = CCM queue, 0 = host queue
``lq_room_ccm``            in     1      the CCM queue takes ``lq_desc``, default 0
``lq_room_host``           in     1      the host queue takes ``lq_desc``, default 0
``ev_trap_ccm_drop``       out    8      per ingress port, one-cycle pulse
``ev_trap_host_drop``      out    8      per ingress port, one-cycle pulse
``ev_cfm_filtered``        out    8      per egress port, one-cycle pulse
=========================  =====  =====  ==============================================

The commit taken in cycle a is in the frame register from cycle a + 1, in the
prepare state, with ``commit_trap`` beside it. The unit keeps these rules in
addition to those of release 3.0:

1. A frame is trapped when ``commit_trap.trapped`` is 1 and it ended
   ``END_GOOD``. It is offered to no egress port, so no copy of it is
   dropped, admitted or counted, and ``ev_no_copy`` stays 0.
2. ``lq_desc`` holds the frame's head, cell count, length and ingress port
   and the class and VID of ``commit_trap`` from cycle a + 1 until the next
   commit is taken, and ``lq_ccm`` is 1 for class CCM. The room of the queue
   that ``lq_ccm`` names is sampled at the end of cycle a + 1.
3. In the ``ev_valid`` cycle, a + 3, ``ev_trap_ccm_drop`` or
   ``ev_trap_host_drop`` has the bit of the ingress port when a trapped frame
   found no room. Both are 0 in every other cycle.
4. A trapped frame with room is committed with count 1. ``lq_valid`` is 1 in
   the cycle in which ``ftc_valid`` and ``ftc_ready`` are both 1, and the
   state sequence is that of a frame with one copy but no copy request. A
   trapped frame without room is freed in the way a frame with no copy is.
5. A forwarded frame is not offered to the ports of
   ``commit_trap.cfm_block``. In the ``ev_valid`` cycle ``ev_cfm_filtered``
   holds those of its ports in ``cls.mask``, for a good frame that is not
   red, and it is 0 in every other cycle. A filtered copy is counted under no
   other reason, which makes CFM_FILTERED the first reason of the drop order.
   A good frame left without an admitted copy is counted in RX_NO_COPY as
   before.
6. With ``commit_trap`` at 0 the unit behaves as in release 3.0 cycle for
   cycle.

11.4 local_port
---------------

.. code-block:: systemverilog

   module local_port (
     input  logic                   clk, rst,
     input  logic [11:0]            cfg_local_cell_limit,
     // enqueue from admission
     input  logic                   lq_valid,
     input  local_desc_t            lq_desc,
     input  logic                   lq_ccm,
     output logic                   lq_room_ccm,
     output logic                   lq_room_host,
     // payload read port, between the reader and the store
     input  logic                   rd_pr_valid,
     input  logic [BEAT_ADDR_W-1:0] rd_pr_addr,
     input  logic [RD_TAG_W-1:0]    rd_pr_tag,
     output logic                   rd_pr_rsp_valid,    // rsp_valid without local reads
     output logic                   pr_valid,
     output logic [BEAT_ADDR_W-1:0] pr_addr,
     output logic [RD_TAG_W-1:0]    pr_tag,
     input  logic                   pr_rsp_valid,
     input  logic [RD_TAG_W-1:0]    pr_rsp_tag,
     input  logic [127:0]           pr_rsp_data,
     input  logic                   pr_rsp_err,
     // link lookups, between the reader and the cell manager
     input  logic                   rd_lk_req_valid,
     input  logic [CELL_W-1:0]      rd_lk_req_cell,
     input  logic [PORT_W-1:0]      rd_lk_req_tag,
     output logic                   rd_lk_req_ready,
     output logic                   rd_lk_rsp_valid,    // lk_rsp_valid without local lookups
     output logic                   lk_req_valid,
     output logic [CELL_W-1:0]      lk_req_cell,
     output logic [PORT_W-1:0]      lk_req_tag,
     input  logic                   lk_req_ready,
     input  logic                   lk_rsp_valid,
     input  logic [CELL_W-1:0]      lk_rsp_next,
     input  logic                   lk_rsp_err,
     // retire bus into the cell manager only
     input  logic                   rd_retire_valid,
     input  retire_t                rd_retire,
     input  logic                   retire_hold,
     output logic                   cm_retire_valid,
     output retire_t                cm_retire,
     // frames to the OAM unit
     output logic                   ccm_valid,          // a CCM beat to the receiver
     output logic                   host_valid,         // a beat to the host receive buffer
     output local_beat_t            beat,
     output local_desc_t            beat_desc,          // of the frame being read
     input  logic                   ccm_ready,          // receiver takes a CCM from its sof
     input  logic [9:0]             host_room,          // free words of the host receive buffer
     // state
     output logic [5:0]             ccm_frames, ccm_cells,
     output logic [6:0]             host_frames,
     output logic [11:0]            host_cells
   );

The queues hold descriptors, and the counts hold frames from their enqueue
to their release. The local reader takes one frame at a time through its
states choose, second word, check, read and release. The queue limits are
given in the following table.

===========  =======  ============================  ==============================
Queue        Frames   Cells                         Share of one ingress port
===========  =======  ============================  ==============================
CCM          32       60                            8 frames and 16 cells
host         64       ``cfg_local_cell_limit``      none
===========  =======  ============================  ==============================

``lq_room_ccm`` is 1 when ``rst`` is low and the frame of ``lq_desc`` fits
every CCM limit of the table with its ``ncells``, and ``lq_room_host``
likewise for the host queue. Both are functions of ``lq_desc`` and of
registered counts only. ``cfg_local_cell_limit`` is taken through a
register, so a change in cycle c is used from cycle c + 1. The descriptors of
both queues are kept in one EBR of 256 words of 22 bits, two words a
descriptor, with head and length in the first and cell count, port, class
and VID in the second.

Cycle x is the cycle of ``lq_valid``. The unit keeps these rules:

1. The queue counts and ``ccm_frames``, ``ccm_cells``, ``host_frames`` and
   ``host_cells`` include an enqueued frame from cycle x + 2, and the local
   reader can choose it from cycle x + 3. ``lq_valid`` must not come again
   before cycle x + 3 (assertion ``enqueue_spacing``).
2. The reader chooses in a cycle c in which it is idle, no read of its own is
   in flight, and ``ccm_valid`` and ``host_valid`` are 0. It chooses the CCM
   queue when it holds a frame, ``ccm_ready`` is 1 and the host turn of rule
   3 is not due, and otherwise the host queue when it holds a frame.
3. The host turn is due when the host queue holds a frame, 8 CCMs have
   started while a host frame was waiting since the last host frame started,
   and the last host frame tried has not failed rule 4 since the last start.
4. In cycle c + 2 the frame starts, a CCM if ``ccm_ready`` is 1, a host frame
   if ``host_room`` is at least ceil(``length`` / 4) + 1. It then leaves its
   queue, and the reader reads it. Otherwise the reader is idle again in
   cycle c + 3 and the frame stays at the head of its queue.
5. From cycle c + 3 the reader issues the payload reads of the frame in
   order, at most one a cycle, each in a cycle in which ``rd_pr_valid`` is 0.
   Beat 3 of a cell that is not the frame's last waits until the lookup of
   the next cell has answered.
6. Every cell of the frame except the last has its link looked up, the head
   cell's requested in cycle c + 3 and each later one's in the cycle after
   beat 3 of the cell before it is issued. A lookup issues in a cycle in
   which ``rd_lk_req_valid`` is 0 and ``lk_req_ready`` is 1, and its answer
   is taken from ``lk_rsp_next`` and ``lk_rsp_err`` 4 cycles later. A
   one-cell frame needs no lookup.
7. A read issued in cycle i gives the beat on ``beat`` in cycle i + 8, with
   ``ccm_valid`` for a CCM and ``host_valid`` for a host frame. The first beat
   has ``sof``, the last ``eof`` and ``last`` = (``length`` - 1) mod 16, and
   every other beat has ``last`` = 15. ``err`` is set on the beat of an
   uncorrectable payload word and on every later beat of the frame.
   ``beat_desc`` is the frame's descriptor with every beat.
8. A failed link word ends the frame on beat 3 of the cell whose lookup
   failed, with ``eof``, ``err`` and ``last`` = 15, and the frame is released
   with ``bad`` set.
9. From the cycle after the last read issues, the frame is released in the
   first cycle in which ``rd_retire_valid`` and ``retire_hold`` are both 0. In
   that cycle ``cm_retire_valid`` is 1 and ``cm_retire`` holds the ingress
   port, head and cell count, with ``hcell``, ``drained`` and, without a link
   error, ``bad`` at 0. The counts fall at the end of that cycle. The one
   exception is the port share of a CCM released in cycle x + 1 of a CCM
   enqueue, which falls a cycle later, because both shares go through one
   adder.
10. ``pr_valid`` is ``rd_pr_valid`` or a local read, and ``pr_addr`` and
    ``pr_tag`` are the reader's whenever ``rd_pr_valid`` is 1. A local read
    carries bit 23 of the tag, which no port reader sets, and in bits 22 to 7
    the reader's tag bits of its cycle, which are never read.
    ``rd_pr_rsp_valid`` is ``pr_rsp_valid`` except 7 cycles after a local
    read, and ``rd_lk_rsp_valid`` is ``lk_rsp_valid`` except 4 cycles after a
    local lookup. ``lk_req_valid``, ``lk_req_cell`` and ``lk_req_tag`` pass
    the reader's request, and ``rd_lk_req_ready`` is ``lk_req_ready``. A
    local lookup carries the reader's tag, which its answer never returns to
    the reader.
    ``cm_retire_valid`` and ``cm_retire`` pass the reader's retire.
11. ``rst`` empties both queues, sets every count to 0 and stops every read,
    lookup and release.

The local release goes to the cell manager alone, and admission never sees
it, because a local frame holds no headroom cell. The checks of the unit
fire when a payload response comes in a cycle other than 7 cycles after its
read (``payload_latency``, ``payload_answered``), when a lookup answer is
missing 4 cycles after its issue (``link_answered``), when a frame is
released with a lookup outstanding (``release_after_reads``), and when a
queue or a port share holds more than its limit (``queue_limits``,
``share_limit``).

11.5 oam
--------

.. code-block:: systemverilog

   module oam (
     input  logic                 clk, rst,
     output logic                 init_done,             // remote entries restarted
     input  logic [7:0]           port_down,
     input  logic [7:0][47:0]     cfg_oam_mac,
     // tables, one host operation at a time (codes 6 to 8)
     input  logic                 tbl_valid,
     input  logic                 tbl_write,
     input  logic [3:0]           tbl_code,
     input  logic [7:0]           tbl_index,
     input  logic [255:0]         tbl_wdata,             // TBL_DATA7..0
     output logic                 tbl_ready,
     output logic                 tbl_rsp_valid,         // also for a write
     output logic [255:0]         tbl_rsp_data,
     // registers forwarded by core_regs
     input  logic                 reg_valid,
     input  logic                 reg_write,
     input  logic [15:0]          reg_addr,
     input  logic [31:0]          reg_wdata,
     output logic [31:0]          reg_rdata,             // two cycles after reg_valid
     // MEP keys to the trap stage
     output logic                 mep_key_we,
     output logic [MEP_W-1:0]     mep_key_index,
     output mep_key_t             mep_key,
     // local port
     input  logic                 lp_ccm_valid,
     input  logic                 lp_host_valid,
     input  local_beat_t          lp_beat,
     input  local_desc_t          lp_desc,
     output logic                 lp_ccm_ready,
     output logic [9:0]           lp_host_room,
     // insertion points
     output logic [7:0]           ccm_offer,             // a CCM waits for port p
     output logic [7:0]           host_offer,            // the host frame waits for port p
     output logic [8:0]           host_words,            // its length in words
     input  logic [7:0]           ccm_ready,             // port p is held and has room for a CCM
     input  logic [7:0]           host_ready,            // port p is held and has room for the host frame
     output logic [7:0]           grant,                 // port p takes the stream, with its first word
     output logic                 stream_valid,
     output tx_word_t             stream_word,           // TX FIFO lane order, bad always 0
     input  logic [7:0]           frame_written,         // ev_oam_frame of each insertion point
     // events
     output logic [7:0]           ev_ccm_rx,             // per ingress port
     output logic [7:0]           ev_host_rx_drop,       // unmatched CCM without room
     output logic [7:0]           ev_host_skip,
     output logic [7:0]           ev_ccm_drop,           // CCM due on, waiting for or cut by a port that is down
     output logic [7:0]           ev_ccm_replace,        // waiting CCM replaced by a newer one
     output logic                 irq_host_rx,
     output logic                 irq_host_tx,
     output logic                 irq_defect
   );

``oam`` contains ``oam_tx`` and ``oam_rx`` and nothing else but the split of
the host ports and the key of the trap stage. ``oam_tx`` runs the tick, holds
the MEP table, the MAIDs, the sequence numbers and the countdowns, visits
each MEP once a tick, builds the CCMs that are due, keeps them in two slots
a port and sends CCMs and the host frame to the insertion points on one
stream. ``oam_rx`` holds the remote MEP entries and their read-modify-write
pipeline, the defect state of the local MEPs, the CCM receiver and the host
receive buffer.

A table operation with code 8 goes to ``oam_rx`` and every other code to
``oam_tx``, so ``tbl_ready`` is the ready of the half that the code selects.
Register accesses go to both halves, and each returns 0 for an address that
it does not own, so ``reg_rdata`` is the OR of the two. ``tbl_rsp_data`` is
the answer of ``oam_tx``, which is zero outside its answer cycle, ORed with
the answer of ``oam_rx`` taken only in the cycle of its own
``tbl_rsp_valid``. ``mep_key_we``, ``mep_key_index`` and ``mep_key`` are
``mep_we``, ``mep_index`` and the enable, port, VID and MEL of ``mep_cfg``.

``oam_tx`` owns table codes 6 and 7, HOST_TX_CMD, HOST_TX_STATUS,
TICK_COUNT and HOST_TX_WINDOW. ``oam_rx`` owns table code 8, HOST_RX_INFO,
HOST_RX_CMD, HOST_RX_COUNT, MEP_CHANGED_LO, MEP_CHANGED_HI, HOST_RX_WINDOW
and MEP_STATUS. ``init_done`` comes from ``oam_rx``, whose start-up sweep
restarts the remote entries after ``rst``. ``ev_ccm_drop`` and
``ev_ccm_replace`` each pulse at most once a cycle for a port, and
``core_regs`` adds both into CCM_TX_DROP. ``ev_oam_frame`` of each insertion
point goes both to ``core_regs`` and to ``frame_written`` of ``oam``.

The two halves meet on the signals given in the following table.

==========================  ==========  ====================================================
Signal                      From        Function
==========================  ==========  ====================================================
``tick``                    ``oam_tx``  one-cycle pulse in the first cycle of each tick
``quarter_end[7:1]``        ``oam_tx``  with ``tick``: a quarter of interval code c ends
``mep_we``                  ``oam_tx``  a MEP configuration is written, with its restart
``mep_index``, ``mep_cfg``  ``oam_tx``  the MEP and its new ``mep_cfg_t``
``present_rdi[63:0]``       ``oam_rx``  presentRDI of each MEP, registered
``maid_rd_valid``           ``oam_rx``  read of a MAID word
``maid_rd_addr[9:0]``       ``oam_rx``  MEP * 16 + word, words 0 to 11, byte 4k in bits 31:24
``maid_rd_ready``           ``oam_tx``  the read is taken in this cycle
``maid_rd_data[31:0]``      ``oam_tx``  the word, two cycles after it was taken
==========================  ==========  ====================================================

A core reset clears the MEP copies in neither half, because the MEP table is
kept, so the copies in ``oam_rx`` are written only by ``mep_we``.

11.6 oam_tx
-----------

.. code-block:: systemverilog

   module oam_tx (
     input  logic                 clk, rst,
     input  logic [7:0]           port_down,
     input  logic [7:0][47:0]     cfg_oam_mac,
     // tables, codes 6 and 7
     input  logic                 tbl_valid,
     input  logic                 tbl_write,
     input  logic [3:0]           tbl_code,
     input  logic [7:0]           tbl_index,
     input  logic [255:0]         tbl_wdata,
     output logic                 tbl_ready,
     output logic                 tbl_rsp_valid,
     output logic [255:0]         tbl_rsp_data,
     // registers
     input  logic                 reg_valid,
     input  logic                 reg_write,
     input  logic [15:0]          reg_addr,
     input  logic [31:0]          reg_wdata,
     output logic [31:0]          reg_rdata,
     // receive half
     output logic                 tick,
     output logic [7:1]           quarter_end,
     output logic                 mep_we,
     output logic [MEP_W-1:0]     mep_index,
     output mep_cfg_t             mep_cfg,
     input  logic [63:0]          present_rdi,
     input  logic                 maid_rd_valid,
     input  logic [9:0]           maid_rd_addr,
     output logic                 maid_rd_ready,
     output logic [31:0]          maid_rd_data,
     // insertion points
     output logic [7:0]           ccm_offer,
     output logic [7:0]           host_offer,
     output logic [8:0]           host_words,
     input  logic [7:0]           ccm_ready,
     input  logic [7:0]           host_ready,
     output logic [7:0]           grant,
     output logic                 stream_valid,
     output tx_word_t             stream_word,
     input  logic [7:0]           frame_written,
     // events
     output logic [7:0]           ev_host_skip,
     output logic [7:0]           ev_ccm_drop,
     output logic [7:0]           ev_ccm_replace,
     output logic                 irq_host_tx
   );

A sequencer in ``oam_tx`` runs the tick, visits the MEPs and builds the CCMs
that are due. Its part ``oam_tx_send`` keeps the CCMs in their slots and the
host frame in the transmit window, chooses the port that is served next and
sends the frame on the stream. It also answers HOST_TX_CMD, HOST_TX_STATUS,
TICK_COUNT and HOST_TX_WINDOW. Every output of ``oam_tx`` is registered. The
memories are given in the following table.

==============  ===================  =====  ===========================================
Memory          Words                EBR    Contents after ``rst``
==============  ===================  =====  ===========================================
``maid_ram``    1,024 x 32, word     2      kept
                MEP * 16 + w
``slot_ram``    512 x 33, word       1      kept, every slot free
                (2p + s) * 32 + k
``window_ram``  512 x 32, word k of  1      kept
                HOST_TX_WINDOW
==============  ===================  =====  ===========================================

Words 0 to 11 of a MEP in ``maid_ram`` hold its MAID with byte 4w + j in bits
31 - 8j to 24 - 8j of word w. Word 12 holds DATA0 and word 13 DATA1 of its
table entry, with the bits that the table does not keep written as 0. Word
14 holds the sequence number of its next CCM and word 15 its countdown. Port
A of ``maid_ram`` serves the sequencer and port B the receive half. Slot s
of port p holds one CCM in words (2p + s) * 32 to (2p + s) * 32 + 25 of
``slot_ram``, in TX FIFO lane order, with the eof flag in bit 32.
``slot_ram`` has one write port, for the generator, and one read port, for
the stream. ``window_ram`` has one write port, for the host, and one read
port shared by host reads and the stream, in which a host read goes first.

Cycle n is counted from 0 in the first cycle in which ``rst`` is low, and
V(k, m) = 78,125 k + 1,220 m is the visit of MEP m in tick k. The unit keeps
these rules:

1. ``tick`` is 1 in cycle n when n mod 78,125 = 0, and ``quarter_end[c]`` is
   1 with it when n / 78,125 is a multiple of the quarter of code c (1, 3,
   30, 300, 3,000, 18,000 and 180,000 ticks). Both are 1 during ``rst``.
2. The sequencer is idle, visiting, building or serving a table operation.
   A visit starts in cycle V for m = 0 to 63. It reads words 12 to 15 of the
   MEP at the edges that end cycles V + 1 to V + 4, samples
   ``present_rdi[m]`` in cycle V and ``port_down`` of the MEP's port in
   cycles V + 5 and V + 7, and writes words 14 and 15 back at the edges that
   end cycles V + 9 and V + 10, also for a MEP that is disabled.
3. In tick 0 every visit takes the sequence number and the countdown as 0.
   Otherwise they are the stored ones. A MEP that is enabled with an interval
   code of 1 to 7 sends a CCM when its countdown is 0 and reloads it with the
   interval's ticks less one, and otherwise decrements it. The CCM carries
   the sequence number, and the number written back is one higher, also when
   the CCM is dropped. A MEP that sends no CCM keeps both numbers.
4. A CCM whose port is down in cycle V + 5 or V + 7 is not built, and
   ``ev_ccm_drop`` of its port is 1 in cycle V + 10. The sequencer is idle
   again from cycle V + 10, as after a visit without a CCM.
5. Otherwise the CCM claims a slot of its port in cycle V + 9: a free slot,
   slot 0 first, or else the older of the port's waiting CCMs, never the
   slot being sent. A claim that takes a waiting CCM replaces it, and
   ``ev_ccm_replace`` of the port is 1 in cycle V + 10. Word k of the CCM is
   written into the slot at the edge that ends cycle V + 14 + k, for k = 0
   to W - 1, where W is 25 for an untagged and 26 for a tagged CCM. The CCM
   waits in its slot, and the sequencer is idle, from cycle V + 14 + W.
6. ``tbl_ready`` is 1 only while the sequencer is idle, and never in the 15
   cycles before a visit or in the visit cycle itself. An operation taken in
   cycle a gets ``tbl_rsp_valid`` in cycle a + 10, a read with its words in
   ``tbl_rsp_data`` and every other word 0. A MEP write pulses ``mep_we`` in
   cycle a + 1 with ``mep_index`` and ``mep_cfg`` taken from the data words.
   Its RAM writes end by cycle a + 5, so the next visit of that MEP sees the
   new configuration, sequence number 0 and countdown 0. A table code other
   than 6 and 7 that reaches ``oam_tx`` writes nothing and answers 0 in
   cycle a + 10. In tick 0 a read of a MEP that has not yet been visited
   returns sequence number 0.
7. ``maid_rd_ready`` is 0 during ``rst``, in cycle 0 and in every cycle in
   which port A writes, and 1 otherwise. Port A writes in cycles V + 9 and
   V + 10 of every visit, in cycles a + 2 to a + 5 of a MEP write and in
   cycles a + 2 to a + 7 of a MAID write. A read taken in cycle r answers on
   ``maid_rd_data`` in cycle r + 2.
8. A register access with ``reg_valid`` in cycle t answers in ``reg_rdata``
   in cycle t + 2, which is 0 in every other cycle and for every address
   that ``oam_tx`` does not own. A write takes effect at the edge that ends
   cycle t + 1, and a window write at the edge that ends cycle t. A read
   returns the state of cycle t + 1, so TICK_COUNT reads (t + 1) / 78,125,
   rounded down. Table code 6 uses index bits 5:0 and code 7 index bits 6:0.
9. ``rst`` stops the sequencer, frees every slot, ends a host transmission,
   clears HOST_TX_CMD and HOST_TX_STATUS and restarts the tick. An operation
   in flight gets no answer, and a frame on the stream is cut. No RAM is
   cleared.

The stream and the host transmission keep these rules:

10. ``ccm_offer[p]`` is 1 from the cycle after a CCM of port p starts to
    wait in a slot while one waits, so it rises in cycle V + 15 + W for a CCM
    that finds no other one waiting. ``host_offer[p]`` is 1 while the host
    frame waits for port p and port p is up, also a cycle late. Each offer
    stays 1 from the decision that grants it until its grant pulse, so an
    insertion point never sees its offer fall before its grant.
11. The ports are looked at in turn, one in each cycle, starting with the
    port after the last one served, and the look moves on to the next port
    after each cycle in which no frame is read from a slot or the window and
    no decision is made. The decision in cycle d takes the port looked at in
    cycle d - 1 when a CCM of it waited in cycle d - 1 and its ``ccm_ready``
    and ``port_down`` of cycle d - 2 were 1 and 0 (a CCM), or when the host
    frame waited for it and its ``host_ready`` and ``port_down`` of cycle
    d - 2 were 1 and 0 while no port had a CCM that could be taken (the host
    frame). No decision is made in the cycle of a claim or the cycle after
    it, nor for a host frame from cycle t + 93,750 of its command on. A port
    that goes down between the look and the decision is still served, and
    its frame is lost as rule 14 gives.
12. A frame decided in cycle d is read from cycle d + 1, a CCM as 26 words
    of the port's older waiting slot and a host frame as ``host_words``
    window words. ``grant[p]`` is 1 in cycle d + 3 with the first word on
    ``stream_valid`` and ``stream_word``, and the following words come in
    the following cycles, the last one with eof. The words of a CCM after
    its eof are not sent. Its slot is free from cycle d + 27. The next
    decision is made no earlier than the cycle after the last read.
13. A CCM stream has no gap. A HOST_TX_WINDOW read in cycle r takes the
    window read port in that cycle, so a host stream that would read a word
    in cycle r reads it in cycle r + 1, and that word and the later ones, or
    the grant with the first word, come one cycle later. The read is
    answered in cycle r + 2, as every register read.
14. A frame whose eof is on the stream in cycle e is written when
    ``frame_written[p]`` is 1 in one of cycles e + 1 to e + 7 (e + 3 through
    the insertion point alone), and a host frame then sets its bit of the
    sent mask in cycle e + 4. Otherwise the port was reset during the frame.
    A CCM is then dropped with ``ev_ccm_drop`` of p in cycle e + 8, one
    cycle later when a visit drop of p takes that cycle, and a host frame is
    skipped with ``ev_host_skip`` of p in cycle e + 8.
15. While port p is down, its waiting CCMs are dropped, the older first, one
    in each cycle in which no visit drop or CCM of rule 14 takes its drop
    event and p is not the port that the decision of that cycle looks at.
    ``ev_ccm_drop`` of p is 1 two cycles after ``port_down[p]`` is first 1
    for the first of them.
16. A command write with ``reg_valid`` in cycle t and bit 31 set is refused
    when a transmission is in progress, the mask is 0 or the length is
    outside 60 to 1,522. A refused command sets ERROR and changes nothing
    else, and a transmission in progress goes on. A write of HOST_TX_CMD
    with bit 31 clear does nothing. A good command sets BUSY, mask and
    length, and clears the sent and skipped masks, DONE and ERROR, at the
    edge that ends cycle t + 1, with ``host_words`` = ceil(length / 4) from
    cycle t + 2 until the next command.
17. A port of the mask that is down in cycle t is skipped at once, with
    ``ev_host_skip`` in cycle t + 2. A port that is down while the host frame
    waits for it, and is not yet decided, is skipped with ``ev_host_skip``
    two cycles after the cycle in which ``port_down`` is 1. ``host_ready`` is
    looked at from cycle t + 5 on. A port that is not decided by cycle
    t + 93,749 is skipped with ``ev_host_skip`` in cycle t + 93,751, in which
    its ``host_offer`` falls.
18. When every port of the mask has been sent or skipped, BUSY clears, DONE
    is set and ``irq_host_tx`` is 1 in the same cycle, 4 cycles after the
    last eof is written into a TX FIFO or in the cycle after the last
    ``ev_host_skip``.
19. A window write from cycle t + 1 of a good command until BUSY clears is
    ignored and sets ERROR at the edge that ends its cycle. The window has
    384 words, and words 381 to 383 are kept but never sent.

The CCM of the interface document, section 10.2, is built from 25 logical
words, with the tag word inserted after logical word 2 when the MEP's VID is
not 0. Bytes are given in wire order, and the first one of each word is in
bits 7:0 of the slot word. The words are given in the following table.

===============  ===============================================================
Logical word     Bytes
===============  ===============================================================
0                01 80 C2 00
1                00, 0x30 + MEL, source MAC bytes 0 and 1
2                source MAC bytes 2 to 5
tag              TPID (81 00 or 88 A8), PCP with DEI 0 and VID
3                89 02, MEL in bits 7:5, 01
4                RDI and interval code, 70, sequence number bytes 0 and 1
5                sequence number bytes 2 and 3, MEPID
6 to 17          MAID words 0 to 11 (MAID bytes 4w to 4w + 3)
18 to 21         0
22               02 00 01 02, Port Status psUp
23               04 00 01 01, Interface Status isUp
24               00, End TLV, in lane 0 of the last word
===============  ===============================================================

A CCM is built only for a port that was up in cycles V + 5 and V + 7, so the
Interface Status of every CCM that leaves is isUp. The source MAC is
``cfg_oam_mac`` of the port in cycle V + 5, and RDI is ``present_rdi[m]`` of
cycle V when automatic RDI is set and the host RDI bit otherwise. On an idle
port the first word of an untagged CCM is written into the TX FIFO in one of
cycles V + 49 to V + 56, and that of a tagged CCM one cycle later, depending
on the port that the decision looks at first. Its last word follows W - 1
cycles after the first.

11.7 oam_rx
-----------

.. code-block:: systemverilog

   module oam_rx (
     input  logic                clk, rst,
     output logic                init_done,       // from cycle 1,285 until the next rst
     // remote MEP table (code 8), one operation at a time
     input  logic                tbl_valid,
     input  logic                tbl_write,
     input  logic [7:0]          tbl_index,
     input  logic [255:0]        tbl_wdata,       // DATA0 used
     output logic                tbl_ready,
     output logic                tbl_rsp_valid,   // one-cycle pulse, also for a write
     output logic [255:0]        tbl_rsp_data,    // DATA0 to DATA2, other words 0
     // registers, answer in reg_rdata two cycles after reg_valid
     input  logic                reg_valid,
     input  logic                reg_write,
     input  logic [15:0]         reg_addr,
     input  logic [31:0]         reg_wdata,
     output logic [31:0]         reg_rdata,
     // from oam_tx
     input  logic                tick,
     input  logic [7:1]          quarter_end,
     input  logic                mep_we,
     input  logic [MEP_W-1:0]    mep_index,
     input  mep_cfg_t            mep_cfg,
     output logic [63:0]         present_rdi,     // registered
     // second MAID read port of oam_tx
     output logic                maid_rd_valid,
     output logic [9:0]          maid_rd_addr,    // MEP * 16 + word
     input  logic                maid_rd_ready,
     input  logic [31:0]         maid_rd_data,    // two cycles after the read is taken
     // local port
     input  logic                lp_ccm_valid,
     input  logic                lp_host_valid,
     input  local_beat_t         lp_beat,
     input  local_desc_t         lp_desc,
     output logic                lp_ccm_ready,
     output logic [9:0]          lp_host_room,
     // events
     output logic [7:0]          ev_ccm_rx,       // per ingress port
     output logic [7:0]          ev_host_rx_drop, // unmatched CCM without room
     output logic                irq_host_rx,
     output logic                irq_defect
   );

Every change of a remote entry or of a MEP's defect state is made by one
read-modify-write pipeline of six stages, which is shared by the tick sweep,
the receiver and the host table operations. An operation that meets an
earlier one on the same remote entry or MEP takes the earlier result through
a bypass, so every operation acts as if it were alone, in issue order.

Frames from the local port are written into one buffer RAM of 512 rows of
four 32-bit words, one EBR per word, so a 16-byte beat is written in one
cycle. Rows 0 to 263 hold the host receive ring, rows 264 to 423 five CCM
staging slots of 512 bytes, and rows 448 to 511 the keys {enable, MEP,
MEPID} of the remote entries, four to a row. The keys of entries 0 to 127
are also copied into eight LUT RAM banks, so that the receiver can compare
eight of them in a cycle. A CCM is staged whole and then checked by a
sequencer that reads the staged bytes through the single read port of that
RAM. The sequencer also serves the table operations, so a table operation
and a CCM check never overlap.

The MEP configuration is copied from ``mep_we``. Enable, interval and the
two RDI bits go into a LUT RAM at once. The key {enable, port, VID, MEL} goes
into four LUT RAM banks, MEP m in bank m mod 4, and the pair {MEPID,
interval} beside the MEP state, both by a configuration operation
(OP_MEP_CFG) of the pipeline. None of these copies is cleared by ``rst``,
and a write that is waiting for its operation at ``rst`` is still made.

11.7.1 Cycle rules
~~~~~~~~~~~~~~~~~~

Cycle n is counted from 0 in the first cycle in which ``rst`` is low. The
unit keeps these rules:

1. Cycle 0 acts as a tick with every ``quarter_end`` bit set. The start-up
   sweep has operation k in stage 0 in cycle 3 + 4k for k = 0 to 319,
   OP_INIT_MEP of MEP k for k < 64 and then OP_INIT_A of entry k - 64. The
   row B restart OP_INIT_B of entry r is in stage 0 in cycle 5 + 4r for
   r = 0 to 255. ``init_done`` is 1 from cycle 1,285, and ``tbl_ready``,
   ``lp_ccm_ready`` and ``lp_host_room`` are 0 before cycle 1,286. A
   ``tick`` in cycle 0 starts no second sweep.
2. For a ``tick`` in cycle T, sweep operation k is in stage 0 in cycle
   T + 3 + 4k, OP_SWEEP_A of entry k for k < 256 and then OP_SWEEP_MEP of
   MEP k - 256. The quarter ends are those that came with the tick. A
   ``tick`` must not come while a sweep runs, that is before cycle T + 1,279
   (assertion ``tick_spacing``).
3. Every other operation is in stage 0 at least two cycles after the one
   before it. From cycle T + 2 to the end of a sweep it can only be in the
   cycles T + 5 + 4k. The first such cycle after a sweep is T + 1,281. When
   several wait, OP_INIT_B goes first, then the configuration operation of
   the last ``mep_we``, then the operation that the sequencer requests.
   Configuration and sequencer operations wait for ``init_done``.
4. The sequencer enters its table state in the cycle after an idle cycle
   with ``tbl_valid``, choosing a table operation before a staged CCM.
   ``tbl_ready`` is 1 in that state, except for a write in a cycle with a
   beat on the local port. An operation taken in cycle a requests its row A
   operation from cycle a + 1 and its row B operation after the row A one
   has issued. ``tbl_rsp_valid`` is 1 in cycle b + 6, where b is the cycle
   in which the row B operation is in stage 0. In a quiet unit b = a + 4, so
   the response comes 10 cycles after the take, and never more than 23
   cycles after it.
5. For an operation that changes the state of MEP m and is in stage 0 in
   cycle i, MEP_STATUS(m) and MEP_CHANGED show its result to reads with
   ``reg_valid`` in cycle i + 5 or later, ``present_rdi[m]`` takes its new
   value in cycle i + 6, and ``irq_defect`` is 1 in cycle i + 6 when the
   defect bits of m changed. OP_INIT_MEP clears the bits without setting
   MEP_CHANGED.
6. A register read with ``reg_valid`` in cycle t answers in ``reg_rdata``
   in cycle t + 2 and returns 0 in every other cycle and for every address
   that the unit does not own. A write of HOST_RX_CMD with the value 1, or a
   1 to a MEP_CHANGED bit, takes effect at the edge that ends cycle t + 1.
   HOST_RX_INFO, HOST_RX_COUNT and MEP_CHANGED return the state of cycle
   t + 1. A window read returns the word of the frame at the head of the
   list in cycle t, so a window read after a release must have
   ``reg_valid`` in cycle t + 2 or later to read the next frame. A change of
   MEP_CHANGED and a clear of the same bit in one cycle leave the bit set.
7. A host frame whose last beat is in cycle E without ``err`` enters the
   list at the end of cycle E. HOST_RX_INFO and HOST_RX_COUNT show it to
   reads with ``reg_valid`` in cycle E or later, the window from cycle
   E + 1, and ``irq_host_rx`` is 1 in cycle E + 1. A frame with ``err`` on
   any beat is dropped at its last beat.
8. ``lp_host_room`` in cycle c + 1 is the free words of cycle c, at most
   1,023, when ``init_done`` is 1 and the frames in the list plus a host
   frame being written are fewer than 7, and 0 otherwise. A host frame's
   words are taken from the free words at its first beat and given back at
   a failed last beat or at its release. A frame whose first beat is in
   cycle S is seen in ``lp_host_room`` from cycle S + 2.
9. ``lp_ccm_ready`` in cycle c + 1 is 1 when ``init_done`` is 1 and at least
   three staging slots are free in cycle c. A CCM takes a slot at its first
   beat and frees it when the receiver has finished it, when its last beat
   has ``err``, or, for a CCM kept for the host, when it is released.
10. ``ev_ccm_rx[p]`` is 1 in the cycle after the last beat of every CCM of
    ingress port p, with or without ``err``. A CCM with ``err`` is not
    checked.
11. ``rst`` empties the host list, the staging slots and the CCM queue,
    stops the sequencer and the pipeline, lowers every event, clears
    MEP_CHANGED and ``present_rdi``, and starts the start-up sweep of rule 1.
    A table write that was taken before ``rst`` is kept, because its key is
    written into the buffer RAM when it is taken and the start-up sweep
    restarts every entry from its key. A table operation not yet taken is
    lost, and a read in flight gives no response.

The local reader must keep these rules, which assertions check: a CCM starts
only while ``lp_ccm_ready`` is 1 (``ccm_slot_free``), a host frame only while
``lp_host_room`` is at least its words plus one (``host_room_kept``), beats
of one frame at a time and never a CCM and a host beat in one cycle
(``beat_in_frame``, ``one_frame_kind``). Because both outputs are two cycles
behind the first beat that changes them, the first beats of two frames must
be at least two cycles apart, which every frame of two or more beats
ensures. ``mep_we`` must not come again before the configuration operation
of the previous one has issued and six more cycles have passed
(``mep_write_spacing``), because that operation reads the held MEPID and
interval in stage 5.

11.7.2 Pipeline
~~~~~~~~~~~~~~~

The operation in stage 0 is held in registers whose names a monitor bound
into a testbench reads, so the names are fixed. They are given in the
following table.

=============  ===========  ==============================================================
Register       Type         Content
=============  ===========  ==============================================================
``op_valid``   logic        an operation is in stage 0 in this cycle
``op_kind``    op_kind_t    the operation, from the table of operations below
``op_row``     9 bits       row of the entry RAM, e for row A and 256 + e for row B of
                            entry e
``op_mep``     6 bits       MEP of a MEP operation, of OP_CCM_A and of OP_CCM_B
``op_hit``     logic        the operation takes the row of the one before it from the
                            bypass
=============  ===========  ==============================================================

Row A of an entry holds enable, MEP, LOC, RDI, Port Status, Interface
Status, seen, timer and gap count, and row B its last sequence number. The
operations are given in the following table. Operations that change the
state of an entry also update the counts of the MEP in column "MEP".

================  =====  ============  =====================================================
Operation         Row    MEP           Effect
================  =====  ============  =====================================================
OP_INIT_A         A      key's MEP     row A cleared with enable and MEP from the key,
                                       timer 1 when the entry and its MEP are enabled and
                                       the MEP has an interval, entry counted afresh
OP_INIT_B         B      none          last sequence number 0
OP_INIT_MEP       none   ``op_mep``    counts 0, both CCM defects off, status cleared
OP_SWEEP_A        A      row's MEP     timer + 1 up to 14 when the entry and its MEP are
                                       enabled, the MEP's interval is c = 1 to 7 and
                                       ``quarter_end[c]`` came with the tick, LOC at 14
OP_SWEEP_MEP      none   ``op_mep``    each CCM defect timer below 14 counts up by one
                                       when a quarter of its latched code ended, and the
                                       defect is off at 14
OP_MEP_CFG        none   ``op_mep``    key written in stage 3, {MEPID, interval} in stage
                                       5, both CCM defects off, RDI bits of the status
                                       taken from the new configuration
OP_XCON           none   ``op_mep``    cross-connect defect on, timer 0, code latched
OP_ERROR          none   ``op_mep``    error CCM defect on, timer 0, code latched
OP_CCM_B          B      none          last sequence number written, gap found
OP_CCM_A          A      row's MEP     LOC 0, timer 0, RDI, Port Status and Interface
                                       Status of the CCM, seen 1, gap count + 1 up to
                                       65,535 when the entry was seen and the number is
                                       not the last one + 1
OP_WRITE_A        A      old MEP       row A cleared with enable and MEP of the written
                                       key, the entry taken from the counts of its old MEP
OP_WRITE_B        B      new MEP       last sequence number 0, the entry added to the
                                       counts of its new MEP
OP_READ_A         A      none          row A answered
OP_READ_B         B      none          row B answered
================  =====  ============  =====================================================

Each MEP holds five counts of its enabled remote entries (all, in LOC, with
RDI, with Interface Status other than 0 and 1, with Port Status 0 or 2), the
error CCM and cross-connect timers, and the interval code latched with each.
Its defect bits are RDI when an entry has RDI, MAC status when an entry has
a bad Interface Status or when it has entries and none with Port Status 0 or
2, LOC when an entry is in LOC, and the error CCM and cross-connect defects
while their timers are below 14. A defect CCM latches its own interval code,
or the MEP's when its own is 0, or 7 when both are 0. The defect timers
count the quarters of that code whether or not the MEP is enabled.

An operation in stage 0 in cycle i passes the stages of the following
table.

=====  =========  =================================================================
Stage  Cycle      Work
=====  =========  =================================================================
0      i          ``op_*`` loaded, entry RAM read at the end of the cycle
1      i + 1      entry word registered behind the RAM
2      i + 2      newest entry word from the RAM or the bypass, MEP copy read for
                  the MEP of the operation, timer step prepared, state RAM read at
                  the end of the cycle
3      i + 3      new entry word from the old one and the operation's data, entry
                  RAM written, flags of the entry before and after, table answer
                  registered, a MEP key written, newest MEP state from the RAM or
                  the bypass registered
4      i + 4      counts, timers and defect bits, state RAM written
5      i + 5      old and new defect bits compared, status RAM written, a MEPID
                  and interval written, MEP_CHANGED, ``present_rdi`` and
                  ``irq_defect`` registered
=====  =========  =================================================================

The entry RAM is read at the end of stage 0 and written at the end of stage
3, so an operation issued two or three cycles after the previous one on the
same row reads the old word and takes the previous result from a register
in stage 2. The state RAM is read at the end of stage 2 and written at the
end of stage 4, so an operation two cycles after a state operation on the
same MEP takes that result from a register in stage 3. Operations are never
closer than two cycles, so no other case arises. The data of an operation
(the key of a write, the fields of a CCM, the keys of the start-up row) are
not carried down the pipeline. Stages 2 to 4 read them from registers that
stay unchanged until at least six cycles after their operation issued.

11.7.3 Receiver
~~~~~~~~~~~~~~~

The receiver takes the oldest staged CCM and keeps the order of the checks
of the specification, section 14.6. It reads the 17 words from byte 12 on,
one a cycle, whatever the tag count n. Word n holds the MEL, word n + 1 the
flags, the first TLV offset and the high half of the sequence number, word
n + 2 the low half and the MEPID, and words n + 3 to n + 14 the MAID, which
is kept in registers. Once word 2 is in, the receiver compares the 64 MEP
keys with the CCM, four a cycle, and keeps the enabled MEP with the CCM's
port and VID and the lowest MEL at or above the CCM's, the lowest index on
equal MELs. With no such MEP the CCM goes to the host buffer. A lower MEL
than the MEP's gives OP_XCON once the MEP's MEPID and interval have been
read.

Otherwise three searches run side by side. The 48 MAID bytes of the MEP are
fetched through the second MAID port and compared with the kept words. The
remote entry keys are compared with {1, MEP, MEPID}, entries 0 to 127 eight
a cycle from their LUT RAM copies and entries 128 to 255 four a cycle from
key rows 32 to 63, and the first match takes the CCM. The TLVs are walked
from the CFM header + 4 + first TLV offset until the End TLV or the end of
the staged bytes, with four single-byte reads of the type, the length and
the first value byte of each, and the last Port Status and Interface Status
values are kept. The walk takes the read port when the 17 word reads have
issued, and the key rows take it after the walk. When all three have ended,
a MAID difference gives OP_XCON, the MEP's own MEPID, no matching entry or
an interval other than the MEP's gives OP_ERROR, and otherwise the receiver
requests OP_CCM_B and then OP_CCM_A.

The receive time is given for a CCM of t TLVs before its End TLV whose
remote entry is e, in a unit with no window reads, no sweep and
``maid_rd_ready`` high, tagged or untagged. E is the cycle of its last beat.
The cycles after E at which the parts of the check end are given in the
following table.

======  ====================================================  ==============================
Term    Cycles after E                                        End of
======  ====================================================  ==============================
R       26 + 5t                                               TLV walk
B       max(31 + 5t, 32)                                      first key row compared
K       29 + floor(e / 8) for e < 128,                        remote entry search
        max(44, B + floor(e / 4) - 32) for e >= 128,
        max(44, B + 31) without a matching entry
X       max(41, R, K)                                         all searches, checks made
======  ====================================================  ==============================

The operation that the checks give (OP_CCM_B, or OP_XCON or OP_ERROR) is in
stage 0 in cycle E + X + 2, and OP_CCM_A two cycles later. For a CCM with a
lower MEL than its MEP's, X is 29. Back to back the receiver finishes one
CCM every X + 4 cycles, and every X + 2 cycles when it gives OP_XCON or
OP_ERROR. For the usual CCM with Port Status and Interface Status TLVs
(t = 2) that is 45 to 76 cycles, which is 2,083,000 to 1,234,000 CCMs a
second at 93.75 MHz, above the 976,000 of the specification. Window reads,
MAID port writes and a sweep lengthen it.

A CCM that matches no MEP is kept for the host when fewer than two CCMs are
kept, the list with a host frame being written holds at most five frames,
more words are free than the CCM needs and it has at most 512 bytes.
Otherwise ``ev_host_rx_drop`` of its port is 1 for one cycle. The test is
made in a cycle without a host beat in it or in the cycle before, so that it
uses the registered room of the cycle of the decision. A kept CCM stays in
its staging slot, enters the list with class CCM, its port, VID and length,
takes its words from the free words and raises ``irq_host_rx`` in the next
cycle. A host frame that the local reader started on a room value from
before the CCM entered can take the free words below 0 for a while, and the
room then reads 0. The kept CCM holds no word of the ring, so the ring never
overflows.

A staging slot holds the first 512 bytes of a CCM, one port's share of the
CCM queue in bytes. TLVs that start past byte 511 are not seen, and a CCM of
more than 512 bytes that matches no MEP is dropped. Host frames lie in the
ring in list order from a row boundary and wrap at row 264. The 1,056 words
of the ring hold the 1,024 free words of rule 8 and the unused tail words of
up to seven frames.

11.7.4 Memories
~~~~~~~~~~~~~~~

The memories are given in the following table. Their names are fixed so
that a testbench can reach them.

====================  ==========================  ====================================
Memory                Words                       Contents after ``rst``
====================  ==========================  ====================================
``g_lane[j].lane``    4 x 512 x 32, word j of a   ring and slots unused, remote entry
                      row                         keys kept
``row_mem``           512 x 36, row A of entry e  restarted by the start-up sweep
                      at e, row B at 256 + e
``state_mem``         128 x 59, MEP state at m,   MEP state cleared by the start-up
                      {MEPID, interval} at        sweep, configuration copies kept
                      64 + m
``status_mem``        64 x 7, {defects, RDI       cleared by the start-up sweep
                      automatic, RDI host}
``info_mem``          64 x 6, {enable, interval,  kept
                      RDI automatic, RDI host}
``g_mep_key[j].key``  16 x 19, key of MEP         kept
                      4w + j
``g_rkey[j].key``     16 x 20, key of remote      kept
                      entry 8w + j
``frame_mem``         8 ``frame_t``, host list    empty
``record_mem``        8 ``record_t``, CCM queue   empty
====================  ==========================  ====================================

The buffer RAM has one read port. A window read takes it in the cycle of its
``reg_valid``, a key row of the start-up sweep in phase 3 before entry 4j
restarts, and the receiver in every cycle left. A read clears the other
three word outputs with the RAM's output reset, so the word is the OR of the
four, and bytes past the end of a frame read 0. The unit takes 7 DP16KD,
four for the buffer RAM, one for the entry RAM and two for the 59-bit state
RAM.

11.8 tx_insert and mac_port_core
--------------------------------

.. code-block:: systemverilog

   module tx_insert (
     input  logic        clk, rst,                       // rst is the port reset
     // from the packer
     input  tx_word_t    pk_word,
     input  logic        pk_valid,
     output logic        pk_ready,
     // to the TX FIFO
     output tx_word_t    tx_word,
     output logic        tx_valid,
     input  logic        tx_ready,
     input  logic [9:0]  tx_free,                        // free words, never more than true
     // from and to the OAM unit
     input  logic        ccm_offer,                      // ccm_offer[p]
     input  logic        host_offer,                     // host_offer[p]
     input  logic [8:0]  host_words,                     // shared
     output logic        ccm_ready,                      // to ccm_ready[p]
     output logic        host_ready,                     // to host_ready[p]
     input  logic        grant,                          // grant[p]
     input  logic        stream_valid,                   // shared
     input  tx_word_t    stream_word,                    // shared
     // events
     output logic        ev_oam_frame                    // also to frame_written[p]
   );

``tx_insert`` passes the packer's words to the TX FIFO with no register and
no added cycle while no OAM frame waits. Its one added level of logic on the
data path is the word select in front of the FIFO. It registers every input
from ``oam`` on arrival, and its ready outputs and its event are registers,
so each instance can stand at its port's edge beside the packer and the MAC.
Cycle n is any cycle in which ``rst`` is low. The unit keeps these rules:

1. ``pk_ready`` is ``tx_ready`` while the packer is not held and 0 while it
   is. ``tx_valid`` and ``tx_word`` are the packer's while it is not held,
   and the stream's while it is.
2. The packer stream is at a frame boundary after an eof word has passed and
   before the next word has passed, and after ``rst``.
3. When an offer is seen in cycle n (``ccm_offer`` or ``host_offer`` of cycle
   n - 1) and the packer stream is at a frame boundary at the end of cycle n,
   the packer is held from cycle n + 1. An eof word may pass in cycle n.
4. While the packer is held and no stream word is being taken, ``ccm_ready``
   rises in cycle n + 1 when the CCM offer is seen in cycle n and
   ``tx_free`` is at least 26 in cycle n, and ``host_ready`` rises in cycle
   n + 1 when the host offer is seen and ``tx_free`` is at least
   ``host_words`` (of cycle n - 1). Each ready stays 1 while its offer is
   seen and until a grant is taken. No word enters the FIFO while the packer
   is held and no stream word is taken, so the free count only grows and the
   room seen stays true.
5. A grant seen in cycle g (``grant`` of cycle g - 1) while the packer is
   held is taken. Both readies are 0 from cycle g + 1, and every stream word
   seen from cycle g on (``stream_valid`` of the previous cycle) is written
   into the TX FIFO in the cycle in which it is seen, up to and with the
   word with eof. ``tx_ready`` is not looked at, because the room was seen
   before the grant. A grant seen while the packer is not held is ignored.
6. After its eof word the packer stays held while an offer is seen, and is
   released from the cycle after one in which no offer is seen and no stream
   word is taken, so two waiting CCMs are written at one frame boundary.
7. ``ev_oam_frame`` is 1 in the cycle after the eof word of an OAM frame is
   written.
8. ``rst`` releases the packer, clears both readies and ends a frame in
   progress, whose remaining words are not written.

With no offer, as after reset and with no MEP enabled and no host
transmission, ``pk_ready``, ``tx_valid`` and ``tx_word`` are ``tx_ready``,
``pk_valid`` and ``pk_word`` in every cycle, as in release 3.0.

``mac_port_core`` is ``mac_port`` with the output ``tx_free`` of the TX
FIFO's write side, and with ``rx_ready`` in two terms, ``rx_ready_word`` for
a word that starts no frame and ``rx_ready_start`` for a start mark. The
port reads its RX FIFO with the term that its own output word selects, so
the ready that crosses the die from the cell writer does not depend on that
word. ``tx_free`` is registered and is one less than the free
words seen through the synchronized read pointer in the previous cycle, and
0 while the FIFO is full or in reset. It is therefore never more than the
true number of free words, also in the cycle after a write, and reads 511 for
an empty FIFO. ``mac_port`` keeps the release 3.0 port list around
``mac_port_core``, and ``switch_top`` names each ``mac_port_core`` instance
``port``, so the signal paths that the release 3.0 top-level testbench
probes stay as they were.

11.9 spi_slave
--------------

``spi_slave`` keeps its port list. The burst commands are given in the
following table.

=============  ======  ========================================================
Command        Code    Bytes after the command
=============  ======  ========================================================
Burst write    0x0A    address (2), then data (4) repeated
Burst read     0x0B    address (2), dummy (1), then data (4) on MISO repeated
=============  ======  ========================================================

A burst runs until CS_N rises. Its bit counter steps back by one word after
each data word, so every word of a burst write ends on bit 55 and every word
of a burst read on bit 63, as in a single transfer, and the commands 0x02
and 0x03 keep their bit positions, requests and MISO timing exactly. Word n
of a burst is at the address plus 4n. The address moves in the ``reg_clk``
cycle after each request, because ``reg_bus`` takes it with ``req_valid``,
and it wraps from 0xFFFC to 0x0000.

The points at which a burst issues its requests are given in the following
table, with bit n the bit that the detected rising SCK edge samples.

=============  ===============  ================================================
Command        Bit              Request
=============  ===============  ================================================
Burst write    55, 87, 119, ..  write of the word that ends on that bit
Burst read     23               read of word 0, due at bit 31 (8 SCK periods)
Burst read     31, 63, 95, ..   read of word n + 1 as the first bit of word n
                                is launched, due 32 SCK periods later
=============  ===============  ================================================

MISO for bit n + 1 is launched on the detected edge of bit n for every word
of a burst, as the specification gives in section 10.3 for a single read. A
word whose answer is missing at its launch is sent as 0 and pulses
``rsp_late``, which sets IRQ_STATUS.BUS_ERROR. A word cut short by CS_N is
never written, and the read issued for a word that the host never clocks out
has no effect, because no read has a side effect. Any other command code
ends the transfer at bit 7 without a request.

``reg_bus`` keeps one request at a time. At 12.5 MHz a burst write issues
one write every 2.56 us and a burst read one read every 2.56 us. A bridged
write takes at most 300 ns and the longest bridged read measured is 180 ns,
so the bridge is always idle when the next request of a burst arrives.

11.10 core_regs and reg_bus
---------------------------

``reg_bus`` answers OAM_FEATURES at 0x0040 with 0x01004001. Its read case
sees every address outside 0x0000 to 0x007C, and every unaligned one, as
0xFFFF, where no register lies.

``core_regs`` gains the ports given in the following table. Every new input
has a default that gives the behavior of release 3.0, so the host and
rule-race unit testbenches connect ``core_regs`` by name without a wrapper.
``oam_present`` is tied high where the OAM unit is connected. Without it
table codes 6 to 8 are refused as in release 3.0.

==========================  =====  =====  =============================================
Port                        Dir    Width  Function
==========================  =====  =====  =============================================
``oam_present``             in     1      OAM unit connected, default 0
``oam_init_done``           in     1      OAM start-up sweep ended, default 1
``cfg_trap_slow``           out    8      TRAP_CFG(p)[0]
``cfg_trap_lldp``           out    8      TRAP_CFG(p)[1]
``cfg_oam_mac``             out    8x48   OAM_MAC_HI(p), OAM_MAC_LO(p)
``cfg_local_cell_limit``    out    12     LOCAL_CELL_LIMIT
``ccm_frames``              in     6      CCM queue frames of ``local_port``
``ccm_cells``               in     6      CCM queue cells
``host_frames``             in     7      host queue frames
``host_cells``              in     12     host queue cells
``oam_tbl_valid``           out    1      table operation, held until taken
``oam_tbl_write``           out    1      1 = write entry, 0 = read entry
``oam_tbl_code``            out    4      table code, 6 to 8
``oam_tbl_index``           out    8      entry
``oam_tbl_wdata``           out    256    TBL_DATA7 to TBL_DATA0
``oam_tbl_ready``           in     1      the operation is taken in this cycle
``oam_tbl_rsp_valid``       in     1      answer, one cycle, also for a write
``oam_tbl_rsp_data``        in     256    read entry, DATA0 in bits 31:0
``oam_reg_valid``           out    1      access at 0x0610 to 0x06FC or 0x2000 to 0x30FC
``oam_reg_write``           out    1      with ``oam_reg_valid``
``oam_reg_addr``            out    16     with ``oam_reg_valid``
``oam_reg_wdata``           out    32     with ``oam_reg_valid``
``oam_reg_rdata``           in     32     read data, two cycles after ``oam_reg_valid``
``ev_trap_ccm_drop``        in     8      per ingress port, counter 22
``ev_trap_host_drop``       in     8      per ingress port, counter 23
``ev_host_rx_drop``         in     8      per ingress port, counter 23
``ev_oam_frame``            in     8      per port, counter 24 and the flush count
``ev_ccm_drop_insert``      in     8      per port, counter 25
``ev_ccm_drop_down``        in     8      per port, counter 25
``ev_host_skip``            in     8      per port, counter 26
``ev_ccm_rx``               in     8      per ingress port, counter 27
``ev_cfm_filtered``         in     8      per egress port, counter 28
``irq_host_rx``             in     1      CORE_IRQ_STATUS bit 6
``irq_host_tx``             in     1      CORE_IRQ_STATUS bit 7
``irq_defect``              in     1      CORE_IRQ_STATUS bit 8
==========================  =====  =====  =============================================

Every event and interrupt input is a one-cycle pulse. An OAM frame has no
length input, because OAM frames are counted in no octet counter.
``switch_top`` connects ``ev_ccm_drop`` of ``oam`` to ``ev_ccm_drop_down``
and ``ev_ccm_replace`` to ``ev_ccm_drop_insert``.

An access at 0x0610 to 0x06FC or 0x2000 to 0x30FC, at an aligned address, is
forwarded whole. With ``bus_valid`` in cycle 0, ``oam_reg_valid`` is high in
cycle 1 with the registered write flag, address and data, and
``oam_reg_rdata`` is taken at the end of cycle 3, in the last stage of the
read pipeline, so these addresses answer with ``bus_done`` in cycle 4 like
every other core register. LOCAL_CELL_LIMIT, LOCAL_CCM_STATE and
LOCAL_HOST_STATE at 0x0600 to 0x0608 are held in ``core_regs``, and 0x060C
reads 0.

TRAP_CFG, OAM_MAC_LO and OAM_MAC_HI of port p are at 0x0508, 0x050C and
0x0510 + 0x20 p beside PORT_METER and YELLOW_LIMIT. They are reset by
``stats_rst`` only, so they keep their values through a core reset. The
source addresses are flops, which drive ``cfg_oam_mac``, and are read back
from a copy of 16 words in LUT RAM, whose entry reads 0 until it is written
after a board reset.

Table codes 6 to 8 go to the table port as the following table gives. The
operation is sent with TBL_DATA0 to TBL_DATA7 as they stand at the command,
and ``oam_tbl_valid`` is held with its fields until ``oam_tbl_ready``.
TBL_CMD.BUSY is set from the command through the cycle after
``oam_tbl_rsp_valid``, as for a meter operation. An answer is taken in the
cycle of ``oam_tbl_ready`` or any later one.

=====  =============  =======  ===============================================
Code   Table          Index    On ``oam_tbl_rsp_valid``
=====  =============  =======  ===============================================
6      local MEP      0..63    read: DATA0 to DATA5 from ``oam_tbl_rsp_data``
7      MAID           0..127   read: DATA0 to DATA5 from ``oam_tbl_rsp_data``
8      remote MEP     0..255   read: DATA0 to DATA5 from ``oam_tbl_rsp_data``
=====  =============  =======  ===============================================

A read answer also clears DATA6 and DATA7, which no OAM table uses, and a
write answer loads nothing. An index above the last of its table, codes 9 to
15, a command other than 1 or 2 and a command while BUSY is set set
TBL_CMD.ERROR and send nothing. A core reset clears ``oam_tbl_valid`` and
BUSY, so an operation that the OAM unit has not taken is lost, and an answer
still to come is never loaded.

The new port counters and their event inputs are given in the following
table. Where two inputs count in one counter, both count when they meet in
one cycle.

===  ================  ==============================================  =====
k    Name              Events                                          Delta
===  ================  ==============================================  =====
22   TRAP_CCM_DROP     ``ev_trap_ccm_drop``                            7
23   TRAP_HOST_DROP    ``ev_trap_host_drop``, ``ev_host_rx_drop``      8
24   OAM_TX_FRAMES     ``ev_oam_frame``                                5
25   CCM_TX_DROP       ``ev_ccm_drop_insert``, ``ev_ccm_drop_down``    3
26   HOST_TX_SKIP      ``ev_host_skip``                                3
27   CCM_RX            ``ev_ccm_rx``                                   6
28   CFM_FILTERED      ``ev_cfm_filtered``                             7
===  ================  ==============================================  =====

The delta column gives the bits of each counter's delta register, sized for
the most events that one sweep of 242 cycles can bring. TRAP_CCM_DROP and
CFM_FILTERED count at most one event a frame at admission, which decides on
a frame at most every second cycle, 121 in a sweep. An OAM frame is at least
15 TX FIFO words, so a port writes at most 17 in one sweep, and the local
reader hands over at most one CCM of 7 beats every 7 cycles, 35 in a sweep.
CCM_TX_DROP counts at most one replaced CCM and one CCM due on a down port a
MEP slot of 1,220 cycles and one drop a port reset, and HOST_TX_SKIP one skip
a host command.

The counters of the earlier releases are sized by the same rule. The
admission counters (k = 7 to 9, 13 to 16, 20 and 21) have 7 bits, TX_FRAMES
and TX_BAD 5 bits, because a frame is at least 13 TX FIFO words even with
two tags popped, and TX_FIFO_FLUSHED 9 bits, because it takes at most 63 a
port reset and port resets begin at least 34 cycles apart. The octet
counters and TX_FLUSHED have 12 bits and the others 8. Assertion
``delta_room`` checks every delta narrower than 12 bits. Deltas of 8 bits or
fewer add through gates, which take fewer sites than a carry chain of CCU2C
cells each.

A delta is an event count that runs free from the last core reset and is
never cleared. The sweep reads the counter's RAM word in the cycle before
the visit, takes the event count at the visit, adds the difference between
the event count and the low bits of the word, modulo the delta width, and
writes the word back three cycles after the visit. The clearing sweep after a core reset starts both
from zero, so the low bits of a word always equal the event count of its
last visit. TX_FLUSHED keeps, beside its event count, the copies retired for
sending that the packer has not finished, as a 9-bit count.

PORT_CFG, CLASS_MAP, FLOOD_MASK, CELL_LIMIT and HR_QUOTA of each port are
flops, which drive the configuration outputs, and are read back from copies
in LUT RAM. A copy that has not been written since the last core reset reads
as the reset value of its register (assertion ``copy_current``).

``ev_oam_frame`` also counts in the frames written into the TX FIFO, beside
the packer's frames, so TX_FIFO_FLUSHED counts OAM frames that a port reset
discards from the TX FIFO, as the TX MAC counts every frame it sends. The
written count is 6 bits, as the TX MAC's sent count, which no TX FIFO of 512
words can overrun.

CORE_IRQ_STATUS and CORE_IRQ_ENABLE are 9 bits, bit 6 set by
``irq_host_rx``, bit 7 by ``irq_host_tx`` and bit 8 by ``irq_defect``.
STATUS.CORE_READY waits for ``oam_init_done`` as well as for the lists, the
counter clear and ``meter_init_done``. A board reset clears TRAP_CFG, so
nothing is trapped, and the OAM source addresses. A core reset returns
LOCAL_CELL_LIMIT to 0x040 and clears the new counters and interrupt bits.
