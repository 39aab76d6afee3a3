# Test Cases

## 1 Design

A case is one JSON file that holds a configuration and an ordered script of frames and events. The
reference model in `model/` turns a case into a testbench stimulus and into the expected egress of
every port, byte for byte, with every counter. Frames are described by builders, so a case stays
small, and every built frame carries its ingress port and a serial number in its payload, so no two
frames are alike.

The model predicts exactly what does not depend on timing. Where an outcome depends on timing (a
limit reached under congestion, a link lost in mid-stream, a reset in mid-traffic) the copy is
marked timing-dependent, and the case must carry the tag `congested`. The model refuses to compile
an untagged case whose outcome it cannot predict.

## 2 Tools

The tools are given in the following table. Each exits nonzero on any failure.

| Command | Result |
|---|---|
| `python3 -m model.stim CASE.json -o OUT.stim` | stimulus, and `OUT.expect.json` with expected egress per port and class and every expected read |
| `python3 -m model.compare CASE.json RESULT.out` | `PASS name`, or a diff and `FAIL name: reason` |
| `python3 -m model.result CASE.json -o RESULT.out` | the result a faithful design gives, for checking the comparator |
| `python3 tb/top/run_meter_case.py CASE.json` | a metered case run with the meter monitor and checked, section 8 |
| `python3 tb/top/run_meter_suite.py --tag meter-short` | every case with the tag, in parallel, one `PASS` or `FAIL` line each |
| `python3 tb/top/run_oam_case.py CASE.json` | a service OAM case run with the OAM monitor and checked, section 9 |
| `python3 tb/top/run_oam_suite.py --tag oam-short` | every OAM case with the tag, in parallel |

The comparator recomputes the expectation from the case unless `--expect FILE` is given. The first
three tools refuse a metered case, whose colors are known only from a simulation, and
`model.stim --meter` writes its stimulus alone. They refuse an OAM case as well, whose OAM reads and
frames follow the cycles of a simulation, and `model.stim --oam` writes its stimulus and the
expectation of its data path.

## 3 Case file

The top-level keys are given in the following table.

| Key | Content |
|---|---|
| `name` | case name, equal to the file name |
| `description` | what the case shows, in one or two sentences |
| `tags` | `short` (CI), `long` (full-length runs), `congested` (timing-dependent outcome), `mpls` (label push), `meter` with `meter-short` or `meter-long` (section 8), `oam` with `oam-short` or `oam-long` (section 9), and topic tags |
| `config` | port settings, flow entries, rules, port enables, link state, receive clock offsets |
| `traffic` | list of steps, each an object with one key |
| `require` | optional list of `{"sum": [labels], "min": n}`: the reads must add up to at least n |

The configuration keys are given in the following table. Omitted settings keep their reset values.

| Key | Content |
|---|---|
| `ports` | `"all"` and `"0"` to `"7"`: `vid`, `class`, `group`, `class_map`, `flood_mask` (mask or port list), `cell_limit`, `hr_quota` |
| `flows` | entries `{vid, dmac, mask, group, way, valid, labels, label_ttl, meter}`; the way defaults to the lowest free one of the set |
| `rules` | entries `{group, port or ports, <rule_t field>: value}`; other rules are all zero; bit 143 is `dei_mark`, also accepted under its release 2.x name `reserved` |
| `port_enable` | PORT_ENABLE value, 0xFF by default |
| `link_down` | ports whose PHY reports no link at the start |
| `ppm` | receive clock offset of each port, -100 to 100 |
| `ref_ppm` | offset of the board reference from time zero, -100 to 100, which the PLL clocks follow |
| `meters` | meter configurations `{index, cir or cir_inc, eir or eir_inc, cbs, ebs, cf, cm}` (section 8) |
| `port_meter` | PORT_METER of each port, `{"p": {index, per_class}}` |
| `yellow_limit` | YELLOW_LIMIT of each port in cells, `{"p": cells}` |

Every flow set that a frame of the case can look up is written in full, unused ways invalid, and
every rule of every reachable group is written, so the result never depends on table contents left
from before.

A flow entry may carry a label stack in `labels`, a list of up to three `{value, tc}` objects with
label 0 outermost, and a label TTL in `label_ttl` (0 to 255). Whatever is left out is zero. The rule
fields `label_count`, `label_ttl_copy`, `label_multicast` and `label_refuse` decide which copies get
the labels. A case that sets any of these must carry the tag `mpls`. In such a case every flow entry
is written through TBL_DATA0 to TBL_DATA7, including those without labels, because the data
registers keep their values between commands. Every other case writes TBL_DATA0 to TBL_DATA4 only,
as release 1.0 did, and rules are written through TBL_DATA0 to TBL_DATA4 in both. For example:

```json
"flows": [{"vid": 1, "dmac": "02:00:00:00:00:05", "mask": [5], "group": 3,
           "labels": [{"value": 1000, "tc": 5}, {"value": 2000}], "label_ttl": 64}],
"rules": [{"group": 3, "port": 5, "label_count": 2, "label_ttl_copy": 1, "label_refuse": 1}]
```

## 4 Traffic steps

The steps are given in the following table. `port` may be replaced by `ports` (a list, or `"all"`).

| Step | Argument | Stimulus |
|---|---|---|
| `frame` | builder, see section 5 | one `frame` line a frame |
| `wait` | ns | `wait` |
| `idle` | ns | `idle`, a barrier: all earlier traffic is finished |
| `ipg`, `ppm`, `hold_rx` | `{port, bytes}` or `{port, value}` | the same command |
| `link` | `{port, state: up or down, release, tx_release}` | `link`, then a poll of LINK_STATUS until the port follows |
| `rxclk` | `{port, state: stop or run, release, tx_release}` | `rxclk`, then a poll of LINK_STATUS until the port follows |
| `port_enable` | mask, or `{mask, release, tx_release}` | PORT_ENABLE write, then a poll of LINK_STATUS |
| `set_port` | `{port, <port setting>}` | writes of the port registers |
| `inject` | `{target, double}` | ERR_INJECT write; target `payload`, `headroom0`, `headroom1`, `link`, `ftable` |
| `rd` | `{addr, label, expect}` | `rd`; expect is a value, `[lo, hi]`, `{mask, value}` or `{fields: [[lsb, width, lo, hi], ...]}` |
| `write` | `{addr, value}` | `cfg`; registers with a step of their own, and those that change ports or tables, are refused |
| `poll` | `{addr, mask, value, timeout}` | `poll` |
| `table` | `{flow: <flow entry>}` or `{rule: {group, port, <rule_t field>: value}}`, either with an optional `words` list, or `{read: {flow: {vid, dmac, way}}}` or `{read: {rule: {group, port}}}`; the meter steps of section 8 | the data words, TBL_ADDR, TBL_CMD = 2 and the busy poll of TBL_CMD, as in the configuration, or for a read TBL_ADDR, TBL_CMD = 1 and the busy poll |
| `counters` | label prefix | `idle 20000`, then reads of every counter and state register (DROP_NON_IP only with the tag `mpls`, DROP_YELLOW and the meter counters only with the tag `meter`) |
| `core_reset` | `true` or `{mid_traffic, during, first, release}` | CONTROL writes, STATUS poll, port registers again |
| `board_reset` | `true` or `{mid_traffic, first, release}` | `reset`, then the prologue again with the tables |

A `table` step writes one flow entry or one whole rule while frames may be in flight, through the
same registers as the configuration (a flow entry through TBL_DATA0 to TBL_DATA7 in a case tagged
`mpls`, else TBL_DATA0 to TBL_DATA4, and a rule through TBL_DATA0 to TBL_DATA4). A flow entry takes
the entry of the same VID and DMAC, or the way given in `way`, or else the lowest free way of its
set. A rule names one port, and the fields that it leaves out are zero. The sets and the rule groups
that table steps name are written in full at the start, like those of the configuration. How the
model treats the copies that meet a write is given in section 6.

The model keeps the eight data words as the design does. Every access to them updates its copy, a
read step replaces all eight with the entry read (a rule read leaves TBL_DATA5 to TBL_DATA7 at 0),
and a core or board reset clears them. A write step with `words` writes only the listed data words
of its entry (0, 1, 2, 5, 6 and 7 for a flow entry, 0 to 4 for a rule), and an empty list issues the
command alone. The entry written is then whatever the data words hold at the command, so a flow
written with `"words": [0, 1, 2]` takes the stack that an earlier write, `write` step or read left
in TBL_DATA5 to TBL_DATA7. Every field that such a step names must match the data words, or the
model refuses the case. A read step names a flow entry by its VID, DMAC and optional way, or a rule
by its group and port, and the case checks the words with `rd` steps.

A `core_reset` or `board_reset` without `mid_traffic` first waits for idle and reads every counter
with the prefix `eN.` (N counts the resets). A mid-traffic reset makes every frame of the current
segment timing-dependent, and the model checks that no such frame can still arrive after the reset
ends. The accesses listed in `during` (`rd`, `write`, `poll`, `wait`) are placed between the two
CONTROL writes, and those in `first` right after STATUS.CORE_READY reads 1, before any other access.
After a board reset the free-cell check is taken against a new base read, `bN.free_start`.

A `release` lands one access in a chosen cycle after a reset ends, and the testbench checks from the
design's own reset signals that it came in exactly that cycle (Top-Level Testbench, section 5). In
`board_reset` and `core_reset` it holds one `rd` or `write` and an optional `cycle`, 1 by default. In
`port_enable`, `link` and `rxclk` it lists frame steps, one a port, each with an optional `cycle`,
and `tx_release` lists ports whose first copy offered to the TX FIFO after the port reset is measured.
The landings are given in the following table. Cycle 1 is the first cycle after the reset ends.

| Landing | Placed | Cycle counted in |
|---|---|---|
| `board_reset` release | access after `reset`, its chip select first sampled in the cycle | `reg_clk` after `reg_rst` ends |
| `core_reset` release | access after the CONTROL write of 0, its request at the bridge in the cycle | `reg_clk` from the first in which the bridge passes requests to the core, cycle 0 being the last refused |
| `release` frame | frame held until its first preamble nibble is sampled in the cycle | `rx_clk` of the port after its `rx_rst` ends |
| `tx_release` port | check only, a copy must be queued when the TX FIFO core side leaves reset | `core_clk` after that release |

A port step with landings must bring those ports out of port reset, and a landed frame's PHY must be
idle. A landed frame is expected whole, except that one placed in cycle 0 or earlier starts while its
port is still in reset and is timing-dependent. Every landing gives a `land` line in the result,
which the comparator requires with its cycle, or with cycle 2 or later for `tx_release`.

## 5 Frame builders

A frame is built from the keys of the following table. `len` is the length with FCS.

| Key | Content |
|---|---|
| `eth` | `dst`, `src`, `type` (innermost EtherType; 0x8847 with `mpls`, 0x0800 with `ipv4`, 0x86DD with `ipv6`, 0x0806 with `arp`, 0x88B5 otherwise) |
| `vlan` | list of tags, outermost first: `tpid` (0x8100), `pcp`, `dei`, `vid`, or `tci` |
| `mpls` | received label stack after the EtherType, outermost first: `value`, `tc` (0), `ttl` (64), `s` (1 on the last label only) |
| `ipv4` | `ttl`, `proto`, `src`, `dst`, `ihl`, `version`, `tos`, `checksum` (`auto` or a value) |
| `ipv6` | `hop_limit` (64), `next_header` (17), `src`, `dst`, `traffic_class`, `flow_label`, `version` |
| `arp` | `op` (1), `sha` (the source MAC), `spa`, `tha`, `tpa` |
| `payload` | hex bytes after the headers; the rest up to `len` is the serial pattern |
| `len` | value, list (one frame each), or `{min, max}` drawn from a generator seeded by `seed` |
| `pause` | MAC control frame to 01-80-C2-00-00-01 with these quanta; `opcode` 1 by default |
| `hex` | raw frame bytes without FCS, instead of the builder |
| `flags` | `good`, `badfcs` or `nofcs`, optionally with `rxer` |
| `repeat` | number of copies of the step |

A frame takes at most one of `ipv4`, `ipv6` and `arp`, placed after the label stack when `mpls` is
given, and an unknown key is refused. A third tag in `vlan` is not parsed as a tag, so its TPID
stands where the EtherType is expected. A value given as `{"by_port": [...]}` is taken from the list
by ingress port. An MPLS frame that carries an IPv4 packet is built as follows:

```json
{"frame": {"port": 0, "eth": {"dst": "02:00:00:00:00:05", "type": "0x8848"},
           "mpls": [{"value": 77, "tc": 1, "ttl": 33}, {"value": 78, "ttl": 3}],
           "ipv4": {"ttl": 9}, "len": 128}}
```

## 6 Timing and reconciliation

The model keeps each time as an interval. A register access takes 4 to 50 µs of SPI time, and a
poll up to its timeout. A frame occupies its PHY for preamble, frame and gap, with clocks within
200 ppm, so the receive clocks and the reference may each be offset by up to 100 ppm. An `idle`
step starts a new segment in which all earlier copies are retired. A port-state change counts from
its command to the end of its poll.

Within one port and class, the comparator requires the model's order between two frames of one
ingress port, between frames of different segments, and between frames of different ingress ports
whose arrivals are more than 2 µs apart. Other pairs may come in either order.

A `set_port` in mid-traffic takes effect, for the frames whose admission may fall within its
writes, under either setting. A raised headroom quota written while the side may hold copies can
stay unapplied for the rest of the segment, as the specification allows, so the model then keeps
every earlier quota of the segment possible. A change of an ingress setting that a frame in flight
may see is refused. A `counters` snapshot covers the segments of its reset epoch that ended before
it, so several snapshots may be taken between resets.

A table write takes effect at some time between the start of its TBL_CMD write and the end of its
busy poll. A frame looks up its flow entry between its first byte and its commit. Admission takes
the TTL-edit and refusal bits of the rule at the commit, and the engine reads the whole rule once
between the commit and the copy's first byte on the wire. Where one of these may fall on either side
of a write, the model expects the copy under each table that it can see. The stack comes from the
whole old or the whole new flow entry, the edit from the whole old or the whole new rule, and the
two can come from different writes. The admission of a copy never sees an older table than its
lookup, nor its edit an older one than its admission. The comparator accepts any one of these
outcomes. It also requires the copies of one frame to carry the stack of one lookup, and no frame of
an ingress port, nor any copy from it to one egress port, to show an older table than the frame
before it. A copy that one of the tables refuses may be missing and counted in DROP_TTL or
DROP_NON_IP. These copies are timing-dependent, so the case must carry the tag `congested`. A copy
whose lookup, admission and edit all end before the write can land is exact, and so are the copies
of frames sent after the step or in other segments. The model refuses a write that changes the hit
or the mask of a frame that may look it up, and an error injection into a frame whose copies meet a
table write.

A timing-dependent copy may be missing. On each egress port, TX_FRAMES less TX_FIFO_FLUSHED must
equal the frames seen whole, and the missing copies of frames known to be received must be
accounted for by DROP_DOWN, DROP_TTL, DROP_LIMIT, DROP_QUOTA, DRAINED, TX_FLUSHED,
TX_FIFO_FLUSHED and, with the tag `mpls`, DROP_NON_IP above their definite counts, and that excess
may not be larger than all missing copies. On each ingress port, RX_FRAMES above its definite count must lie between the
timing-dependent frames seen at egress and those that were not counted lost. A port that goes down
in a case may show one truncated frame with a bad FCS per lost copy, and TX_FIFO_FLUSHED must count
each. Its TX_OCTETS and TX_BAD may then exceed those of the frames seen whole by the flushed copies.
Outside those rules a missing, extra, reordered or altered frame, an unparsed result line, a missing
read or an empty result is a failure.

Every link loss, receive clock stop and port disable of a case is also timed by the testbench, from
its command to the last held cell freed (Top-Level Testbench, section 6), and a case fails when a
drain takes longer than 10 ms or cannot be timed.

## 7 Error injection

The armed error goes into the next write of the target memory after the `inject` step, which the
model takes to be the next good frame of the script. For the payload store this is beat 0 of the
frame, which is read only by copies with an original header of 14 bytes. A headroom error is
predicted exactly only in a new header of 34 to 46 bytes, whose three beats are all read. A link
error lands in the head cell's link of a frame of two or more cells, or, for a one-cell frame, in
the free-list link written when the frame is released. A double payload or headroom error may
flip up to two bits of the copy, which is sent with an inverted FCS.

## 8 Metered cases

### 8.1 Configuration

A case that configures a meter, gives a flow entry or a port a meter field, sets YELLOW_LIMIT or has
a meter table step must carry the tag `meter` and exactly one of `meter-short` (CI) and `meter-long`,
and neither `short` nor `long`. Its colors are known only from the update cycles of a simulation,
so it runs under `tb/top/run_meter_case.py`, and the release runner fails it.

The keys of a meter are given in the following table. A rate in b/s is converted to its increment
as the specification gives (Eight-Port Access Switch Data Plane, section 13.3). A configuration below the minimum burst
sizes is refused when the case is loaded.

| Key | Content |
|---|---|
| `index` | meter number, 0 to 255 |
| `cir`, `eir` | committed and excess rate in b/s, or instead `cir_inc`, `eir_inc` in tokens a sweep period |
| `cbs`, `ebs` | burst sizes in bytes, 0 by default |
| `cf`, `cm` | coupling flag and color mode (1 = color-aware), 0 by default |

The meters are written with table code 3 ahead of the flow table, at the start and after every
board reset, and each write is followed by a read of TBL_CMD that expects ERROR clear. A flow entry
with `"meter": {"index": m, "per_class": 0 or 1}` is written with table code 2 and its meter field
in TBL_DATA3, and every other flow entry with code 0. A metered case writes every flow entry through
TBL_DATA0 to TBL_DATA7. PORT_METER and YELLOW_LIMIT are written with the other port registers
whenever they differ from their reset values, and a `set_port` step may change them with the keys
`port_meter` and `yellow_limit`. The prologue also reads BW_PROFILES. A VLAN tag of a frame takes a
`dei` bit (section 5), which is the input color of a color-aware meter.

### 8.2 Table steps

The meter steps are given in the following table.

| Step | Stimulus and expectation |
|---|---|
| `{table: {meter: {<meter keys>, expect_error: 1}}}` | configuration write with code 3, busy poll, and a read of TBL_CMD (`stepN.meterM.cmd`) that expects ERROR set with `expect_error` and clear without; the model refuses a step whose `expect_error` disagrees with the minimum sizes |
| `{table: {read: {meter: m, label}}}` | configuration read with code 3, then reads of TBL_DATA0 to TBL_DATA7 as `LABEL.DATA0` to `LABEL.DATA7`, each exact |
| `{table: {read: {meter_counters: m, clear: 0 or 1, label}}}` | counter snapshot with code 4, or 5 with `clear`, then the eight data words as above |
| `{table: {flow: <flow entry>, code: 0 or 2}}` | flow write with the code given, by default 2 with a meter field and 0 without; code 0 stores the field disabled |
| `{table: {read: {flow: {vid, dmac, way}, code: 0 or 2}}}` | flow read with the code given, 0 by default, after which TBL_DATA3 holds the field with code 2 and 0 with code 0 |

The label of a meter read is `stepN.meterM` by default, N being the number of the expanded step. A
meter read leaves data words whose values depend on the update cycles, so a later write step that
takes a word it does not write from them is refused. Every snapshot of a metered case (a `counters`
step, the end of the case and a reset without `mid_traffic`) also reads DROP_YELLOW of every port and
the counters of every configured meter with code 4, as `PREFIXmeterM.DATA0` to `PREFIXmeterM.DATA7`.

### 8.3 Update cycles

The monitor `tb/top/meter_monitor.sv` is bound into the meter unit and into `switch_top` and prints
the lines of the following table on standard output. A cycle is counted from the core reset release,
the first cycle with `rst` low being cycle 0, so it equals the meter's sweep position modulo 512.
Each time is in ns, taken at the rising `core_clk` edge that ends the cycle.

| Line | Printed |
|---|---|
| `meter reset T` | at each core reset release, in cycle 0 |
| `meter ready T` | at the end of cycle 511, the last of the start-up sweep |
| `meter op CYCLE KIND PORT INDEX BYTES DEI T` | for each frame update (`frame`) or host operation (`cfg_write`, `cfg_read`, `cnt_read`, `cnt_clear`) in stage 0 of the meter pipeline; refills and start-up slots are not printed, and the port, bytes and DEI of a host operation are those left in the stage registers |
| `meter end PORT T` | for each frame end at the receive pins, T being the falling RXC edge that samples the last nibble before RX_CTL is seen low |
| `meter final issue RELEASES OPERATIONS` and `meter final rx PORT ENDS` | at the end of the simulation, with the counts of the lines above |
| `meter error ...` | the sweep position differs from the cycle count |

The runner fails the case on any other line, on a count that differs from the lines, and on a
missing final line. The model then runs twice. The first run gives the stimulus and the meter
commands in issue order. The monitored operations are replayed through the sweep meter of the model
in cycle order, each core reset epoch from its release, and the host operations of each epoch must
be the model's commands in order, of the same kind and meter. The second run takes the colors. The
metered frames of each ingress port take that port's updates in order, and the meter index, B and
DEI of each must agree. A frame whose reception is timing-dependent takes the next update only when
they agree, and is otherwise taken as lost before the meter. A metered frame without its update, an
update that no frame takes, and a command that never reached the meter fail the case.

Each update is then checked against the latency bound of the specification (Eight-Port Access
Switch Data Plane, section 13.9). The frame ends of a port are matched in order with its `frame` and
`hold_rx` lines, and for each frame D(f) is computed from its end, the `meter ready` time of its
epoch, and the drain charge of the frames of its port before it. An update later than D(f) + 2.0 us, earlier than its frame's
end, or of a frame whose end was not seen fails the case. The runner reports the worst update
latency from the frame end and the least margin to the bound.

### 8.4 Timing

A color is exact once its update cycle is known, but the YELLOW_LIMIT check of a yellow copy, like
DROP_LIMIT, depends on the cells held by its egress port at admission. The model keeps the held
cells as an interval, so a yellow copy whose check may go either way is timing-dependent, counted
as a possible DROP_YELLOW, and its case must carry the tag `congested`. A YELLOW_LIMIT of 0 refuses
every yellow copy, and one at its reset value refuses none, whatever the timing. The first model run,
which writes the stimulus, takes every metered frame as green, so it admits at least as many
copies as the second run. A case whose egress limits or quotas become timing-dependent with all
frames green must carry the tag `congested` even when its red frames would relieve them. An error
injection into a red frame is refused.

On the synthesized netlist, which has no monitor, the updates are taken in the order of the steps.
The case must then have CIR = EIR = 0 on every meter, one ingress port a meter, no frame that may be
lost before its meter, and no meter command on a meter whose frames may still be in flight. The
latency is not checked there.

## 9 Service OAM cases

### 9.1 Configuration

A case with the configuration key `oam` or an OAM step carries the tag `oam` and exactly one of
`oam-short` (CI) and `oam-long`, and neither `short` nor `long`. It runs under
`tb/top/run_oam_case.py` only. A case with meters may carry `meter` as well, without `meter-short`
and `meter-long`. Its colors then follow the meter monitor of the same run, as in section 8.3, and
the OAM checks take the expectation of the second model run. The keys of `oam` are given in the
following table.

| Key | Content |
|---|---|
| `mac` | OAM_MAC of each port, `{"p": MAC}` |
| `trap` | TRAP_CFG of each port, `{"p": ["slow", "lldp"]}` |
| `local_cell_limit` | LOCAL_CELL_LIMIT, 64 by default |
| `meps` | local MEPs `{index, port, vid, mel, mepid, interval, pcp, tpid, rdi, enable, maid}`; `rdi` is `auto` (the default), 0 or 1, `vid` 0 is a port MEP on untagged frames |
| `remotes` | remote MEP entries `{index, mep, mepid, enable}` |
| `peers` | remote MEPs played at the pins, by name: `{port, vid, tpid, pcp, mel, mepid, maid, interval, rdi, port_status, if_status, src, dst, seq, seq_step, period_ns, first_tlv, tlvs, end}` |

A MAID is given as hex, as `{"icc": 13 characters}` (an ICC-based MEG ID of ITU-T Y.1731), or as
`{"ma": name}` or `{"md": name, "ma": name}` (character strings of IEEE 802.1Q). The prologue
reads OAM_FEATURES, writes TRAP_CFG and OAM_MAC with the port registers, and after the flow table
and the rules writes every MAID, every remote entry and then every MEP, so that a MEP starts to
send with its remote entries in place. TRAP_CFG and OAM_MAC are written again after a board reset
but not after a core reset, which keeps them.

A frame builder may hold `ccm` (`mel`, `mepid`, `maid`, `interval`, `rdi`, `seq`, `port_status`,
`if_status`, `first_tlv`, `tlvs`, `end`, `opcode`) or `cfm` (`mel`, `opcode`, `flags`,
`first_tlv`, `body`) in place of a payload. The frame then carries EtherType 0x8902 behind its
tags and goes by default to the class 1 group address of its level. A peer's CCM is the same frame
built from the peer's settings and its running sequence number. A Port Status or Interface Status
value of `null` leaves its TLV out.

### 9.2 Steps

The OAM steps are given in the following table.

| Step | Stimulus and expectation |
|---|---|
| `play` | `{ns, label, peers: {name: windows}, steps: [[ns, step], ...]}`: a timeline from a `mark`, each item placed by `at NS`. A window `[from, to]` or `{from, to, <peer settings>}` sends the peer's CCMs from `from` at its interval (or `period_ns`) while before `to`; `seq` in a window restarts its sequence number. A timed step may be any step without a poll; the model refuses one that would start before the previous step's SPI transfers end |
| `host_rx` | `{label, mode, extra}`: `hostrx`, which reads HOST_RX_INFO, the oldest frame's words through the window (`burst`, `single`, or a list of burst lengths with the rest as one burst) with `extra` words past its end, and writes HOST_RX_CMD = 1 |
| `host_tx` | `{label, mask, frame, mode, timeout, wait}`: the frame's words into HOST_TX_WINDOW (modes as above, as burst or single writes), HOST_TX_CMD, then with `wait` a poll of HOST_TX_STATUS.DONE and a read of HOST_TX_STATUS as `label` |
| `oam_table` | `{mep: <MEP>}`, `{remote: <entry>}`, `{maid: {mep, maid}}` or `{read: {mep, maid or remote: index, label}}` with table codes 6, 7 and 8; a read gives `LABEL.DATA0` onwards |
| `burst_read` | `{addr, words, label, extra_bits}`: `brd`, the words in one result line |
| `burst_write` | `{addr, words, cut_bits}`: `bwr`, or `bwr_cut` when `cut_bits` ends inside the last word; OAM registers and SCRATCH only |
| `pin` | `{label, expect}`: the level of `irq_n`, 0 or 1 |
| `cable` | `{from, to, state}`: `cable`, so that the CFM frames sent on port `from` enter port `to` while `state` is `on`; such a port may trap no frame of the stimulus |

A `rd` of an OAM register, of CORE_IRQ_STATUS or of port counters 22 to 27 without `expect` is
decided by the runner, and one with `expect` is checked both ways. Every snapshot of an OAM case also
reads port counters 22 to 28, counter 28 (CFM_FILTERED) against the model of the data path. A `write`
may set TRAP_CFG, OAM_MAC, CORE_IRQ_STATUS, CORE_IRQ_ENABLE and the OAM registers. A trapped frame
takes no copy, and a CFM frame forwarded as data takes no copy to a port on which an enabled MEP of
its outer VID stands at or above its level, which counts in CFM_FILTERED.

### 9.3 Monitor and checks

The monitor `tb/top/oam_monitor.sv` is bound into `core_regs`, `oam`, `oam_rx`, `local_port`,
`admission_core`, every `tx_insert` and every `tx_mac`, and prints the lines of the following
table. The meter monitor of section 8.3 is bound in the same build, and its lines are used only by
a case tagged `meter`. Cycles count
from the core reset release as in section 8.3, and each line ends with the time in ns of the rising
`core_clk` edge that ends its cycle.

| Line | Printed |
|---|---|
| `oam release bus T`, `oam release unit T` | at each core reset release, by the register block and the OAM unit |
| `oam bus CYCLE R or W ADDR DATA T` | each access that reaches the core registers, at its answer, with the cycle of its request |
| `oam port CYCLE MASK T` | `port_down` at the release and at each change |
| `oam tick CYCLE T` | each tick of the OAM unit |
| `oam tbl CYCLE CODE INDEX R or W DATA T` | each OAM table operation that the unit takes, DATA holding TBL_DATA7 to TBL_DATA0 |
| `oam ccm FIRST LAST PORT CLASS VID ERR LENGTH HEX T`, `oam host ...` | each frame that the local reader hands to the receiver or to the host receive buffer, from its first to its last beat |
| `oam queue CYCLE PORT CLASS LENGTH QUEUE T` | each trapped frame entering a local queue |
| `oam room CYCLE PORT QUEUE ROOM T` | each trapped frame that admission decides, in the cycle after it sampled the room of the frame's queue |
| `oam freed CYCLE PORT QUEUE T` | each frame that the local reader releases, after which it no longer counts against its queue |
| `oam grant FIRST LAST PORT LENGTH HEX T` | each frame that the OAM unit gives to a port, from its grant to its eof word on the stream |
| `oam ev CYCLE NAME MASK T`, `oam irq CYCLE NAME T` | the per-port events (`ccm_rx`, `host_rx_drop`, `host_skip`, `ccm_drop`, `ccm_replace`, `trap_ccm_drop`, `trap_host_drop`) and interrupt pulses |
| `oam status CYCLE MEP DEFECTS T` | each change of a MEP's five defects in the receiver |
| `oam tx PATH T` | an OAM frame written whole into a TX FIFO by the insertion point of that instance path, whose generate index is the port |
| `oam pause PATH STATE T` | each change of the PAUSE state of the TX MAC of that instance path |
| `oam final ...` | the counts of the lines above, and the time at the end of the run |

The runner fails the case on an unparsed line, a count that differs from the lines, a missing final
line or monitor, and ticks that are not 78,125 cycles apart from cycle 0. It pairs each stimulus
access at 0x0100 and above with the bus access of the monitor, a poll with its reads up to the first
that meets its condition. A burst read of N words must issue N + 2 reads at consecutive addresses,
the last two for words that the host never clocks out, and every value seen at the pins must be the
one on the bus. It then replays the OAM model (`model/oam.py`) over each core reset epoch: port
states, register writes, table operations, trapped frames entering or refused by the local queues,
CCMs reaching the receiver and host frames taken by the ports, each at its monitored cycle. A
trapped frame is decided in the cycle in which admission sampled the room, and a frame counts
against its queue until the cycle after its release, so the queue limits replay exactly under a
flood. A frame that the model traps and that surely reached the core must enter a local queue or be
refused there. A CCM is taken by the model 96 cycles after its last beat, one pass of the receiver.
A host frame given to a port is decided three cycles before its first word on the stream, where
the 1 ms skip rule is judged, and sets its sent bit four cycles after its eof word.

Every bus read of an OAM register, of TBL_DATA after an OAM table read, of CORE_IRQ_STATUS and of
port counters 22 to 27 must equal the model's value at its cycle, or at 16 cycles before or after
it. Each defect change of the design must be the model's next change of that MEP with the same
defects, within 64 cycles of the model's for a change of the tick's sweep, and from 96 cycles before
to 600 after for a change that a CCM makes, since up to four CCMs may wait in the receiver. The
interrupt pulses must follow the model's, a host frame's up to 4,000 cycles and the end of a host
transmission up to 8 cycles later than the model's. The frames entering the host receive buffer
must be the model's in order.

A frame that the OAM unit gives to a port is the host frame when it equals the frame pending for
that port, and otherwise a CCM, which must be the model's next CCM of that port, byte for byte.
CCMs of the model that a port is never given must be accounted for by `ccm_drop` and `ccm_replace`
events of the port beyond the CCMs due while it is down. The OAM frames of each port form a stream
of their own in the order in which the port is given them. A tx line equal to the next one (or one
of the next eight, the skipped ones then missing) is taken from the port's lines, and its first
preamble byte must leave no earlier than the CCM's due time, or the host frame's grant, and at most
59.6 us after it (specification, section 4.5). While the port's TX MAC is paused the bound does not
hold, so it then counts from the end of the pause. A frame given to a port more than 59.6 us before
the end of the run that never left fails the case. A port reset (a port going down, or a core
reset) discards the frames given to its port that have not left, and one cut in transmission shows
its first bytes with a bad FCS, which is taken as that OAM frame from 12 bytes on. TX_FIFO_FLUSHED
counts these OAM frames with the data copies, so each counter snapshot's TX_FIFO_FLUSHED is reduced
by the OAM frames written into the TX FIFO and not sent whole before each reset of its port, and
must hold at least that many. The remaining lines and reads go to the comparator of section 6 as the
data path.

A frame that a cable passes on is followed in the result by a line `cable P Q`. The runner gives
each trapped frame of the receiving port the next such frame sent less than 20 us before it, and
counts it in RX_FRAMES and RX_OCTETS of that port. One sent within 100 us of a core reset release,
while the free lists are still built, may find no cell and counts in RX_NO_CELL, and any other that
never reaches the local queues fails the case.

`run_oam_case.py --self-test` runs a built-in case, then checks changed copies of its files: a CCM
100 us late, a CCM missing, a wrong byte in a CCM, two data frames of one port swapped, a defect
change one tick late, a MEP_STATUS read off by one, the end of a PAUSE that held a CCM moved 1 ms
earlier, a TX_FIFO_FLUSHED one short of the CCM that a port reset discarded, and a trapped CCM that
never entered the CCM queue must each fail.

## 10 Case list

The cases are given in the following table.

| Case | Tags | Shows |
|---|---|---|
| unicast_pairs | short | unicast between every pair of ports |
| flood_edits | short | broadcast, unknown unicast and multicast floods with a different rule per copy |
| headroom_matrix | short | all 18 reachable (H, H') pairs on both sides at seven lengths |
| cell_beats | short | frame ends on the first and last lanes of the first and last beats of cells 0, 1, 2, 23 |
| cell_beats_all | long | the same for every cell 0 to 23 |
| ttl_rules | short | TTL 0, 1, 2 on unicast and mixed-rule floods, non-IPv4 look-alikes, checksum edges |
| broadcast_release | short | seven copies released together, then whole free lists |
| rx_acceptance | short | FCS, RX_ER, length, PAUSE and MAC control filtering |
| drop_reasons | short | DROP_DOWN, DROP_LIMIT, DROP_QUOTA and RX_NO_COPY without congestion |
| lookup_classes | short | lookup keys, ways, multicast, flood masks and class maps |
| pause_one_port | short | PAUSE on one port, and a long PAUSE ended by zero quanta |
| payload_errors | short | single and double payload-store errors |
| headroom_errors | short | single and double headroom-store errors |
| link_errors | short | single and double link errors in a chain, recovery by core reset |
| link_error_stale_cell | short | double link error in a flood, the readers' end reads of cells holding payload errors move no payload counter |
| cell_exhaustion | short, congested | store exhaustion with RX_NO_CELL counted |
| link_loss_mid_chain | short, congested | link loss in mid-stream on an egress port |
| rxclk_loss_mid_frame | short, congested | receive clock lost in mid-frame |
| r3_link_loss_repeat | long, congested | five link losses with a full queue, then no leak |
| r6_pause_clock_loss | short, congested | clock loss of a paused port, drain within 10 ms |
| r7_free_list_error | short, congested | double error in a free-list link, list retired, recovery |
| r8_resets | short, congested | port reset and core reset in mid-traffic |
| r10_paused_side | short, congested | paused port takes no headroom from its side |
| ttl1_stream | long | 3,000 TTL-1 frames refused with no leak |
| full_64 | long | back-to-back 64-byte frames on all ports |
| full_1526 | long | back-to-back 1,526-byte frames on all ports |
| full_mixed | long | back-to-back mixed lengths up to 1,526 bytes on all ports |
| stuck_rx_ctl | short | a PHY holds RX_CTL high after a preamble and with noise, other ports lose nothing |
| quota_change_traffic | short, congested | quota lowered and raised under traffic, effective quotas in HR_STATE |
| broadcast_release_burst | short | broadcasts and two- to four-copy floods to idle ports, releases in a burst |
| anchor_collision | short, congested | releases appended while the store is exhausted, lists never below one cell |
| headroom_return_race | short, congested | two-copy frames admitted at the edge of a side's headroom pool |
| resets_first_access | short, congested | core, port, receive clock and board resets in mid-traffic, each followed by an access |
| r9_spi_stream | short | back-to-back register writes and read-backs at 12.5 MHz while all ports forward |
| first_cycle_resets | short, congested | an access landed in exactly the first cycle after board, core and every port's receive and transmit resets |
| tx_fifo_link_loss | short, congested | link loss with a full TX FIFO, on a paused and on a congested port, counted in TX_FIFO_FLUSHED |
| drift_full_load | long | receive clocks 100 ppm fast, reference 100 ppm slow, full load for 81 ms, no loss, growth in PORT_STATE |
| label_push_matrix | short, mpls | zero to three labels with zero to two tags out, with and without the TTL edit, in both TTL modes and under both EtherTypes, every H' from 14 to 46 bytes, the end lanes covered over all H' together |
| label_netlist_matrix | short, mpls | H' = 46 on every copy (two tags out, three labels, TTL edit) from H = 26, 30 and 34 on all eight ports, the last byte in every lane and beat of the second cell for each port and H; run on the synthesized netlist too |
| label_mpls_received | short, mpls | received MPLS frames with zero to two tags get S = 0 and the top label's TTL, never a TTL edit or drop |
| label_arp_ipv6_policy | short, mpls | ARP, IPv6, three-tag and look-alike frames sent without labels or refused in DROP_NON_IP, in the order of the admission checks |
| label_flood_stacks | short, mpls | zero to three labels a copy of one frame, and flooded frames never labelled or refused |
| label_many_flows | short, mpls | 200 flows to one port in fifty full sets, each with its own stack |
| label_jumbo_growth | short, mpls | 1,522-byte frames leave as 1,542 bytes with two tags and three labels, nothing lost |
| label_host_write | short, mpls | a stack staged in TBL_DATA5 to TBL_DATA7 without a command, FEATURES, data words cleared by a core reset |
| label_host_table_write | short, mpls, congested | flow entries and rules written in mid-traffic, each copy under the whole old or whole new entry and rule |
| label_pause_loss_errors | short, mpls, congested | label copies under store errors, PAUSE of one port and link loss |
| label_stack_unwritten | short, mpls | flow entries written through TBL_DATA0 to TBL_DATA2 alone take the stack left in TBL_DATA5 to TBL_DATA7 by a write, none after a rule read, the stack of the entry read after a flow-entry read |
| label_table_readback | short, mpls | a flow entry with three labels and rules with every field set read back word for word, unused bits and words read 0 |
| label_full_mixed | long, mpls | mixed lengths with labels on all ports at line rate, ARP copies counted in DROP_NON_IP |
| meter_color_blind | meter, meter-short | a color-blind meter colors a burst at twice its CIR green, then yellow and red, and green again once both buckets refill |
| meter_color_aware | meter, meter-short | untagged, C-tagged and S-tagged frames with either DEI through a color-aware and a color-blind meter, yellow on input never green |
| meter_coupling | meter, meter-short | CF = 0 and 1 with and without EIR, the overflow of C reaching E only with CF = 1 |
| meter_per_class | meter, meter-short | a per-class meter field takes meters 12 to 15 by traffic class through a reversed class map, a field without per-class one meter |
| meter_port_default | meter, meter-short | PORT_METER meters the floods of its port, per class or not, flows with and without a meter, a PORT_METER write in mid-case |
| meter_flow_codes | meter, meter-short, host | a flow written and read with table codes 0 and 2, code 0 storing the field disabled whatever TBL_DATA3 holds |
| meter_yellow_limit | meter, meter-short, congested | yellow copies refused by YELLOW_LIMIT under congestion and counted in DROP_YELLOW, then DROP_YELLOW and DROP_LIMIT under retires |
| meter_dei_mark | meter, meter-short | dei_mark on kept, translated, pushed and popped tags of metered copies, unmetered copies and a port without dei_mark unchanged |
| meter_min_cbs_green | meter, meter-short, review | maximum frames near CIR at the minimum CBS all green, at 1 Gb/s and 100 Mb/s with clocks 200 ppm apart |
| meter_config_refused | meter, meter-short, host | configurations one byte below each minimum refused with nothing changed, writes at the minimum taken |
| meter_counters_traffic | meter, meter-short, host | counter snapshots with and without clear and configuration writes under traffic, each in issue order |
| meter_resets | meter, meter-short, congested, reset | port and core resets in mid-traffic with meters in use, configuration kept, buckets full and counters clear after the core reset |
| meter_eight_ports | meter, meter-short | all eight ports at line rate into one meter, 1,526-byte frames ending together, every update within the latency bound |
| meter_netlist | meter, meter-short, netlist | one meter a port with CIR = EIR = 0, so no timing moves a color, run on the synthesized netlist too |
| meter_full_rate | meter, meter-long, rate | all eight ports at line rate for about 40 ms, each through its own meter from 1 Mb/s to 1 Gb/s with CF and CM mixed |
| oam_ccm_exchange | oam, oam-short | CCMs at 3.33 ms, 10 ms and 100 ms between three local MEPs and peers at the pins, two peers falling silent, loss of continuity entered and left with MEP_CHANGED, MEP_DEFECT and irq_n, RDI sent meanwhile, sequence gaps counted |
| oam_levels | oam, oam-short | CCMs below, at and above two MEP levels on one VID: cross-connect for the lower levels, an error CCM for an unknown MEPID, data above the highest level, CFM_FILTERED at a MEP of level 6 |
| oam_cfm_transparency | oam, oam-short | CFM frames of five opcodes at every level under C-tags, S-tags, two tags and none, trapped only on the MEP's port and VID at or below its level and read back by the host, forwarded byte for byte otherwise, refused at the MEP's port in CFM_FILTERED |
| oam_host_burst | oam, oam-short | LLDP and slow protocol frames up to 1,526 bytes read through the window in bursts of changing length and single reads with words past the frame, host frames sent on port masks from burst and single writes, a burst write cut inside a word |
| oam_rdi_loop | oam, oam-short | two MEPs of the device looped to each other by testbench cables, a 20 ms break in one direction: loss of continuity and RDI at one end, the far end's RDI shown but not echoed at the other, both clear within 3.5 intervals of the heal, and no defect after a core reset with both ends up |
| oam_host_stalled | oam, oam-short | 256 remote MEPs at 3.33 ms on 16 local MEPs stay up while the host reads nothing, trapped LLDP frames and LBMs fill the host receive buffer and the host queue and the rest are counted in TRAP_HOST_DROP, then the host drains the queue through the window |
| oam_cfm_flood | oam, oam-short, congested | CFM frames at line rate on port 0, joined by ports 1 and 2, so that CCMs always wait: the host finds a frame at every read, the excess is counted in TRAP_CCM_DROP and TRAP_HOST_DROP, and the remote MEPs of the other ports lose no CCM |
| oam_pause_skip | oam, oam-short | port 2 held by a refreshed PAUSE: CCMs fill its TX FIFO, later ones replace the older waiting one in CCM_TX_DROP, host frames skip it 1 ms after the command in HOST_TX_SKIP and leave the other ports at once, a minimum frame that fits is granted, and the held frames leave after the pause |
| oam_tx_flush | oam, oam-short, congested | a port reset of a paused port with CCMs, a host frame and data copies in its TX FIFO, each counted in TX_FIFO_FLUSHED |
| oam_resets | oam, oam-short, congested, reset | a port reset with a CCM landed in its first receive cycle, a core reset in mid-traffic with frames in both local queues and a window read landed in the first bridged cycle, OAM_MAC and TRAP_CFG kept, a quiet core reset with a MEP_STATUS read landed so, free lists whole |
| oam_ccm_burst | oam, oam-short | 16 tagged CCMs back to back on port 0 at every 3.33 ms interval, for remote entries in the last key rows, none refused and no defect |
| oam_host_tx_mask | oam, oam-short, congested | a down port skipped and counted at once, the other ports sent, HOST_TX_STATUS, HOST_TX_DONE and irq_n; refused commands set ERROR alone; a paused port skipped when its link goes down |
| oam_trap_meter | oam, oam-short, meter | trapped LLDP and slow protocol frames under PORT_METER and trapped CCMs of a metered flow take no token, the data and forwarded CFM frames of both meters colored as without traps |
| oam_loc | oam, oam-short | loss of continuity at 3.33 and 10 ms entered and left with MEP_CHANGED, MEP_DEFECT and irq_n, the interrupt enabled late |
| oam_defects | oam, oam-short | every defect and pairs of them with their MEP_STATUS priority |
| oam_table_writes | oam, oam-short | MEP, MAID and remote table writes while looped MEPs exchange CCMs |
| oam_trap_classes | oam, oam-short | slow protocol and LLDP frames trapped per TRAP_CFG bit and port, tagged ones forwarded |
| oam_mac_status_sites | oam, oam-short | three remote MEPs, Port Status blocked from one site and then from all three (review S10) |
| oam_defect_intervals | oam, oam-short | cross-connect CCMs at 1 s and error CCMs at 10 ms reaching a MEP at 3.33 ms, and a MEP with interval code 0 (review S11) |
| oam_level_leak | oam, oam-short | CFM below a MEP's level filtered at the MEP's egress ports and counted in CFM_FILTERED (review S13) |

The label, meter and OAM cases are written by their generators in `tests/cases/generators/`, one script a
case, and `python3 tests/cases/generators/check.py` regenerates them and fails on any difference from
the committed files.

The design-review findings are covered as follows: R1 by full_1526, R2 by ttl_rules and ttl1_stream,
R3 by r3_link_loss_repeat, R4 by broadcast_release and broadcast_release_burst, R6 by
r6_pause_clock_loss, R7 by link_errors and r7_free_list_error, R8 by r8_resets, resets_first_access
and first_cycle_resets, R9 by r9_spi_stream, R10 by r10_paused_side, C2 by stuck_rx_ctl, C3 by
anchor_collision, C5 by quota_change_traffic, F4 by drift_full_load and F7 by headroom_return_race.
The findings of the review of the bandwidth profiles are covered as follows: P1 by
meter_min_cbs_green and meter_config_refused, P2 by label_table_readback and meter_flow_codes, P3 by
label_host_write, P4 by meter_netlist, P6 by label_push_matrix and meter_dei_mark, P7 by
meter_yellow_limit, P8 by meter_resets and P9 by the latency check of every meter case, with
meter_eight_ports. R5 (frame-table width) cannot be shown by a top-level case. The counterexamples
of the cell ownership protocol are covered by broadcast_release_burst, anchor_collision and
headroom_return_race. The fourth, commit_release_adjacent, cannot be reached at top level.
