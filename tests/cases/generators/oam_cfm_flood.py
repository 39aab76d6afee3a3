#!/usr/bin/env python3
# =============================================================================
# oam_cfm_flood.py : generates the case of a port flooding CFM frames
# =============================================================================

import bisect
from fractions import Fraction

from case_json import write

MS = 1_000_000
US = 1_000
INTERVAL_NS = Fraction(4 * 10 ** 9, 1_200)
MEP_STATUS = 0x3000
HOST_RX_INFO = 0x0610
HOST_RX_CMD = 0x0614
HOST_RX_WINDOW = 0x2000
COUNTER = 0x1000
TRAP_CCM_DROP, TRAP_HOST_DROP, CCM_RX = 22, 23, 27
PORTS = 8
LLDP_PORT = 5

# one MEP a port at 3.33 ms and level 5, on untagged frames of port 0 and on
# VID 100 + port elsewhere, each with one remote MEP; the remote MEP of port 0
# is the far end that floods
VIDS = [0] + [100 + port for port in range(1, PORTS)]
MEPS = [{"index": port, "port": port, "vid": VIDS[port], "mel": 5, "mepid": 10 + port, "interval": 1,
         "maid": {"icc": f"JVLFLOOD{port:05d}"}} for port in range(PORTS)]
REMOTES = [{"index": port, "mep": port, "mepid": 200 + port} for port in range(PORTS)]
PEERS = {f"far{port}": {"port": port, "vid": VIDS[port], "mel": 5, "mepid": 200 + port, "interval": 1,
                        "maid": MEPS[port]["maid"]} for port in range(PORTS)}
WINDOW_START = {f"far{port}": port * 400 * US for port in range(1, PORTS)}

# The flood: port 0 at line rate from 1 to 13 ms in bursts queued at the PHY
# every 500 us, each of runs of 63 untagged CCMs of the far end and one other
# CFM PDU. Ports 1 and 2 flood in the same way with tagged frames from 5 and
# 7 ms, so that the receiver then has CCMs waiting all the time, the frames
# for the host wait behind them, and the CCMs beyond each port's share of the
# CCM queue are refused. The CCMs of a run carry one sequence number, so each
# counts a gap.
FLOODS = {0: (1 * MS, 13 * MS), 1: (5 * MS, 13 * MS), 2: (7 * MS, 13 * MS)}
FLOOD_END, BURST_NS = 13 * MS, 500 * US
RUN_CCMS, RUN_OTHER = 63, 1
OTHER = [(3, 4, "0000000a"), (5, 17, "00000b0001020304050600"), (43, 12, "00000000000000000000000000"),
         (47, 32, "00" * 32)]


def run_ns(port):
    tag = 4 if VIDS[port] else 0
    return (RUN_CCMS * (101 + tag + 20) + RUN_OTHER * (64 + 20)) * 8


def flood_run(port, number):
    """Steps of one run of the flood."""
    vlan = [{"vid": VIDS[port], "pcp": 5}] if VIDS[port] else []
    ccms = {"port": port, "vlan": vlan, "eth": {"src": f"02:00:00:00:f1:{port:02x}"}, "repeat": RUN_CCMS,
            "ccm": {"mel": 5, "mepid": 200 + port, "interval": 1, "seq": 1000 + number, "maid": MEPS[port]["maid"]}}
    opcode, first_tlv, body = OTHER[number % len(OTHER)]
    other = {"port": port, "vlan": vlan, "eth": {"src": f"02:00:00:00:f2:{port:02x}"}, "repeat": RUN_OTHER,
             "cfm": {"mel": 5, "opcode": opcode, "first_tlv": first_tlv, "body": f"{body}{number:06x}00"}}
    return [{"frame": ccms}, {"frame": other}]


class Timeline:
    GUARD = 2 * US

    def __init__(self, busy):
        self.busy = sorted(busy)
        self.steps, self.free = [], 0

    def spi_ns(self, step):
        op, arg = next(iter(step.items()))
        if op == "rd":
            return 64 * 80 + 200
        if op == "write":
            return 56 * 80 + 200
        if op == "burst_read":
            return (32 + 32 * arg["words"]) * 80 + 200
        return 0

    def place(self, at, step, quiet=0):
        """Put the step at the first time from at that no queued frame falls into; return its end.

        With quiet, no frame may be queued in that many ns before the step either.
        """
        at = max(at, self.free)
        length = self.spi_ns(step)
        if length:
            while True:
                clash = next((t for t in self.busy if at - quiet <= t <= at + length + self.GUARD), None)
                if clash is None:
                    break
                at = clash + quiet + 1
        self.steps.append([at, step])
        if not length:
            bisect.insort(self.busy, at)
        self.free = at + length + self.GUARD if length else self.free
        return self.free


# The far ends of ports 1 and 2 send at 3.33 ms until their floods, and every
# flooding far end does so after the floods.
END = 20 * MS
WINDOWS = {name: [[start, END]] for name, start in WINDOW_START.items()}
for port in (1, 2):
    WINDOWS[f"far{port}"] = [[WINDOW_START[f"far{port}"], FLOODS[port][0]]]
for port in FLOODS:
    WINDOWS.setdefault(f"far{port}", []).append([FLOOD_END + 200 * US + port * 400 * US, END])
peer_times = [int(start + k * INTERVAL_NS) for windows in WINDOWS.values() for start, stop in windows
              for k in range(int((stop - start) / INTERVAL_NS) + 2) if start + k * INTERVAL_NS < stop]
bursts = sorted({at for first, last in FLOODS.values() for at in range(first, last, BURST_NS)})
line = Timeline(peer_times + bursts)

number = 0
for at in bursts:
    for port, (first, last) in FLOODS.items():
        if first <= at < last:
            for _ in range(BURST_NS // run_ns(port)):
                for step in flood_run(port, number):
                    line.place(at, step)
                number += 1
FLOOD_FRAMES = number * (RUN_CCMS + RUN_OTHER)


def rd(addr, label, expect=None):
    step = {"addr": f"0x{addr:04X}", "label": label}
    if expect is not None:
        step["expect"] = expect
    return {"rd": step}


def statuses(at, label):
    for m in range(len(MEPS)):
        at = line.place(at, rd(MEP_STATUS + 4 * m, f"{label}.mep{m}", 0))
    return at


# LLDP frames from port 5 for the host, one every 700 us
for k, at in enumerate(range(FLOODS[0][0] + 100 * US, FLOOD_END, 700 * US)):
    line.place(at, {"frame": {"port": LLDP_PORT, "len": 100 + k, "eth": {"dst": "01:80:c2:00:00:0e",
                                                                          "type": "0x88CC"}}})

# The host keeps reading during the flood: every frame it finds is shown.
VALID = {"mask": "0x80000000", "value": "0x80000000"}
at, reads = FLOODS[0][0] + 300 * US, 0
while at < FLOOD_END - 1 * MS:
    at = line.place(at, rd(HOST_RX_INFO, f"host{reads}.info", VALID))
    at = line.place(at, {"burst_read": {"addr": f"0x{HOST_RX_WINDOW:04X}", "words": 32,
                                        "label": f"host{reads}.window"}})
    at = line.place(at, {"write": {"addr": f"0x{HOST_RX_CMD:04X}", "value": "0x1"}})
    reads += 1
    if reads % 8 == 0:
        at = statuses(at, f"flood{reads // 8}")
    at += 100 * US

# After the flood every other port's CCMs were all taken, none refused. A
# counter is read 50 us or more after the last CCM that it counts.
at = statuses(FLOOD_END + 1 * MS, "after")
for port in range(PORTS):
    counter = COUNTER + 0x80 * port
    if port in FLOODS:
        at = line.place(at, rd(counter + 4 * TRAP_CCM_DROP, f"after.p{port}.TRAP_CCM_DROP"))
        at = line.place(at, rd(counter + 4 * TRAP_HOST_DROP, f"after.p{port}.TRAP_HOST_DROP",
                               [1, FLOOD_FRAMES] if port == 0 else None))
        continue
    at = line.place(at, rd(counter + 4 * TRAP_CCM_DROP, f"after.p{port}.TRAP_CCM_DROP", 0))
    at = line.place(at, rd(counter + 4 * CCM_RX, f"after.p{port}.CCM_RX"), quiet=50 * US)
    read_at, start = line.steps[-1][0], WINDOW_START[f"far{port}"]
    line.steps[-1][1]["rd"]["expect"] = sum(1 for k in range(100) if int(start + k * INTERVAL_NS) < read_at)
statuses(END - 1 * MS, "end")

write({
    "name": "oam_cfm_flood",
    "description": "Port 0 receives untagged CFM frames at line rate from 1 to 13 ms, runs of 63 CCMs of its "
                   "remote MEP and one LBM, LTM, LMM or 1DM, for its MEP at level 5, and ports 1 and 2 join with "
                   "tagged ones from 5 and 7 ms. The host, reading all along, finds a frame at every read although "
                   "CCMs always wait, the frames beyond the CCM queue's port shares and the host queue are dropped "
                   "and counted, and the remote MEPs of the other five ports at 3.33 ms lose no CCM and stay up. "
                   "The host then drains the host queue.",
    "tags": ["oam", "oam-short", "congested"],
    "config": {
        "oam": {
            "mac": {str(port): f"02:00:00:00:0a:{port:02x}" for port in range(PORTS)},
            "trap": {str(LLDP_PORT): ["lldp"]},
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": [
        {"play": {"ns": END, "label": "flood", "steps": line.steps,
                  "peers": WINDOWS}},
        {"oam_table": {"read": {"remote": 0, "label": "remote0"}}},
        {"oam_table": {"read": {"remote": 1, "label": "remote1"}}},
        # the host drains what is left, at most 64 frames of the host queue
        # and 7 of the host receive buffer
        *[{"host_rx": {"label": f"drain{k}", "mode": "burst"}} for k in range(72)],
        {"counters": "end."},
    ],
})
