#!/usr/bin/env python3
# =============================================================================
# oam_resets.py : generates the case of core and port resets with OAM traffic
# =============================================================================

from case_json import write

MS = 1_000_000
US = 1_000
MEP_STATUS = 0x3000
TRAP_CFG = 0x0508
OAM_MAC_LO = 0x050C
OAM_MAC_HI = 0x0510
LOCAL_CELL_LIMIT = 0x0600
LOCAL_CCM_STATE = 0x0604
LOCAL_HOST_STATE = 0x0608
HOST_RX_COUNT = 0x0618
HOST_RX_WINDOW = 0x2000
TICK_COUNT = 0x0640
LLDP_PORT = 5
SLOW_PORT = 6
PORTS = 8

# one MEP at 3.33 ms on each of ports 0 to 3, each with a remote MEP that a
# peer plays, and data from port 4 to port 7
MEPS = [{"index": port, "port": port, "vid": 300 + port, "mel": 3, "mepid": 30 + port, "interval": 1,
         "maid": {"icc": f"JVLRESET{port:05d}"}} for port in range(4)]
REMOTES = [{"index": port, "mep": port, "mepid": 130 + port} for port in range(4)]
PEERS = {f"far{port}": {"port": port, "vid": 300 + port, "mel": 3, "mepid": 130 + port, "interval": 1,
                        "maid": MEPS[port]["maid"]} for port in range(4)}
MACS = {port: 0x0200000E0000 | port << 8 | 0x5A for port in range(PORTS)}
TRAPS = {LLDP_PORT: ["lldp"], SLOW_PORT: ["slow"]}


def rd(addr, label, expect=None):
    step = {"addr": f"0x{addr:04X}", "label": label}
    if expect is not None:
        step["expect"] = expect
    return {"rd": step}


def peers(end, offset=0):
    return {name: [[offset + 300 * US * port, end]] for port, name in enumerate(PEERS)}


def host_frames(count, length):
    """Frames for the host on both trapping ports, which no host reads until the end."""
    lldp = {"dst": "01:80:c2:00:00:0e", "type": "0x88CC"}
    slow = {"dst": "01:80:c2:00:00:02", "type": "0x8809"}
    return [{"frame": {"port": LLDP_PORT, "repeat": count, "len": length, "eth": lldp}},
            {"frame": {"port": SLOW_PORT, "repeat": count, "len": length + 8, "eth": slow}}]


def data(count, length):
    return {"frame": {"port": 4, "repeat": count, "len": length, "eth": {"dst": "02:00:00:00:00:07"},
                      "vlan": [{"vid": 1}]}}


def ccm_burst(port, count, sequence):
    """CCMs of a port's far end back to back, which fill the CCM queue for a moment."""
    return {"frame": {"port": port, "repeat": count, "vlan": [{"vid": 300 + port}],
                      "eth": {"src": "02:00:00:00:0f:%02x" % port},
                      "ccm": {"mel": 3, "mepid": 130 + port, "interval": 1, "seq": sequence,
                              "maid": MEPS[port]["maid"]}}}


def statuses(label, at):
    return [[at + 20 * US * m, rd(MEP_STATUS + 4 * m, f"{label}.mep{m}", 0)] for m in range(len(MEPS))]


def kept(label):
    """Registers that a core reset keeps or restores, read before the prologue writes any."""
    steps = []
    for port in (0, 3):
        steps.append(rd(OAM_MAC_LO + 0x20 * port, f"{label}.mac{port}.lo", MACS[port] & 0xFFFFFFFF))
        steps.append(rd(OAM_MAC_HI + 0x20 * port, f"{label}.mac{port}.hi", MACS[port] >> 32))
    for port, kinds in TRAPS.items():
        steps.append(rd(TRAP_CFG + 0x20 * port, f"{label}.trap{port}", int("slow" in kinds) | 2 * int("lldp" in kinds)))
    steps += [rd(LOCAL_CELL_LIMIT, f"{label}.local_cell_limit", 64),
              rd(LOCAL_CCM_STATE, f"{label}.ccm_queue", 0),
              rd(LOCAL_HOST_STATE, f"{label}.host_queue", 0),
              rd(HOST_RX_COUNT, f"{label}.rx_count", 0)]
    return steps


traffic = [
    # peers, data and frames for the host, which stay in the host receive
    # buffer and the host queue
    {"play": {"ns": 8 * MS, "label": "before", "peers": peers(8 * MS),
              "steps": [[1 * MS, step] for step in host_frames(6, 200)] + [[2 * MS, data(40, 512)]]
              + statuses("before", 7 * MS)}},

    # port reset of port 1 while data and CCMs arrive, with a CCM landed in
    # the first receive cycle after it
    data(30, 700),
    ccm_burst(1, 4, 500),
    {"wait": 3000},
    {"port_enable": "0xFD"},
    {"port_enable": {"mask": "0xFF", "release": [{"frame": ccm_burst(1, 1, 600)["frame"], "cycle": 1}]}},
    {"play": {"ns": 6 * MS, "label": "port", "peers": peers(6 * MS),
              "steps": [[1 * MS, step] for step in host_frames(2, 300)] + statuses("port", 5 * MS)}},

    # Core reset just after data, frames for the host and CCMs of three far
    # ends back to back, while both local queues hold frames. A window read lands in the
    # first cycle that the bridge passes, the kept registers are read before
    # the prologue, and an OAM table read follows.
    {"idle": 20000},
    data(20, 300),
    {"wait": 60000},
    *host_frames(1, 100),
    *[ccm_burst(port, 16, 700 + 100 * port) for port in (1, 2, 3)],
    {"wait": 13000},
    {"core_reset": {"mid_traffic": True, "release": {"rd": {"addr": f"0x{HOST_RX_WINDOW:04X}",
                                                            "label": "core.window", "expect": 0}},
                    "first": kept("core")}},
    {"oam_table": {"read": {"mep": 2, "label": "core.mep2"}}},
    {"rd": {"addr": f"0x{TICK_COUNT:04X}", "label": "core.ticks", "expect": [0, 2]}},

    # every remote MEP restarts without loss of continuity, and the CCMs of
    # the MEPs carry the kept source addresses from sequence number 0
    {"play": {"ns": 12 * MS, "label": "after", "peers": peers(12 * MS),
              "steps": [[1 * MS, step] for step in host_frames(3, 150)] + [[2 * MS, data(20, 256)]]
              + statuses("after", 11 * MS)}},

    # a core reset with nothing in flight, a MEP_STATUS read in the first
    # cycle that the bridge passes
    {"core_reset": {"release": {"rd": {"addr": f"0x{MEP_STATUS:04X}", "label": "quiet.first_status", "expect": 0}},
                    "first": kept("quiet")}},
    {"play": {"ns": 6 * MS, "label": "quiet", "peers": peers(6 * MS),
              "steps": [[1 * MS, step] for step in host_frames(2, 120)] + statuses("quiet", 5 * MS)}},

    # the host takes what is left, and the free lists are whole
    *[{"host_rx": {"label": f"drain{k}", "mode": "burst"}} for k in range(6)],
    {"counters": "end"},
]

write({
    "name": "oam_resets",
    "description": "Four MEPs at 3.33 ms with their far ends played at the pins, data, and frames for the host that "
                   "no host reads. A port reset of port 1 in mid-traffic takes a CCM in its first receive cycle. A "
                   "core reset in mid-traffic, with frames in both local queues, takes a window read in the first "
                   "cycle that the bridge passes, keeps OAM_MAC and TRAP_CFG, clears the local queues and restores "
                   "LOCAL_CELL_LIMIT, and the MEPs then send from sequence number 0 without loss of continuity. A "
                   "quiet core reset takes a MEP_STATUS read in that cycle, and the free lists are whole at the end.",
    "tags": ["oam", "oam-short", "congested", "reset"],
    "config": {
        "flows": [{"vid": 1, "dmac": "02:00:00:00:00:07", "mask": [7]}],
        "oam": {
            "mac": {str(port): ":".join(f"{MACS[port] >> 8 * k & 255:02x}" for k in reversed(range(6)))
                    for port in range(PORTS)},
            "trap": {str(port): kinds for port, kinds in TRAPS.items()},
            "local_cell_limit": 100,
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": traffic,
})
