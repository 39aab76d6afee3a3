#!/usr/bin/env python3
# =============================================================================
# oam_host_stalled.py : generates the case of a host that stops reading
# =============================================================================

import random
from fractions import Fraction

from case_json import write

MS = 1_000_000
US = 1_000
INTERVAL_NS = Fraction(4 * 10 ** 9, 1_200)
MEP_STATUS = 0x3000
LOCAL_HOST_STATE = 0x0608
HOST_RX_INFO = 0x0610
HOST_RX_CMD = 0x0614
HOST_RX_COUNT = 0x0618
HOST_RX_WINDOW = 0x2000
TRAP_HOST_DROP = 23

# two MEPs a port at 3.33 ms, one on a C-tagged VID at level 4 and one on
# untagged frames at level 2, each expecting 16 remote MEPs
PORTS = 8
REMOTES_PER_MEP = 16
LLDP_PORTS = (1, 4, 6)


def mep(index):
    port, untagged = divmod(index, 2)
    maid = {"icc": f"JVLSTALL{index:05d}"}
    if untagged:
        return {"index": index, "port": port, "vid": 0, "mel": 2, "mepid": 10 + index, "interval": 1, "maid": maid}
    return {"index": index, "port": port, "vid": 100 + port, "mel": 4, "mepid": 10 + index, "interval": 1,
            "pcp": 7, "maid": maid}


MEPS = [mep(index) for index in range(2 * PORTS)]
REMOTES = [{"index": r, "mep": r // REMOTES_PER_MEP, "mepid": 1000 + r} for r in range(len(MEPS) * REMOTES_PER_MEP)]

# The 32 peers of a port send in eight groups of four back to back, a group
# every eighth of the interval and the ports 10 us apart, so the host reads
# find 330 us of quiet pins after each round of groups.
GROUP = 4
ROUND_NS = INTERVAL_NS / 8
PEERS, WINDOW_START = {}, {}
for remote in REMOTES:
    local = MEPS[remote["mep"]]
    name = f"r{remote['index']}"
    PEERS[name] = {"port": local["port"], "vid": local["vid"], "mel": local["mel"], "mepid": remote["mepid"],
                   "interval": 1, "maid": local["maid"],
                   "src": f"02:00:00:00:{remote['index'] >> 8:02x}:{remote['index'] & 255:02x}"}
    turn = remote["index"] % (2 * REMOTES_PER_MEP)
    WINDOW_START[name] = int(turn // GROUP * ROUND_NS + local["port"] * 10 * US + turn % GROUP * 1200)


# -----------------------------------------------------------------------------
# Timeline: host accesses only where no peer sends
# -----------------------------------------------------------------------------
class Timeline:
    GUARD = 2 * US

    def __init__(self, end, windows):
        self.busy = sorted(int(start + k * INTERVAL_NS) for start in windows
                           for k in range(int((end - start) / INTERVAL_NS) + 2))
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

    def place(self, at, step):
        """Put the step at the first time from at that no peer's CCM falls into; return its end."""
        at = max(at, self.free)
        length = self.spi_ns(step)
        if length:
            while True:
                clash = next((t for t in self.busy if at <= t <= at + length + self.GUARD), None)
                if clash is None:
                    break
                at = clash + 1
        self.steps.append([at, step])
        self.free = at + length + self.GUARD if length else self.free
        return self.free


# -----------------------------------------------------------------------------
# Frames for the host
# -----------------------------------------------------------------------------
def host_frames(count, seed):
    """LLDP frames on the ports that trap them and LBMs to the tagged MEPs, lengths with FCS."""
    rng = random.Random(seed)
    frames = []
    for number in range(count):
        length = rng.choice([64, 65, 96, 128, 129, 160, 200, 256])
        if number % 2:
            port = LLDP_PORTS[number // 2 % len(LLDP_PORTS)]
            step = {"port": port, "len": length, "eth": {"dst": "01:80:c2:00:00:0e", "type": "0x88CC"}}
        else:
            port = number // 2 % PORTS
            step = {"port": port, "len": length, "vlan": [{"vid": 100 + port}],
                    "eth": {"src": f"02:00:00:00:1b:{number:02x}"},
                    "cfm": {"mel": 4, "opcode": 3, "first_tlv": 4, "body": f"{seed:02x}{number:06x}00"}}
        frames.append(step)
    return frames


def words(length):
    return -(-length // 4)


def cells(length):
    return -(-length // 64)


def local_port(frames):
    """Host receive buffer and host queue, with no host read, by the limits of the specification."""
    buffer, queue, drops = [], [], [0] * PORTS
    for step in frames:
        length = step["len"] - 4
        if len(queue) < 64 and sum(cells(n) for _, n in queue) + cells(length) <= 64:
            queue.append((step["port"], length))
        else:
            drops[step["port"]] += 1
        while queue and len(buffer) < 7 and 1024 - sum(words(n) for _, n in buffer) >= words(queue[0][1]) + 1:
            buffer.append(queue.pop(0))
    return buffer, queue, drops


FIRST = host_frames(60, 1)
LATER = host_frames(8, 2)
buffer, queue, drops_first = local_port(FIRST)
_, _, drops_later = local_port(FIRST + LATER)
HELD = buffer + queue
LONGEST = max(words(n) for _, n in HELD)
if sum(drops_first) == 0 or sum(drops_later) != sum(drops_first) + len(LATER):
    raise SystemExit("the host frames must fill the host queue and the later ones must all be dropped")


def rd(addr, label, expect=None):
    step = {"addr": f"0x{addr:04X}", "label": label}
    if expect is not None:
        step["expect"] = expect
    return {"rd": step}


END = 40 * MS
line = Timeline(END, WINDOW_START.values())


def statuses(at, label):
    for m in range(len(MEPS)):
        at = line.place(at, rd(MEP_STATUS + 4 * m, f"{label}.mep{m}", 0))
    return at


def host_state(at, label, frames, held_cells, count, drops):
    at = line.place(at, rd(LOCAL_HOST_STATE, f"{label}.host_queue", frames | held_cells << 16))
    at = line.place(at, rd(HOST_RX_COUNT, f"{label}.rx_count", count))
    for port in range(PORTS):
        at = line.place(at, rd(0x1000 + 0x80 * port + 4 * TRAP_HOST_DROP, f"{label}.p{port}.TRAP_HOST_DROP",
                               drops[port]))
    return at


# the host stops reading while 60 frames arrive, 30 us apart
for number, step in enumerate(FIRST):
    line.place(1 * MS + 30 * US * number, {"frame": step})
held_cells = sum(cells(n) for _, n in queue)
host_state(4 * MS, "full", len(queue), held_cells, len(buffer), drops_first)
statuses(6 * MS, "full")
# more frames while the queue is full, each dropped and counted
for number, step in enumerate(LATER):
    line.place(9 * MS + 40 * US * number, {"frame": step})
host_state(10 * MS, "later", len(queue), held_cells, len(buffer), drops_later)
statuses(14 * MS, "stalled")
statuses(19 * MS, "still")

# The host drains the queue oldest first, each frame through the window in one
# burst as long as the longest held frame, while the peers keep sending.
at = 21 * MS
for number in range(len(HELD) + 1):
    at = line.place(at, rd(HOST_RX_INFO, f"drain{number}.info"))
    at = line.place(at, {"burst_read": {"addr": f"0x{HOST_RX_WINDOW:04X}", "words": LONGEST,
                                        "label": f"drain{number}.window"}})
    at = line.place(at, {"write": {"addr": f"0x{HOST_RX_CMD:04X}", "value": "0x1"}})
at = host_state(at, "drained", 0, 0, 0, drops_later)
statuses(at + 1 * MS, "drained")
statuses(END - 2 * MS, "end")
if line.free > END:
    raise SystemExit("the timeline runs past its end")

traffic = [
    {"play": {"ns": END, "label": "stalled", "steps": line.steps,
              "peers": {name: [[start, END]] for name, start in WINDOW_START.items()}}},
    {"oam_table": {"read": {"remote": 0, "label": "remote0"}}},
    {"oam_table": {"read": {"remote": 255, "label": "remote255"}}},
    {"counters": "end."},
]

write({
    "name": "oam_host_stalled",
    "description": "Sixteen local MEPs at 3.33 ms, two a port, with 256 remote MEPs played at the pins at 3.33 ms. "
                   "The host stops reading while trapped LLDP frames and LBMs fill the host receive buffer and the "
                   "host queue, and the frames that find the queue full are dropped and counted in TRAP_HOST_DROP "
                   "of their ports. No MEP shows a defect meanwhile, and the host then drains the queue through the "
                   "window while the remote MEPs stay up.",
    "tags": ["oam", "oam-short"],
    "config": {
        "oam": {
            "mac": {str(port): f"02:00:00:00:0a:{port:02x}" for port in range(PORTS)},
            "trap": {str(port): ["lldp"] for port in LLDP_PORTS},
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": traffic,
})
