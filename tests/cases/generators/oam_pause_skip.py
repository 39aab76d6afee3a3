#!/usr/bin/env python3
# =============================================================================
# oam_pause_skip.py : generates the case of a port held by PAUSE
# =============================================================================

from case_json import write

MS = 1_000_000
US = 1_000
INTERVAL_NS = 10_000_000 / 3
HOST_TX_STATUS = 0x0624
COUNTER = 0x1000
CCM_TX_DROP, HOST_TX_SKIP = 25, 26
PAUSED = 2
PORTS = 8

# Six MEPs at 3.33 ms on port 2 and one on every other port. They expect no
# remote MEP, so no defect can show.
MEPS = [{"index": m, "port": PAUSED, "vid": 200 + m, "mel": 3, "mepid": 100 + m, "interval": 1,
         "maid": {"icc": f"JVLPAUSE{m:05d}"}} for m in range(6)]
MEPS += [{"index": 8 + port, "port": port, "vid": 0, "mel": 1, "mepid": 200 + port, "interval": 1,
          "maid": {"icc": f"JVLPAUSE{8 + port:05d}"}} for port in range(PORTS) if port != PAUSED]

# Port 2 receives a PAUSE of 65,535 quanta (33.6 ms) every 10 ms from 1 ms on,
# and one of zero quanta at 31 ms that ends it.
PAUSE_START, PAUSE_END = 1 * MS, 31 * MS

# The TX FIFO of 512 words takes 19 CCMs of 26 words while the port is paused,
# the slots keep the two newest, and every further CCM replaces the older
# waiting one. The 6 MEPs visit 13 us apart once an interval, and the play
# starts at an unknown phase of the tick, so each MEP may send one CCM more
# or less within the pause than its share.
DUE = round(len(MEPS[:6]) * (PAUSE_END - PAUSE_START) / INTERVAL_NS)
REPLACED = [DUE - 19 - 2 - 6, DUE - 19 - 2 + 6]


def rd(addr, label, expect=None):
    step = {"addr": f"0x{addr:04X}", "label": label}
    if expect is not None:
        step["expect"] = expect
    return {"rd": step}


def host_frame(label, mask, length):
    return {"host_tx": {"label": label, "mask": mask, "mode": "burst", "wait": False,
                        "frame": {"len": length, "eth": {"dst": f"02:00:00:00:99:{length & 255:02x}"}}}}


def status(label, mask, skipped):
    sent = sum(1 << port for port in mask) & ~skipped
    return rd(HOST_TX_STATUS, label, sent | skipped << 8 | 1 << 16)


BEFORE = [0, 1, 3, 5]
WITH_PAUSED = [0, 1, 2, 3, 5, 7]
timed = [[PAUSE_START + k * 10 * MS, {"frame": {"port": PAUSED, "pause": 65535}}] for k in range(3)]
timed += [
    # a host frame on ports that are not paused leaves at once
    [2 * MS, host_frame("tx_free", BEFORE, 300)],
    [3 * MS, status("tx_free.status", BEFORE, 0)],

    # Once port 2's TX FIFO is full of CCMs a host frame on a mask with port 2
    # leaves every other port, and port 2 skips it 1 ms after the command.
    [14 * MS, host_frame("tx_skip", WITH_PAUSED, 1000)],
    [14 * MS + 900 * US, rd(HOST_TX_STATUS, "tx_skip.waiting", {"mask": "0x10400", "value": "0x0"})],
    [16 * MS + 200 * US, status("tx_skip.status", WITH_PAUSED, 1 << PAUSED)],
    [16 * MS + 300 * US, rd(COUNTER + 0x80 * PAUSED + 4 * CCM_TX_DROP, f"first.p{PAUSED}.CCM_TX_DROP")],
    [16 * MS + 400 * US, rd(COUNTER + 0x80 * PAUSED + 4 * HOST_TX_SKIP, f"first.p{PAUSED}.HOST_TX_SKIP", 1)],

    # a second one while the pause is refreshed
    [22 * MS, host_frame("tx_skip2", [PAUSED, 6], 200)],
    [23 * MS + 500 * US, status("tx_skip2.status", [PAUSED, 6], 1 << PAUSED)],
    [24 * MS, rd(COUNTER + 0x80 * PAUSED + 4 * HOST_TX_SKIP, f"second.p{PAUSED}.HOST_TX_SKIP", 2)],

    # The 18 words that the CCMs leave free take a minimum frame of 16
    # words, which port 2 is then granted and holds until the pause ends.
    [25 * MS, host_frame("tx_fits", [PAUSED, 6], 64)],
    [26 * MS, status("tx_fits.status", [PAUSED, 6], 0)],

    # the pause ends and port 2 sends its held CCMs, then host frames again
    [PAUSE_END, {"frame": {"port": PAUSED, "pause": 0}}],
    [PAUSE_END + 1 * MS, rd(COUNTER + 0x80 * PAUSED + 4 * CCM_TX_DROP, f"after.p{PAUSED}.CCM_TX_DROP", REPLACED)],
    [PAUSE_END + 2 * MS, host_frame("tx_after", WITH_PAUSED, 1522)],
    [PAUSE_END + 4 * MS, status("tx_after.status", WITH_PAUSED, 0)],
]

write({
    "name": "oam_pause_skip",
    "description": "Port 2 is held by a PAUSE refreshed every 10 ms for 30 ms while six MEPs at 3.33 ms send on it "
                   "and one on every other port. Its TX FIFO fills with CCMs, its slots keep the two newest and "
                   "every later CCM replaces the older one, counted in CCM_TX_DROP. Host frames on masks with port "
                   "2 leave every other port at once and are skipped by port 2 1 ms after the command, counted in "
                   "HOST_TX_SKIP, while the CCMs of the other ports keep the departure bound. A minimum frame "
                   "that fits the FIFO's last words is granted and waits there. After the pause port 2 sends its "
                   "held frames, and host frames again.",
    "tags": ["oam", "oam-short"],
    "config": {
        "oam": {
            "mac": {str(port): f"02:00:00:00:0c:{port:02x}" for port in range(PORTS)},
            "meps": MEPS,
        },
    },
    "traffic": [
        {"play": {"ns": PAUSE_END + 6 * MS, "label": "pause", "steps": timed}},
        {"counters": "end."},
    ],
})
