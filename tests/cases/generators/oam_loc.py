#!/usr/bin/env python3
# =============================================================================
# oam_loc.py : generates the loss of continuity case
# =============================================================================

from case_json import write

MS = 1_000_000
US = 1_000
STATUS = 0x3000
MEP_CHANGED_LO = 0x0630
IRQ_ENABLE = 0x0018
CORE_IRQ_STATUS = 0x0210
CORE_IRQ_ENABLE = 0x0214
CORE_IRQ = 1 << 8
MEP_DEFECT = 1 << 8

# MEP 0 at 3.33 ms with automatic RDI, MEP 1 at 10 ms with host RDI 0 and
# two remote MEPs, of which one falls silent
MAIDS = [{"icc": "JVLLOSS000333"}, {"md": "carrier", "ma": "loss-10ms"}]
MEPS = [{"index": 0, "port": 0, "vid": 10, "mel": 3, "mepid": 101, "interval": 1, "maid": MAIDS[0]},
        {"index": 1, "port": 1, "vid": 0, "mel": 5, "mepid": 102, "interval": 2, "rdi": 0, "maid": MAIDS[1]}]
REMOTES = [{"index": 0, "mep": 0, "mepid": 201}, {"index": 1, "mep": 1, "mepid": 202},
           {"index": 2, "mep": 1, "mepid": 203}]
PEERS = {"a": {"port": 0, "vid": 10, "mel": 3, "mepid": 201, "interval": 1, "maid": MAIDS[0]},
         "b": {"port": 1, "mel": 5, "mepid": 202, "interval": 2, "maid": MAIDS[1]},
         "c": {"port": 1, "mel": 5, "mepid": 203, "interval": 2, "maid": MAIDS[1],
               "src": "02:00:00:00:0f:11"}}

# Peer a sends from 0 to 10 ms, so its last CCM is at 6.67 ms, and again from
# 25 ms. Peer c sends at 0, 10 and 20 ms, and again from 60 ms.
END = 64 * MS
A_LAST = 20 * MS // 3
C_LAST = 20 * MS
WINDOWS = {"a": [[0, 10 * MS], [25 * MS, END]], "b": [[2 * MS, END]], "c": [[0, 21 * MS], [60 * MS, END]]}

# Loss of continuity is declared 3.25 to 3.5 intervals after the last valid
# CCM. The reads stand 100 us inside and outside that window.
A_EARLY = A_LAST + 3.25 * 10 * MS / 3 - 100 * US
A_LATE = A_LAST + 3.5 * 10 * MS / 3 + 100 * US
C_EARLY = C_LAST + 3.25 * 10 * MS - 100 * US
C_LATE = C_LAST + 3.5 * 10 * MS + 100 * US

LOC_AUTO = 0x00010304           # loss of continuity, priority 3, RDI sent
LOC_HOST = 0x00000304           # the same with host RDI 0


def rd(addr, label, expect):
    if isinstance(expect, int):
        expect = f"0x{expect:08X}"
    return {"rd": {"addr": f"0x{addr:04X}", "label": label, "expect": expect}}


def write_reg(addr, value):
    return {"write": {"addr": f"0x{addr:04X}", "value": f"0x{value:X}"}}


def flag(bit):
    return {"mask": f"0x{bit:X}", "value": f"0x{bit:X}"}


def pin(label, level):
    return {"pin": {"label": label, "expect": level}}


def at(start, *steps):
    """Steps 20 us apart from start."""
    return [[int(start) + 20 * US * k, step] for k, step in enumerate(steps)]


def clear(start, meps, label):
    return at(start, write_reg(MEP_CHANGED_LO, meps), write_reg(CORE_IRQ_STATUS, MEP_DEFECT),
              rd(MEP_CHANGED_LO, f"{label}.changed_cleared", 0), pin(f"{label}.irq_n_cleared", 1))


timed = [
    *at(5 * MS, rd(STATUS, "start.mep0", 0), rd(STATUS + 4, "start.mep1", 0), rd(MEP_CHANGED_LO, "start.changed", 0),
        pin("start.irq_n", 1)),

    # 3.33 ms: entered with its interrupt
    *at(A_EARLY, rd(STATUS, "a_early.mep0", 0), pin("a_early.irq_n", 1)),
    *at(A_LATE, rd(STATUS, "a_late.mep0", LOC_AUTO), rd(MEP_CHANGED_LO, "a_late.changed", 0x1),
        rd(CORE_IRQ_STATUS, "a_late.irq", flag(MEP_DEFECT)), pin("a_late.irq_n", 0),
        rd(STATUS + 4, "a_late.mep1", 0)),
    *clear(19 * MS, 0x1, "a_loc"),

    # left at the first CCM of peer a at 25 ms, with its interrupt
    *at(25 * MS + 300 * US, rd(STATUS, "a_up.mep0", 0), rd(MEP_CHANGED_LO, "a_up.changed", 0x1),
        pin("a_up.irq_n", 0)),
    *clear(26 * MS, 0x1, "a_up"),

    # 10 ms with the defect interrupt disabled: MEP_CHANGED and
    # CORE_IRQ_STATUS are set, irq_n follows only once it is enabled
    [27 * MS, write_reg(CORE_IRQ_ENABLE, 0)],
    *at(C_EARLY, rd(STATUS + 4, "c_early.mep1", 0)),
    *at(C_LATE, rd(STATUS + 4, "c_late.mep1", LOC_HOST), rd(MEP_CHANGED_LO, "c_late.changed", 0x2),
        rd(CORE_IRQ_STATUS, "c_late.irq", flag(MEP_DEFECT)), pin("c_late.irq_n", 1),
        rd(STATUS, "c_late.mep0", 0)),
    *at(57 * MS, write_reg(CORE_IRQ_ENABLE, MEP_DEFECT), pin("c_enabled.irq_n", 0)),
    *clear(58 * MS, 0x2, "c_loc"),

    # left at the first CCM of peer c at 60 ms
    *at(60 * MS + 300 * US, rd(STATUS + 4, "c_up.mep1", 0), rd(MEP_CHANGED_LO, "c_up.changed", 0x2),
        pin("c_up.irq_n", 0)),
    *clear(61 * MS, 0x2, "c_up"),
    *at(63 * MS, rd(STATUS, "end.mep0", 0), rd(STATUS + 4, "end.mep1", 0)),
]

write({
    "name": "oam_loc",
    "description": "Remote MEPs at 3.33 ms and 10 ms fall silent and come back: MEP_STATUS reads clear 100 us before "
                   "3.25 intervals after the last CCM and shows loss of continuity 100 us after 3.5 intervals, with "
                   "MEP_CHANGED, MEP_DEFECT and irq_n, and the next CCM clears it with a second interrupt. RDI is "
                   "sent only with automatic RDI, and irq_n follows a disabled MEP_DEFECT only once it is enabled.",
    "tags": ["oam", "oam-short"],
    "config": {
        "oam": {
            "mac": {"0": "02:00:00:00:0f:00", "1": "02:00:00:00:0f:01"},
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": [
        write_reg(IRQ_ENABLE, CORE_IRQ),
        write_reg(CORE_IRQ_ENABLE, MEP_DEFECT),
        {"play": {"ns": END, "label": "loss", "peers": WINDOWS, "steps": timed}},
    ],
})
