==============
Design Review
==============

1 Review table
==============

Before design work the plan was worked through concrete cases against the
requirements, and every fault that could be shown with a failing case was
fixed in the plan. The findings are given in the following table. R1 to R10
come from that review of the plan, C1 to C5 are further failing cases found
against the plan, F1 to F7 were found while the specification was checked
against the RTL, F8 and F9 were found by the protocol models run against
the RTL as built, and F10 to F13 were found by later tests and runs. Case names refer to ``tests/cases/``, and names beginning
with ``tb_`` refer to the unit testbenches under ``tb/unit/``.

====  ==================================================  ========  ============================================  ==================================
No.   Failing case                                        Severity  Fix, or reason for none                       Covered by
====  ==================================================  ========  ============================================  ==================================
R1    Drain of the RX FIFOs. One 32-bit word a cycle,     high      Each port has its own 32-to-128 assembler     full_1526 (no RX_OVERFLOW, no
      taken in turn from the eight FIFOs, moves 93.75 M             that reads its FIFO every cycle, and the      drop), tb_mac_port line-rate tests
      words/s against the 246 M words/s of 1,526-byte               round robin serves only complete beats into
      frames on every port, so each FIFO overflows about            the write port, at most 62.5 M beats/s.
      27 us into such a burst.
R2    Copies dropped after the commit are never           high      Every per-copy drop (port down, payload       ttl_rules, ttl1_stream,
      released. A TTL-1 frame under a TTL rule gets a               limit, headroom quota, TTL expiry) is         tb_admission drop_reasons
      copy count of 1, the engine drops the copy and no             decided at admission before the count is
      walker releases it. At 69-byte frames on one port             written, with the TTL-edit bit of each rule
      the store is empty in under 1.4 ms. Per-copy                  kept beside admission. Engines never drop.
      releases from the engines would also overrun the
      frame-table rate under a TTL-1 broadcast.
R3    Drained copies never return their headroom cells.   high      The walker returns the headroom cell of       r3_link_loss_repeat, tb_reader
      Only the packer freed a cell, after reading it,               every copy on its retire, drained or sent.    drain with a full queue and five
      and a drained copy is never read, so four link                                                              link losses
      losses with 64 queued copies each empty a side's
      pool.
R4    Lost decrements on the frame table. The seven       high      A release or commit on a head with an update  broadcast_release,
      copies of a broadcast release in consecutive                  in flight takes the count from the newest     murphi/ft_pipeline.m
      cycles, each read-modify-write spans about four               pending write (bypass).
      cycles, so several read a count of 7 and the count
      never reaches 0.
R5    The frame table does not fit two EBR. An 11-bit     medium    Three 2048 x 9 EBR (27 bits) hold the tail,   synthesis utilization report
      tail and a 3-bit count need 6 SECDED check bits,              the count, the bad mark and 6 check bits.
      20 bits in all.
R6    A down port waits out PAUSE. A port paused for      high      A down port is held in port reset, which      r6_pause_clock_loss, tb_mac_port
      0xFFFF quanta (33.5 ms) has its walker stalled on             ends any PAUSE, and its walker releases the   pause test (a port reset ends a
      credit in mid-copy, then loses RXC, and the copy              copy in progress without further reads.       pause)
      cannot be released before the pause ends, which
      misses the 10 ms drain bound.
R7    An uncorrectable link word corrupts a free list. A  high      A failing link word is never followed. The    link_errors, r7_free_list_error,
      double upset in a chain's link is appended to a               walker ends the copy with an inverted FCS     tb_reader link errors mid-chain
      free list with the chain, the list then follows               and marks the frame, so its last release
      garbage and can hand out a cell still in use,                 frees nothing. A pop that meets such a word
      which is later sent with a good FCS.                          retires its list and interrupts. A core
                                                                    reset recovers, and lost cells are counted.
R8    Resetting one domain alone breaks the crossing      high      Each crossing FIFO is reset as one unit,      r8_resets, rxclk_loss_mid_frame,
      FIFOs. A core reset zeroes the TX FIFO write                  both sides at once, each released through     tb_mac_port port reset, tb_reader
      pointer while tx_clk runs, and the MAC sends 924              its own synchronizer. A core reset asserts    port reset alone mid-traffic
      stale words with a good FCS. A port reset in                  every port reset, a port reset aborts its
      mid-frame glues the next frame onto the old chain.            writer context, and RX words carry a
                                                                    start-of-frame mark.
R9    SPI MISO is late at 12.5 MHz. Changed after the     medium    MISO is launched on the detected rising edge  SPI budget (specification section
      synchronized falling edge, MISO moves 45 to 65 ns             that samples the previous bit.                10.3), tb_host reads at 12.5 MHz
      after that edge, past the host's sample 40 ns                                                               with the host sampling on the
      later.                                                                                                      rising edge
R10   A paused port takes its side's headroom pool. Port  medium    Headroom cells are reserved at admission      r10_paused_side, tb_admission
      1, held by PAUSE, receives line-rate copies until             against per-port quotas whose sum per side    side_pool_limit
      it holds all 256 cells of engine 0, and then the              is at most 256 (64 by default), with a side
      traffic of port 0 stalls the engine and the                   pool check.
      commit.
C1    Link loss with a copy half sent. The packer holds   high      The walker is the only owner of a popped      r3_link_loss_repeat, tb_reader
      the last header beat of a copy when port 1 loses              copy and its headroom cell from the pop to    every copy and headroom cell
      its link and the walker drains. If the packer                 the retire, and it frees both in the retire   retired exactly once,
      frees the headroom cell after its read and the                cycle.                                        murphi/cell_messages.m
      walker frees it on the drain, the cell is freed
      twice and later given to two copies. If each
      leaves it to the other, it is never freed and the
      pool shrinks at every loss.
C2    An endless or oversize frame. A PHY that holds      high      The MAC ends the frame at byte 1,527 as a     rx_acceptance (1,527 bytes,
      RX_CTL high, or a 9,000-byte frame, keeps the                 length error and discards its input until     oversized), tb_mac_port receive
      writer allocating until one frame holds every                 RX_CTL falls, and the RX FIFO publishes only  errors
      payload cell and all other ports drop with                    good frames.
      RX_NO_CELL.
C3    Append meets pop on a one-cell list. List 0 holds   high      The anchor cell of a list is never popped,    murphi/ft_pipeline.m and its
      one cell X. A pop reads link[X] while a release               and an appended chain counts as free only     no-anchor variant,
      appends a chain by writing link[X], so the pop                after its link write.                         broadcast_release, cell_exhaustion
      returns X with a stale next pointer, and the
      appended chain is lost or handed out while in use.
C4    Handshakes and Gray counters with one side reset    high      The bridge is reset with the core, a pending  tb_host bridge during a core reset
      alone. A core reset with a bridge request                     access ends with an error and is not          and Gray counter across a core
      outstanding leaves the reg_clk toggle set while               replayed. The statistics Gray counters are    reset, tb_mac_port statistics
      the core acknowledge restarts at 0, so the access             kept out of port and core resets, and the     reset, r8_resets
      is replayed on a reset core. A port reset that                core side follows them while in reset.
      clears an rx_clk statistics counter makes the core
      see the count step back, which it adds as 255
      events.
C5    Quota change under traffic. Ports 0 and 1 each      medium    A lowered quota applies at once, a raised     tb_admission quota_change and
      hold 64 copies when the host lowers port 1 to 16              one only when every port of the side holds    side_pool_limit, drop_reasons
      and raises port 0 to 176. Applied at once, the                no more than its requested quota, and
      raise lets port 0 take 112 more while ports 1 to 3            admission also refuses a copy that would
      still hold 64 each, 368 in all against 256 cells,             take the side past 256.
      and the engine meets an empty pool.
F1    RGMII receive capture. RXC reaches the IDDRX1F      high      Every RXD and RX_CTL input passes a DELAYG    RGMII receive budget
      through the primary clock network, while the PHY's            of 39 taps (SCLK centered mode), which the    (specification section 10.1,
      data is valid only 1.1 ns either side of the edge             data sheet's centered DDRX1 figures assume,   flow/io_budget.py),
      at the pins, so without a delay on the data the               and the PHY keeps its receive delay on.       flow/check_rx_delay.py on the
      capture lands in the transition and fails on hold.            Margins 0.58 ns each side, the pin figures    sign-off bitstream
                                                                    assumed. Fixed.
F2    TTL edit under a rule rewrite. Admission takes the  medium    The edit engine applies the TTL edit only to  tb_edit_engine ttl_rule_rewrite
      TTL-edit bit when it accepts a frame, the engine              a TTL of 2 or more, so such a copy leaves     (fails without the guard)
      reads the rule later. A host write that sets                  with its TTL and checksum unchanged. Fixed.
      ttl_dec in between lets a TTL-1 copy leave with
      TTL 0 and a good FCS.
F3    RX FIFO store and forward. The writer cannot start  low       The writer drains a port at 46.9 M words/s    full_1526, tb_mac_port overflow
      a frame before its end, so the FIFO must hold a               or more, 1.5 times the line, so occupancy     and line-rate tests
      whole 1,522-byte frame (381 words) plus what                  peaks at publication and 131 words (4.2 us)
      arrives while it drains.                                      remain for any stall.
F4    Clock drift of 200 ppm. An ingress port 100 ppm     low       None. A store-and-forward switch that keeps   drift_full_load (81 ms, no frame
      fast sending at full rate to an egress port 100               the standard gap cannot avoid it, and the     lost, 388 held cells/s as
      ppm slow builds a backlog of 25 kB/s and reaches              refused copies are counted in DROP_LIMIT or   derived)
      the default limit of 192 cells in about 0.5 s.                DROP_QUOTA.
F5    Copies lost in the packer at a port reset. A copy   medium    Port counter 18 (TX_FLUSHED) counts the       r3_link_loss_repeat (failed with
      is retired when its last read is issued, and its              copies retired for sending that a port reset  600 copies missing and 575
      beats reach the packer later. A port reset in                 discards before the TX FIFO, so every         accounted for until the model took
      between loses the copy with no count in TX_FRAMES             admitted copy is sent, drained or flushed.    TX_FLUSHED in),
      or DRAINED, at most the packer's 8 header and 16              Fixed.                                        link_loss_mid_chain,
      payload beats.                                                                                              rxclk_loss_mid_frame
F6    Unknown table contents in simulation. The flow      medium    Both tables are cleared by an initial block,  four-state run of the elaborated
      table and the rule RAMs have no initial value, so             as admission already does for its TTL-edit    RTL (unicast frame sent unknown
      a four-state run reads X from every entry not yet             bits. Fixed.                                  MISO and lost the frame before
      written, while the device starts with zeros.                                                                the fix)
F7    Engine without a wait on an empty headroom list.    low       The engine issues a copy only against a       cell_messages.m and its variant
      The protocol requires the engine to hold                      headroom cell that no earlier copy has been   without the wait (fails as
      copy_ready low while its free list is empty,                  promised (``cells_unpromised``), and holds    required), headroom_return_race
      because a headroom return may trail the retire                ``copy_ready`` low otherwise. Fixed.          tb_edit_engine
      that admission counts. The edit engine had no such                                                          headroom_wait_for_return
      wait and relied on the reader returning the cell
      in the retire cycle, so a later change of the
      return path would let a copy meet an empty pool.
F8    Uncorrectable frame-table word with copies left. A  medium    A release that meets an uncorrectable word    tb_cell_manager two copies (double
      two-cell frame of count 1 takes a double error in             that no pending write covers gives the frame  error, lost once at the first
      its count bits, which then read 0. Its release is             up at once. Its cells are counted in          release), ft_pipeline.m passed
      dropped, and the two cells stay out of the free               CELLS_LOST, the word is written back with
      lists with no count in CELLS_LOST.                            count 0 and the bad mark, and later releases
                                                                    of the frame find count 0. Fixed.
F9    Append-queue overflow. Ports 0 to 6 go down in one  high      The cell manager asserts ``retire_hold``      append_queue.m passed with the
      cycle with 64 queued unicast copies each. Their               while its append queue holds 6 or more        hold, drain_seven_ports passed
      walkers retire one copy a cycle, each the last                chains, and the reader's retire arbiter
      release of its frame, while the writer of port 7              grants no retire while it is high. The up to
      takes the link-RAM write port every 16 cycles. At             six retires already in flight still fit
      the 17th link write (cycle 259) a chain is pushed             in the 17 places. Fixed.
      into the full 16-entry queue, so the oldest chain
      is never freed and the newest is freed twice.
F10   Frames lost in the TX FIFO at port down. The port   medium    The TX MAC counts frames sent whole in a      tx_fifo_link_loss (34 frames of a
      reset clears the TX FIFO, so up to 40 frames                  Gray count outside the port reset, and        paused port, one cut), every
      counted in TX_FRAMES, and the frame in                        core_regs counts written minus sent into      link-loss case reconciled exactly
      transmission, are lost with no loss count.                    TX_FIFO_FLUSHED (port counter 19). Fixed.
F11   Second uncorrectable read of a given-up frame-      low       A given-up mark kept beside the code word     tb_cell_manager_errors (fails on
      table word. A second double error in the rewritten            makes later uncorrectable reads report        the RTL without the mark)
      word of a given-up frame reported its cells lost              nothing lost again. Fixed.
      again, so CELLS_LOST and the free count disagreed.
F12   Retire hold not reached by any simulation. The      low       None needed in the RTL. A unit test drives    tb_cell_manager_hold, and its
      hold that keeps the append queue from overflowing             eight emulated readers and writer links to    build without the hold, which
      was shown only by the append-queue model.                     the threshold.                                must fail
F13   Receive side at the end of a port reset. The        low       The specification now names the RX MAC        first_cycle_resets (frames landed
      specification said a frame in progress at the                 input, three rx_clk edges behind the pins,    on the pins before and at the
      release fails its FCS, but the input cells have no            as the reference point.                       release)
      reset and the MAC sees the pins three edges late,
      so a frame whose preamble began before the release
      is received whole.
====  ==================================================  ========  ============================================  ==================================

2 Review of the label push
==========================

The label push of release 2.0 (specification, sections 3.6 and 12.2) was worked
through concrete cases against the requirements and the release 1.0 documents
before its design work, and every fault shown with a failing case was fixed
in its plan (U1 to U6). U7 to U12 were found when the sizes, margins and host
rules of the upgrade were derived for the specification, and U13 and U14 in
its first full-size place and route. The findings are given in the following
table. The flash checks flash-diff and flash-verify,
the register-map check check_regmap, the file check check_release1_files and
the fallback rebuild ``make fallback`` are run outside the case list.

====  ==================================================  ========  ============================================  ==================================
No.   Failing case                                        Severity  Fix, or reason for none                       Covered by
====  ==================================================  ========  ============================================  ==================================
U1    The field update can destroy the fallback. A        high      Units ship with release 1.0 in both slots of  flash-diff (sectors that differ,
      shipped unit holds release 1.0 alone at address               a dual-boot flash image, and the update       fails on one in the golden slot,
      0, so starting the upgrade first means rewriting              rewrites only the primary slot. The flash     seen to fail on a bad layout),
      the sectors of release 1.0, and a power loss                  part, its size and its sectors are assumed    flash-verify
      during that write leaves no bootable image.                   and marked so.
U2    Labels destroy the EtherType of non-IP frames. An   medium    Labels go only on IPv4 and MPLS frames. For   label_arp_ipv6_policy (ARP, IPv6
      ARP reply (0x0806) or an IPv6 frame under a label             any other frame the rule chooses between no   and three-tag frames under both
      rule leaves as MACs, 0x8847, a label with S = 1               labels and refusal at admission, counted in   policies)
      and the ARP body, so its EtherType is lost and                DROP_NON_IP (port counter 20).
      the far end cannot deliver it.
U3    Only 128 label stacks an egress port. With the      medium    The stack is held in the flow entry, 1,024    label_many_flows (more than 128
      labels in the rule of (group, port), 200 customer             stacks in 4 more EBR, and the rule keeps      flows to one port, each with its
      flows to one uplink port get only 128 distinct                only the push controls in bits that release   own stack)
      stacks.                                                       1.0 reserved.
U4    The register-map check and the unchanged release    medium    VERSION stays the register-map version, and   check_regmap (seen to fail on a
      1.0 cases fail on the upgrade's own change.                   FEATURES at 0x0038, which release 1.0 reads   moved register), r9_spi_stream
      VERSION going to 0x00020000 breaks a check that               as 0, tells the images apart. The map check   unchanged, check_release1_files
      fails on any difference, and the SPI stream case              fails only on a moved or changed release 1.0
      expects 0x00010000.                                           register or a new one at an address that
                                                                    release 1.0 decodes.
U5    The fallback rebuild depends on unpinned tools.     low       The SHA-256 of the release 1.0 bitstream and  ``make fallback`` (SHA-256 equal
      Another Yosys, nextpnr or Trellis database gives              the tool versions are committed, and the      to the recorded one)
      another bitstream, and nothing is committed to                fallback is rebuilt with them and compared.
      compare it with.
U6    A classifier hand-off of the MPLS flag and the top  low       The engine derives both from the header       label_mpls_received (S = 0, TTL
      label's TTL widens interfaces outside the measured            bytes.                                        copied)
      units for nothing, because the engine already
      receives the first 48 header bytes.
U7    The headroom store grows and the block RAM limit    medium    The free list of returned headroom cells of   ``make unit-util`` (per-unit
      is reached. Release 1.0 never writes cell bytes               each engine (256 x 8) is held in LUT RAM      DP16KD against the release 1.0
      16 to 29 of a headroom cell with anything but                 instead of an EBR, so each engine grows by    baseline: classifier 10, each
      zero (H' <= 34), so synthesis keeps only 26 bits              3 - 1 = 2 EBR and the upgrade by              engine 16)
      of bank 1 in 1 EBR. With H' up to 46 bank 1 takes             4 + 2 x 2 = 8, the whole limit of 8 with no
      all 4 EBR, so each engine needs 3 more EBR, and               margin (specification, section 5.1).
      the upgrade 4 (flow table) + 2 x 3 = 10 EBR
      against the 8 allowed, where the plan counted 4.
U8    The flood path leaks unlabelled frames to a label   medium    None in the design, because a flooded frame   label_flood_stacks (flooded copies
      port. The label refusal needs a flow hit, so a                has no flow and so no stack. The              leave without labels and are never
      customer's ARP broadcast, or an IPv4 frame to a               specification (section 3.6) requires a port   refused)
      DMAC missing from the flow table, floods to an                that must carry only labelled traffic to be
      uplink whose rules push labels and leaves there               left out of every flood mask.
      without a label, counted as an ordinary frame.
U9    A release 2.0 configuration on the fallback image.  medium    The specification (section 12.3) gives every  check_regmap (FEATURES and
      After a power loss during the update the unit                 difference of release 1.0, and the host must  TBL_DATA5 to TBL_DATA7 read 0 in
      starts from release 1.0, which keeps the label                read FEATURES.MPLS_PUSH, 0 on release 1.0,    the release 1.0 map)
      bits of a rule without acting on them and ignores             before it installs flows or rules that need
      TBL_DATA5 to TBL_DATA7. Host software of release              labels.
      2.0 then sets up label rules under which IPv4
      copies leave unlabelled and non-IP copies are not
      refused.
U10   A stack left in the data words. TBL_DATA keeps its  medium    None in the device, whose data words keep     check_regmap (TBL_DATA5 to
      words between commands, so a flow entry written               their values as in release 1.0. The           TBL_DATA7 keep what is written),
      with DATA0 to DATA2 only, after a labelled entry              interface (section 4) requires DATA5 to       label_stack_unwritten (the stack
      was written or read, takes that entry's stack,                DATA7 with every flow entry, 0 for none.      of the last write or read is
      and under a label rule its frames enter another                                                             pushed, zeros after a rule read)
      customer's label path.
U11   A flow without its stack under a label rule. The    low       None in the device, which pushes a stack as   none, a rule for the host
      count is per rule and the stack per flow, so a                written. The specification (section 3.6)
      flow written without a stack in a group whose                 requires the flows of a group to carry
      uplink rule pushes two labels with the flow's TTL             stacks as deep as the group's rules push.
      sends labels of value 0 (IPv4 explicit null,
      legal only at the bottom of a stack) with a label
      TTL of 0, which the first label switch router
      discards with no count in the device.
U12   Egress frames above the receive limit. A 1,522-     low       None. The receive limit of 1,526 bytes is     label_full_mixed (egress frames of
      byte untagged IPv4 frame under a rule that pushes             the specification's, and the specification    up to 1,542 bytes without FCS)
      two tags and three labels leaves as 1,546 bytes               (section 3.6) states the egress maximum that
      with FCS, and a second unit of this switch on the             the far end of a label port must accept.
      uplink counts it in RX_LEN_ERR and drops it.
U13   The classifier result outgrows its write path. The  medium    The result is written one cycle later from    make pnr-seeds (runs/label-pnr-
      label stack widens the cell writer's classifier-              registered slot and data. A commit reads a    first.md), the result_written
      result memory from 29 to 106 bits, 27 DPR16X4                 slot two cycles after its response at the     assertion in tb_cell_writer and
      instead of 8, whose write address came from the               earliest.                                     every case
      slot select of the same cycle. Seed 1 of the first
      run missed core_clk at 81.71 MHz on that path,
      10.22 ns of it routing.
U14   A cell named after another unit's net. Yosys named  medium    Synthesis keeps the MACs and packers as       make pnr-seeds (fill of each
      2,561 cells of the statistics counters after                  modules of their own until mapping ends and   region printed, runs/label-pnr-
      packer 5's event output, the floorplan's name                 stops if any other cell or net carries their  first.md, runs/floorplan-by-
      match put them in the right region, which then                instance names, so the regions select         instance.md), the name assertion
      held 51.1 % of its LUT sites, and every seed                  exactly their cells (41.9 % in each region).  of flow/synth.tcl
      stopped before placement.
U15   The cell writer's grant feeds the holding pair in   medium    The grant decision of each port is worked     make pnr-seeds (runs/core-clk-
      the same cycle. Whether a picked port needs a                 out and registered a cycle ahead, since a     closure.md, every seed met),
      cell came from its head entry, and the holding-               picked port holds still until its grant; the  make ooc-cell-core, assertions
      pair update followed the grant through five LUT               slot release follows a record load by a       pick_need_current, decision_current
      levels of select on the cell manager's prefetch               cycle, and the register decodes are           and decode_current, tb/unit/
      output. The larger netlist spread it, and seed 2              registered beside the address.                assertions
      of release 2.0 missed core_clk at 89.58 MHz on
      it. The commit handshake from admission into the
      slot state of every port, and the register
      block's data-word enables, came next.
====  ==================================================  ========  ============================================  ==================================

3 Review of the bandwidth profiles
==================================

The bandwidth profiles of release 3.0 (specification, section 13) were worked
through concrete cases against the requirements and the release 2.1
documents before their design work, by reading and arithmetic, and every
fault shown with a failing case was fixed in their plan (P1 to P5). P6 to
P10 were found when the documents of release 3.0 were derived from that
plan, and P11 by the model's rate runs. The findings are given in the following table. The register-map check
check_regmap and the model's unit tests under ``model/tests/`` are run
outside the case list.

====  ==================================================  ========  ============================================  ==================================
No.   Failing case                                        Severity  Fix, or reason for none                       Covered by
====  ==================================================  ========  ============================================  ==================================
P1    The refill sweep loses committed tokens when CBS    high      One meter is refilled every second cycle      model/tests/test_meter_rates.py
      is small. With one meter refilled every 2,048                 (512-cycle period, 682.7 bytes at 1 Gb/s). A  test_rate_at_minimum,
      cycles (2,730.7 bytes at 1 Gb/s), CIR = 1 Gb/s and            configuration needs CBS >= 1,526 + CIR_INC /  test_rate_below_minimum and
      CBS = 3,000 bytes, back-to-back 1,522-byte frames             4,096 bytes and EBS >= 1,526 + (EIR_INC + CF  test_review_example (the sweep
      (987 Mb/s, all green under MEF 10.2) get one green            x CIR_INC) / 4,096 bytes (2,209 bytes at 1    meter against a continuous-time
      frame a period, 559 Mb/s, because every refill is             Gb/s), and a write below them sets            MEF 10.2 meter, 64 kb/s to 1 Gb/s,
      cut back to CBS.                                              TBL_CMD.ERROR and changes nothing.            at the minimum sizes and just
                                                                                                                  below), meter_min_cbs_green,
                                                                                                                  meter_config_refused
P2    The meter field would come from data-word bits      high      Table code 0 keeps the behavior of release    label_table_readback and every
      that release 2.1 ignores. label_table_readback                2.1. Its write stores the meter field         release 2.1 case unchanged,
      sets every unused flow-word bit to 1, so on                   disabled and its read returns the unused      meter_flow_codes (a flow written
      release 3.0 its flow would get meter 255 enabled              bits as 0. Code 2 writes and reads the whole  with code 0 over an entry with a
      with CBS = 0, its frames would turn red, and its              entry with its meter field in one cycle.      meter, and with code 2, each read
      read-back would return ones where it expects                                                                back)
      zeros. A release 2.1 host would drop all traffic
      of its flows.
P3    A new FEATURES bit breaks a release 2.1 case and    medium    FEATURES stays 0x00000001. BW_PROFILES at     label_host_write unchanged,
      the flash update. label_host_write expects                    0x003C, which releases 1.0 and 2.x read as    check_regmap (BW_PROFILES only at
      FEATURES = 0x00000001 three times, and the update             0, reads 0x01000001, and the update           a free address), the update
      procedure takes any value but 1 after the reload              procedure checks both registers after the     procedure of Pins, Host Interface,
      as a failed upgrade, while release 3.0 would read             reload.                                       Registers, section 9
      0x00000003.
P4    The netlist case is not timing-free when two ports  low       The netlist case uses one ingress port per    meter_netlist on the synthesized
      share a meter. With CIR = EIR = 0, CBS = 1,600                meter, so no timing changes its colors.       netlist (make netlist-meter)
      bytes and a 1,526-byte and a 100-byte frame from
      two ports on one meter a few cycles apart, the
      arrival order, set by the drifting receive clocks,
      decides which one is red, and the netlist has no
      monitor.
P5    One second a rate cannot show the rate at low CIR.  low       Each rate runs until 1,000 maximum frames of  model/tests/test_meter_rates.py
      At 64 kb/s a second accrues 8,000 bytes, about                tokens have accrued, counted from the first   (run length and tolerance),
      five maximum frames, so one frame is 19 % of the              empty bucket, and is compared within a        model/tests/test_meter.py
      rate. Separately, counters of 32-bit frames and               tolerance in frames. Every counter is 40      test_counter_wrap_time, counter
      40-bit bytes wrap in 6 and 18.6 minutes when eight            bits, which wrap after 1,100 s (bytes) and    widths and wrap times in the
      ports send to one meter at line rate.                         about 92,000 s (frames) at the worst rate.    specification (section 13.6),
                                                                                                                  tb_meter counter_wrap (counters
                                                                                                                  across a wrap and at their top
                                                                                                                  value)
P6    A release 2.1 case sets rule bit 143.               medium    dei_mark acts only on copies of metered       label_push_matrix unchanged,
      label_push_matrix writes the old name "reserved" =            frames (copy_req_t.metered), so a frame       meter_dei_mark (unmetered copies
      1 in the rule of group 4, port 1, which release               without a meter keeps the DEI that release    keep DEI 1 under dei_mark),
      2.1 holds without effect. If dei_mark acted on                2.1 writes.                                   tb_meter_path edit_unmetered_kept
      every copy, an unmetered copy would count as                                                                and its planted fault
      green, and a release 2.1 rule with bit 143 that                                                             dei_unmetered
      pushes or passes a tag with DEI = 1 would send it
      with DEI = 0. The tags of label_push_matrix itself
      carry DEI = 0, so that case alone cannot show the
      fault.
P7    The yellow check on other held counts than          low       The yellow check uses the registered held     meter_yellow_limit (both limits at
      DROP_LIMIT. Admission decides on the held counts              counts of the DROP_LIMIT check, and           150 cells, DROP_YELLOW and
      of the cycle before, which can be two retires                 YELLOW_LIMIT is taken through a register      DROP_LIMIT under retires against
      stale. With YELLOW_LIMIT = CELL_LIMIT and a retire            like CELL_LIMIT (specification, section       the model), tb_meter_path
      in the decision cycle, a yellow copy checked on               3.4).                                         admission_yellow
      current counts passes the yellow check and then
      fails DROP_LIMIT on the older ones, so it is
      counted under DROP_LIMIT where the model, which
      has one set of counts, counts DROP_YELLOW.
P8    A frame metered during the start-up sweep. A frame  low       The meter takes no frame and no host          tb_meter startup_sweep and
      of meter 200 taken in cycle 100 after a core reset            operation before cycle 512, so commits wait   reset_mid_traffic (a frame and a
      would be updated against the buckets and counters             for the sweep, and STATUS.CORE_READY waits    host operation offered from the
      left from before the reset, and the start-up slot             for it.                                       first cycle after the reset are
      of meter 200 in cycle 400 would then refill the                                                             taken at cycle 512), meter_resets
      buckets and clear the count of that frame. Today
      the cell manager offers no cell before its lists
      are rebuilt (2,048 cycles), so no good frame
      reaches the meter that early, but the meter must
      not rely on it.
P9    A latency bound of 2.0 us from the end of a frame   medium    The bound adds the drain of the frame's       the latency check of
      at the pins to its meter update cannot hold for               port, D(f) = max(E(f), D(f')) + max(8 x       tb/top/run_meter_case.py on every
      long frames. The RX FIFO publishes a frame only at            ceil(L / 16), 48) cycles, and the update      metered case, and its self-test
      its end and the cell writer reads it at most one              comes at most 2.0 us after D(f)               with a late update,
      word a cycle, so a 1,522-byte frame alone on its              (specification, section 13.9).                meter_eight_ports (1,526-byte
      port reaches the meter at least 381 cycles (4.06                                                            frames ending together on all
      us) after its end, and about 8.2 us after it when                                                           eight ports)
      all eight ports end such frames together. A check
      of every metered frame against 2.0 us fails on
      frames of a few hundred bytes.
P10   A meter field left in the data words. TBL_DATA      medium    None in the device, whose data words keep     No test. It is a rule for the
      keeps its words between commands, so a flow                   their values as in release 2.1 (U10). The     host.
      written with code 2 and without DATA3, after a                interface (section 4) requires DATA3 with
      meter configuration read, takes the low bits of               every code 2 flow entry.
      that meter's EBS as its meter field. With EBS =
      3,000 bytes (0xBB8) the flow is metered per class
      by meters 184 to 187, which may hold a zero
      configuration and color every frame red.
P11   The minimum CBS does not give the continuous-time   medium    None in the device. The minimum of P1 stays   model/tests/test_meter_rates.py
      green rate to one or two sources of maximum                   as the plan gives it, and the specification   test_single_source_at_minimum
      frames. At 700 Mb/s and the minimum CBS of 2,004              (section 13.4) states the claim that holds:   (no worse than the smaller
      bytes, one port of back-to-back 1,526-byte frames             the sweep never does worse than a             bucket) and
      gets 747 green frames for every 1,000 frames of               continuous-time meter whose CBS is one        test_single_source_at_two_frames
      committed tokens, against 941 from a continuous-              increment smaller, and a CBS of at least 2 x  (within one frame of MEF 10.2
      time meter with the same CBS, because tokens                  1,526 bytes + CIR_INC / 4,096 keeps a single  and of CIR)
      arrive in lumps of one period and a waiting                   source within one frame of MEF 10.2 and of
      frame lets the bucket reach its cap.                          CIR.
====  ==================================================  ========  ============================================  ==================================

4 Review of service OAM
=======================

The service OAM of release 4.0 (specification, section 14) was worked through
concrete cases against the requirements and the release 3.0 documents before
its design work, by reading and arithmetic, and every fault shown with a
failing case was fixed in its plan (S1 to S7). S6 and S7 were suspected in
that review and confirmed against the plan and IEEE 802.1Q, clause 20. S8 to
S16 were found when the rates, buffers, defects and concurrent requests of
release 4.0 were derived for the specification and the interface document.
The findings are given in the following table. Model tests are under
``model/tests/``, and the groups of a unit testbench are named after it.

====  ==================================================  ========  ============================================  ==================================
No.   Failing case                                        Severity  Fix, or reason for none                       Covered by
====  ==================================================  ========  ============================================  ==================================
S1    Frames for the host stop continuity checking. One   high      Two local queues with limits of their own:    oam_host_stalled (host not
      local queue of 64 frames and 64 cells was shared              CCMs up to 32 frames and 32 cells, at most 8  reading, host queue full of LLDP
      by CCMs and host frames. With the host not reading            of either from one ingress port, and host     and LBM frames, 256 remote MEPs at
      (a software restart) and LLDP trapped, the third              frames up to LOCAL_CELL_LIMIT cells (64 at    3.33 ms, no loss of continuity),
      LLDP frame waits at the head and every CCM waits              reset) and 64 frames. The local reader        oam_cfm_flood (port 3 floods CFM
      behind it, so 256 remote MEPs at 3.33 ms fall into            serves the CCM queue first. At the default    at line rate while the remote MEPs
      loss of continuity within 11.7 ms. Under an ETH-LB            limits 8 x 192 + 384 + 64 + 32 = 2,016 of     of the other ports stay up),
      test of 1,500-byte LBMs at 1,000/s, two LBMs take             the 2,046 allocatable cells can be held       tb_local_port queue_limits
      48 of the 64 cells and most of the 77 CCMs a                  (specification, sections 4.3 and 14.2).
      millisecond are refused.
S2    Automatic RDI echoed received RDI. A 20 ms break    high      Automatic RDI is presentRDI of IEEE 802.1Q:   oam_rdi_loop (two MEPs looped
      in one direction puts A into loss of continuity, A            loss of continuity or a MAC status defect of  through the testbench, a 20 ms
      sends RDI, B latches it and sends RDI, and after              a remote MEP, an error CCM or a               break in one direction, both RDI
      the break heals each end keeps the other in RDI               cross-connect, never a received RDI. A        flags clear within 3.5 intervals
      for good. Remote MEPs that started in loss of                 remote entry starts without loss of           of the heal, then a core reset
      continuity after a core reset locked every service            continuity and with its timer running, after  with both ends up), tb_oam
      in the same way.                                              a core reset and after a host write           rdi_host_and_present,
                                                                    (specification, sections 14.7 and 14.8).      model/tests/test_oam_reference.py
                                                                                                                  test_rdi_loop_with_break
S3    A paused port held the only host transmit buffer.   medium    A port that has not taken a host frame 1 ms   oam_pause_skip (port 2 held by
      A far end refreshing PAUSE of 0xFFFF quanta every             after the command is skipped, counted in      PAUSE while host frames and CCMs
      30 ms kept the TX FIFO of port 2 full, a host                 HOST_TX_SKIP and shown in HOST_TX_STATUS.     leave the other ports within the
      frame to mask 0xFF never completed, and LBRs to               Each port has its own CCM buffer, two slots   departure bound, the skip and the
      port 7 never left. A central CCM generator writing            in the OAM unit since S9, and a newer CCM     CCM drops of port 2 counted),
      through the insertion points would have stalled               replaces the older one still waiting,         tb_oam tlv_port_state
      the CCMs of every port in the same way.                       counted in CCM_TX_DROP (specification,
                                                                    sections 14.3 and 14.4).
S4    A burst read lost a word. The slave issues the      medium    Reads have no side effect anywhere in the     oam_host_burst (a maximum frame
      read of word n + 1 before it knows whether the                map. The host buffers are address windows     read in bursts of several lengths
      host clocks out another word, so a data register              (HOST_RX_WINDOW, HOST_TX_WINDOW), a burst     and in single reads, byte for
      that advanced on a read lost the word read ahead,             moves consecutive addresses, and HOST_RX_CMD  byte), tb_spi_burst
      four bytes of the next frame at every burst end.              releases a received frame.                    burst_end_every_word
S5    Lookup by port, VID and level made the lower-level  medium    The receiver checks a CCM against the MEP of  oam_levels (CCMs below, at and
      defect impossible. A level-2 CCM on the VID of a              its port and VID with the lowest MEL at or    above the level of a MEP on its
      level-4 MEP found no MEP of level 2 and went to               above the CCM's, and a CCM below that MEL is  VID), tb_oam rx_defects_priority
      the host, with no cross-connect, interrupt or RDI.            a cross-connect on that MEP (specification,
                                                                    section 14.6).
S6    A per-port trap level broke transparency. With a    medium    CFM is trapped only on a port and outer VID   oam_cfm_transparency (CFM at every
      level-4 MEP on VID 100 of port 7, the CFM frames              that has an enabled local MEP, at or below    level on a VID with a MEP and on
      of a customer's VID 200 at level 3 were trapped               the highest MEL of the MEPs there, from a     one without, both TPIDs, untagged,
      and never forwarded, though no MEP stands on VID              copy of the port, VID and level of every MEP  one and two tags, the frames
      200.                                                          in the trap stage (specification, section     without a MEP forwarded byte for
                                                                    14.1).                                        byte)
S7    Flush accounting could miss OAM frames. The TX MAC  low       The core counts OAM frames written whole      oam_tx_flush (port reset with
      counts every frame that it sends, so a core count             into the TX FIFO together with the data       CCMs, a host frame and data frames
      of reader frames alone made TX_FIFO_FLUSHED wrong             frames, and TX_FIFO_FLUSHED covers both       in the TX FIFO, TX_FIFO_FLUSHED
      at the next port reset by the OAM frames in the               (specification, section 14.4).                against the model)
      FIFO.
S8    The CCM queue drops a burst from one far end.       high      The CCM queue takes 32 frames and 60 cells,   oam_ccm_burst (a far end sending
      Every CCM takes two cells (89 bytes or more                   at most 8 frames and 16 cells of one ingress  16 CCMs back to back on port 0 at
      without FCS), so the queue holds 16 CCMs and the              port, so a port's share holds 8 back-to-back  every 3.33 ms interval, none
      share of one port, 8 cells, only 4. A far end that            CCMs, and 8 x 192 + 384 + 64 + 60 = 2,044 of  refused), tb_oam rx_rate,
      sends the CCMs of its 16 MEPs back to back on port            2,046 cells can be held. The receiver takes   tb_local_port ccm_rate
      0 delivers one every 1.0 us, while a receiver at              a CCM every 96 cycles or faster (976,000 a
      the planned 200,000 CCMs/s takes one every 5 us.              second), so that CCMs that one port sends
      The queue refuses about half of every burst (CCMs             back to back never gather in the queue, 45
      6, 8 to 11 and 13 to 16 when the receiver takes               to 76 cycles for the usual CCM
      exactly 5 us), the same ones at every interval, so            (specification, section 4.1).
      those remote MEPs stay in loss of continuity on a
      healthy line.
S9    Two MEPs of one port replace each other's CCMs.     medium    The CCM buffers are two slots a port in one   oam_ccm_port_congested (MEPs 0 to
      MEPs 0 and 1 on port 0 at 3.33 ms reach the port's            EBR of the OAM unit, and a new CCM replaces   3 on port 0 at 3.33 ms, port 0
      buffer 1,220 cycles (13.0 us) apart. Port 0 is                only the older waiting one, never one that    oversubscribed with 64-byte and
      oversubscribed, so its TX FIFO is full, and a CCM             has been granted. A CCM of a port that is     1,522-byte frames, no
      waits for the packer's frame in progress and then             not paused is granted within 2,390 cycles of  CCM_TX_DROP), tb_oam
      for 26 free words. With 64-byte frames in the FIFO            its due time while the TX FIFO holds frames   tlv_port_state
      and a 1,522-byte frame started, the FIFO frees 15             of 60 bytes or more, before the MEP two
      words every 672 ns, and the CCM of MEP 0 waits up             slots later is due (2,449 cycles), so no CCM
      to 18.2 us. It is replaced by that of MEP 1 and               is replaced. With frames shorter than 60
      counted in CCM_TX_DROP whenever it lands in the               bytes in the FIFO (copies that lost their
      first 5.2 us of such a frame.                                 tags) the worst case is 2,660 cycles, and a
                                                                    replacement remains possible in a corner:
                                                                    MEPs in both following slots, the FIFO full
                                                                    of such frames behind a maximum frame, a
                                                                    host frame just granted and a CCM ready on
                                                                    every other port (specification, section
                                                                    4.5).
S10   A blocked port at one remote site raises a MAC      medium    Bit 1 of the defects of a MEP is set while    oam_mac_status_sites (three remote
      status defect. A MEP of an E-LAN service has                  some enabled remote entry of the MEP holds    MEPs, psBlocked from one site and
      remote MEPs at three sites, and the spanning tree             an Interface Status other than 0 or 1, or     then from all three), tb_oam
      of one site blocks its attachment port, so that               every enabled remote entry of the MEP holds   mac_status
      site's CCMs carry Port Status psBlocked while the             a Port Status other than 0 or 2. A MEP with
      service runs through the others. The plan sets                one remote MEP behaves as before.
      someMACstatusDefect when any remote MEP reports a
      Port Status other than psUp, so the MEP sends RDI
      to every site and the carrier sees a fault on a
      working service. IEEE 802.1Q, clause 20, counts
      the Port Status only when every remote MEP reports
      a value other than psUp.
S11   Error CCM and cross-connect defects time out on     medium    Each MEP keeps the interval code of the CCM   oam_defect_intervals
      the wrong interval. A cross-connected service at 1            that last set each of the two defects, and    (cross-connect CCMs at 1 s and
      s sends a CCM each second to a MEP at 3.33 ms. The            the timer of that defect counts quarters of   error CCMs at 10 ms reaching a MEP
      plan clears xconCCMdefect 3.25 to 3.5 of the MEP's            that interval. A latched code of 0 is         at 3.33 ms, and a MEP with
      own intervals (10.8 to 11.7 ms) after that CCM, so            replaced by the MEP's own code, and by code   interval code 0), tb_oam
      the highest-priority defect shows about 1 % of the            7 when that is 0 too, so every such defect    defect_intervals,
      time, automatic RDI and MEP_DEFECT flap every                 clears.                                       model/tests/test_oam_reference.py
      second, and a host polling MEP_STATUS rarely sees                                                           test_error_and_xcon_windows
      the misconnection. IEEE 802.1Q, clause 20, times
      both defects on the interval carried by the
      offending CCM, 3.5 s here. A MEP written with
      interval code 0 never clears either defect,
      because its quarters never end.
S12   CCMs leave with a zero source address after a core  low       OAM_MAC_LO, OAM_MAC_HI and TRAP_CFG are kept  oam_resets (a core reset with
      reset. The MEP table is kept and every MEP is due             through a core reset, as the MEP table is.    every MEP enabled, every CCM after
      at once, but OAM_MAC_LO and OAM_MAC_HI return to                                                            it with the address of its port)
      0, so every CCM sent before the host writes them
      again carries source address 00-00-00-00-00-00.
      With 64 MEPs at 3.33 ms that is 192 CCMs if the
      host takes 10 ms. The far ends record address 0
      for the MEP, and the bridges on the path learn it.
      TRAP_CFG returns to 0 too, so slow protocol frames
      are forwarded in that time.
S13   CFM frames at or below a MEP's level leak out       medium    The trap stage also gives admission the       oam_level_leak (CFM at levels 0 to
      through its port. With a level-4 MEP on VID 100 of            ports that have an enabled MEP on the         7 into port 1 on the VID of a
      port 7, a level-2 CCM that a customer sends on VID            frame's outer VID at or above the frame's     level-4 MEP of port 7, levels 0 to
      100 into port 1 is forwarded out of port 7                    MEL, and admission refuses the copies of      4 refused and counted, 5 to 7
      unchanged. The far end's MEP then raises a                    that CFM frame to those ports, counted in a   forwarded), tb_classifier_trap
      cross-connect (unexpected MEG level in Y.1731                 new port counter (28) of the egress port. A   cfm_block, tb_admission_trap
      terms) and sends RDI, a fault in the carrier's                copy whose rule translates its VID onto the   cfm_filtered
      domain caused by customer frames. A MEP must stop             VID of a MEP is not filtered, a limit that
      the CFM frames at or below its level that reach               the specification states (section 14.1).
      its port from the relay (IEEE 802.1Q, clause 19).
S14   The host path can starve behind a CFM flood. If     low       The local reader serves the CCM queue first,  oam_cfm_flood (LLDP frames of the
      the local reader serves the CCM queue strictly                but after 8 CCMs in a row with a host frame   other ports reach the host during
      first, a port that floods CCMs at line rate on a              waiting that fits the host receive buffer,    the flood), tb_local_port
      MEP's VID keeps its 4 CCMs in the queue at all                it takes that host frame next, so a CFM       ccm_first
      times, the receiver is never idle, and no host                flood cannot starve the host path.
      frame is read. The host queue fills, and every
      LLDP frame and LBM of every port is refused in
      TRAP_HOST_DROP.
S15   A host frame can change while it is sent.           low       A write of HOST_TX_WINDOW while HOST_TX_CMD   tb_oam host_windows (a window
      HOST_TX_CMD is refused while BUSY, but                        reads BUSY is ignored and sets                write while busy)
      HOST_TX_WINDOW still takes writes. A host that                HOST_TX_STATUS.ERROR.
      writes its next frame while port 7 of the current
      mask still waits for its turn, up to 1 ms, makes
      port 7 send a mixture of both frames with a good
      FCS.
S16   The sequence gap count wraps unseen. A remote       low       The count saturates at 65,535 and restarts    tb_oam gap_count_saturates
      entry counts gaps in 16 bits (DATA1[31:16]). A far            at a write of the entry.
      end that leaves its sequence number at 0 gives a
      gap at every CCM, and at 3.33 ms the count wraps
      after 218 s, so a host that reads it every few
      minutes can see fewer gaps than at its last read.
====  ==================================================  ========  ============================================  ==================================

5 Status
========

Whether each covering case or test has been run, and in which run, is given
in the test plan. F1, F2 and F5 to F11 are fixed in the RTL, F13 in the
specification, F4 has no fix by design and F12 needed a test only. U1 to U6
are fixed in the plan of the upgrade, U7, U13 and U15 in the RTL and U14 in the
flow. U8 to U12 have no fix in the device and are met by the rules for the
host in the specification and in Pins, Host Interface, Registers. P1 to P5
are fixed in the plan of release 3.0 and P6 to P9 in its specification and
unit formats. P10 has no fix in the device and is met by a rule for the host
in Pins, Host Interface, Registers. P11, found by the rate runs of the model,
has no fix in the device and is stated in the specification. S1 to S7
are fixed in the plan of release 4.0 and in its specification. S8 to S16 are
fixed in the specification, the unit formats and the RTL of release 4.0,
with one exception. S9 is fixed while the TX FIFO holds frames of 60 bytes or
more, and a CCM can still be replaced in the corner that its row gives. The rules D15 to D19 that the cell ownership models gave for the
local port are covered by the tests of the test plan, section 7.2.
