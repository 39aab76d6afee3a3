#!/usr/bin/env python3
# =============================================================================
# oam_host_tx_mask.py : generates the host transmit case with a down port
# =============================================================================

from case_json import write

IRQ_ENABLE = 0x0018
CORE_IRQ_STATUS = 0x0210
CORE_IRQ_ENABLE = 0x0214
HOST_TX_CMD = 0x0620
HOST_TX_STATUS = 0x0624
CORE_IRQ = 1 << 8
HOST_TX_DONE = 1 << 7
SEND = 1 << 31
DONE = 1 << 16
ERROR = 1 << 17
HOST_TX_SKIP = 26

DOWN = 3                        # no link from the start
LATE = 6                        # paused, then loses its link while the frame waits
MAX = 1526                      # with FCS, 1,522 bytes in the buffer


def rd(addr, label, expect=None):
    step = {"addr": f"0x{addr:04X}", "label": label}
    if expect is not None:
        step["expect"] = expect if isinstance(expect, dict) else f"0x{expect:08X}"
    return {"rd": step}


def write_reg(addr, value):
    return {"write": {"addr": f"0x{addr:04X}", "value": f"0x{value:08X}"}}


def skip_count(port, label, expect):
    return rd(0x1000 + 0x80 * port + 4 * HOST_TX_SKIP, label, expect)


def status(sent, skipped, error=0):
    return sent | skipped << 8 | DONE | error * ERROR


def command(mask, length):
    return mask | length << 16


def interrupt(label):
    """HOST_TX_DONE raised and shown on irq_n, then cleared."""
    return [rd(CORE_IRQ_STATUS, f"{label}.irq", {"mask": f"0x{HOST_TX_DONE:X}", "value": f"0x{HOST_TX_DONE:X}"}),
            {"pin": {"label": f"{label}.irq_n", "expect": 0}},
            write_reg(CORE_IRQ_STATUS, HOST_TX_DONE),
            {"pin": {"label": f"{label}.irq_n_cleared", "expect": 1}}]


def host_frame(length, tag, mask, label, wait=True):
    return {"host_tx": {"label": label, "mask": mask, "mode": "burst", "wait": wait,
                        "frame": {"len": length, "eth": {"dst": f"02:00:00:00:99:{tag:02x}"}}}}


def done_poll():
    return {"poll": {"addr": f"0x{HOST_TX_STATUS:04X}", "mask": f"0x{DONE:X}", "value": f"0x{DONE:X}",
                     "timeout": 2000000}}


def data(port, dst, count, length):
    return {"frame": {"port": port, "repeat": count, "len": length, "eth": {"dst": f"02:00:00:00:00:{dst:02x}"}}}


traffic = [
    write_reg(IRQ_ENABLE, CORE_IRQ),
    write_reg(CORE_IRQ_ENABLE, HOST_TX_DONE),

    # every port, port 3 down: skipped and counted at once, the other seven
    # sent between data frames, and a flood that port 3 refuses in DROP_DOWN
    data(4, 5, 6, [64, 300, 1518]),
    data(5, 4, 6, [1518, 64, 700]),
    data(7, 0xFF, 3, 200),
    host_frame(MAX, 1, list(range(8)), "all", wait=False),
    rd(HOST_TX_STATUS, "all.started", {"mask": f"0x{DONE | 0xFF00:X}", "value": f"0x{1 << DOWN + 8:X}"}),
    skip_count(DOWN, "all.skip3_at_once", 1),
    done_poll(),
    rd(HOST_TX_STATUS, "all.status", status(0xFF & ~(1 << DOWN), 1 << DOWN)),
    skip_count(DOWN, "all.skip3", 1),
    skip_count(0, "all.skip0", 0),
    *interrupt("all"),

    # a mask of the down port alone ends at once
    host_frame(64, 2, [DOWN], "down_only"),
    rd(HOST_TX_STATUS, "down_only.status", status(0, 1 << DOWN)),
    skip_count(DOWN, "down_only.skip3", 2),
    *interrupt("down_only"),
    {"idle": 20000},

    # a command while busy is refused and the transmission goes on unchanged
    host_frame(MAX, 3, [0, 1, 2, 4, 5, 6, 7], "busy", wait=False),
    write_reg(HOST_TX_CMD, SEND | command(0x01, 100)),
    rd(HOST_TX_STATUS, "busy.refused", {"mask": f"0x{ERROR | DONE:X}", "value": f"0x{ERROR:X}"}),
    done_poll(),
    rd(HOST_TX_STATUS, "busy.status", status(0xF7, 0, error=1)),
    rd(HOST_TX_CMD, "busy.cmd", command(0xF7, MAX - 4)),
    *interrupt("busy"),

    # refused commands change nothing but ERROR, and one without bit 31 does nothing
    write_reg(HOST_TX_CMD, SEND | command(0x00, 64)),
    rd(HOST_TX_CMD, "mask0.cmd", command(0xF7, MAX - 4)),
    write_reg(HOST_TX_CMD, SEND | command(0x01, 59)),
    rd(HOST_TX_CMD, "short.cmd", command(0xF7, MAX - 4)),
    write_reg(HOST_TX_CMD, SEND | command(0x01, 1523)),
    rd(HOST_TX_CMD, "long.cmd", command(0xF7, MAX - 4)),
    write_reg(HOST_TX_CMD, command(0x02, 64)),
    rd(HOST_TX_CMD, "nosend.cmd", command(0xF7, MAX - 4)),
    rd(HOST_TX_STATUS, "refused.status", status(0xF7, 0, error=1)),
    skip_count(DOWN, "refused.skip3", 2),
    host_frame(64, 4, [0], "clean"),
    rd(HOST_TX_STATUS, "clean.status", status(0x01, 0)),
    *interrupt("clean"),
    {"idle": 20000},

    # port 6 paused with its TX FIFO full of data, so the frame waits for it,
    # and skipped when its link goes down, long before the 1 ms skip
    {"frame": {"port": LATE, "pause": 65535}},
    {"wait": 2000},
    data(4, LATE, 4, 1518),
    {"wait": 60000},
    host_frame(MAX, 5, [5, LATE], "late", wait=False),
    {"link": {"port": LATE, "state": "down"}},
    done_poll(),
    rd(HOST_TX_STATUS, "late.status", status(1 << 5, 1 << LATE)),
    skip_count(LATE, "late.skip6", 1),
    *interrupt("late"),
    {"link": {"port": LATE, "state": "up"}},
    {"idle": 20000},

    # every port up again takes the frame
    data(0, 5, 6, [64, 1518]),
    host_frame(600, 6, list(range(8)), "after"),
    rd(HOST_TX_STATUS, "after.status", status(0xFF & ~(1 << DOWN), 1 << DOWN)),
    {"idle": 20000},
]

write({
    "name": "oam_host_tx_mask",
    "description": "Host frames sent on port masks with port 3 down are skipped on port 3 at once and counted in "
                   "HOST_TX_SKIP, while the other ports send them between data frames, with HOST_TX_STATUS, "
                   "HOST_TX_DONE and irq_n at the end. Refused commands (while busy, mask 0, 59 and 1,523 bytes) set "
                   "ERROR alone, and port 6, paused with a full TX FIFO, is skipped when its link goes down while "
                   "the frame waits for it.",
    "tags": ["oam", "oam-short", "congested"],
    "config": {
        "link_down": [DOWN],
        "flows": [{"vid": 1, "dmac": f"02:00:00:00:00:{port:02x}", "mask": [port]} for port in (0, 4, 5, LATE)],
        "oam": {"mac": {str(port): f"02:00:00:00:0d:{port:02x}" for port in range(8)}},
    },
    "traffic": traffic,
})
