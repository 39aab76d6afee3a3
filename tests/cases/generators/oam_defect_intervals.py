#!/usr/bin/env python3
# =============================================================================
# oam_defect_intervals.py : generates the case of error and cross-connect timers
# =============================================================================

from case_json import write

MS = 1_000_000
STATUS = 0x3000
END = 49 * MS

# MEP 0 at 3.33 ms on port 0 keeps a valid far end. MEP 1 on port 1 has
# interval code 0, so it sends no CCM and expects none.
MAID = {"icc": "JVLTIMER00060"}
FOREIGN = {"icc": "JVLOTHER00060"}
MEPS = [{"index": 0, "port": 0, "vid": 60, "mel": 4, "mepid": 60, "interval": 1, "maid": MAID},
        {"index": 1, "port": 1, "vid": 0, "mel": 2, "mepid": 61, "interval": 0, "maid": MAID}]
PEERS = {"far": {"port": 0, "vid": 60, "mel": 4, "mepid": 70, "interval": 1, "maid": MAID},
         "wrong": {"port": 0, "vid": 60, "mel": 4, "mepid": 70, "interval": 2, "maid": MAID,
                   "src": "02:00:00:00:13:70", "seq": 500}}

XCON, ERROR = 0x10, 0x08


def mep_status(defects):
    """MEP_STATUS of MEP 0 with automatic RDI."""
    highest = 5 if defects & XCON else 4 if defects & ERROR else 0
    return defects | highest << 8 | int(bool(defects)) << 16


def status(label, defects):
    return {"rd": {"addr": f"0x{STATUS:04X}", "label": label, "expect": f"0x{mep_status(defects):08X}"}}


def status1(label, defects):
    """MEP_STATUS of MEP 1, whose RDI bit no CCM carries."""
    value = defects | (4 if defects else 0) << 8
    return {"rd": {"addr": f"0x{STATUS + 4:04X}", "label": label,
                   "expect": {"mask": "0x0000071F", "value": f"0x{value:08X}"}}}


def probe(port, interval, maid=MAID, mepid=70):
    vlan = [{"vid": 60}] if port == 0 else []
    mel = 4 if port == 0 else 2
    return {"frame": {"port": port, "eth": {"src": f"02:00:00:00:13:{interval:02x}"}, "vlan": vlan,
                      "ccm": {"mel": mel, "mepid": mepid, "maid": maid, "interval": interval, "seq": 9}}}


# 3.25 and 3.5 intervals of 3.33 ms and of 10 ms, with 100 us to spare
SHORT_IN, SHORT_OUT = 3.25 * 10 / 3 - 0.1, 3.5 * 10 / 3 + 0.1
LONG_IN, LONG_OUT = 32.5 - 0.1, 35.0 + 0.1
XCON_1S, XCON_0 = 2.0, 20.5
ERROR_10MS_LAST = 13.0

timed = [
    # cross-connect by a CCM of 1 s, still standing long after 3.5 intervals
    # of 3.33 ms; then one of code 0, timed as the MEP's own interval, takes over
    (XCON_1S, probe(0, 4, maid=FOREIGN)),
    (XCON_1S + SHORT_OUT, status("xcon_1s", XCON | ERROR)),
    (XCON_0, probe(0, 0, maid=FOREIGN)),
    (XCON_0 + SHORT_IN, status("xcon_0_in", XCON | ERROR)),
    (XCON_0 + SHORT_OUT, status("xcon_0_out", ERROR)),
    # error CCMs of 10 ms from 3 to 13 ms, timed on 10 ms
    (ERROR_10MS_LAST + LONG_IN, status("error_10ms_in", ERROR)),
    (ERROR_10MS_LAST + LONG_OUT, status("error_10ms_out", 0)),

    # MEP 1 with code 0: an error CCM of 3.33 ms clears on that interval, and
    # one of code 0 is timed on 10 min, so it stays
    (5.0, probe(1, 1, mepid=55)),
    (5.0 + SHORT_IN, status1("code0_in", ERROR)),
    (5.0 + SHORT_OUT, status1("code0_out", 0)),
    (22.5, probe(1, 0, mepid=55)),
    (48.5, status1("code7", ERROR)),
]

write({
    "name": "oam_defect_intervals",
    "description": "A MEP at 3.33 ms keeps a cross-connect from a 1 s CCM past 3.5 of its own intervals until a "
                   "cross-connect CCM of code 0 brings in the MEP's own interval, and keeps an error CCM of 10 ms "
                   "for 3.25 to 3.5 intervals of 10 ms. A MEP with interval code 0 clears an error CCM of 3.33 ms on "
                   "that interval and keeps one of code 0, timed on code 7.",
    "tags": ["oam", "oam-short"],
    "config": {
        "oam": {
            "mac": {"0": "02:00:00:00:13:00", "1": "02:00:00:00:13:01"},
            "meps": MEPS,
            "remotes": [{"index": 0, "mep": 0, "mepid": 70}],
            "peers": PEERS,
        },
    },
    "traffic": [{"play": {"ns": END, "label": "timers",
                          "peers": {"far": [[0, END]], "wrong": [[3 * MS, 14 * MS]]},
                          "steps": [[int(at * MS), step] for at, step in sorted(timed, key=lambda item: item[0])]}}],
})
