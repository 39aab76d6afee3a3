#!/usr/bin/env python3
# =============================================================================
# oam_mac_status_sites.py : generates the MAC status case with three sites
# =============================================================================

from case_json import write

MS = 1_000_000
STATUS = 0x3000
END = 36 * MS

# MEP 0 of an E-LAN service on port 0 has remote MEPs at three sites. MEP 1
# on port 1 has a single remote MEP.
MAIDS = [{"md": "carrier", "ma": "elan-three-sites"}, {"icc": "JVLSITE000001"}]
MEPS = [{"index": 0, "port": 0, "vid": 50, "mel": 5, "mepid": 100, "interval": 1, "maid": MAIDS[0]},
        {"index": 1, "port": 1, "vid": 51, "mel": 5, "mepid": 110, "interval": 1, "maid": MAIDS[1]}]
REMOTES = [{"index": 4 + k, "mep": 0, "mepid": 101 + k} for k in range(3)] + [{"index": 7, "mep": 1, "mepid": 111}]


def site(k):
    return {"port": 0, "vid": 50, "mel": 5, "mepid": 101 + k, "interval": 1, "maid": MAIDS[0],
            "src": f"02:00:00:00:12:{k + 1:02x}"}


PEERS = {"s1": site(0), "s2": site(1), "s3": site(2),
         "r": {"port": 1, "vid": 51, "mel": 5, "mepid": 111, "interval": 1, "maid": MAIDS[1]}}


def ms(value):
    return int(value * MS)


def blocked(start, stop, **more):
    return {"from": ms(start), "to": ms(stop), "port_status": 1, **more}


# Port Status psBlocked (1) from site 1 at 5 ms, site 2 at 11.1 ms and site
# 3 at 17.2 ms. From 22.2 ms site 3 sends no Port Status TLV, from 26.1 ms
# site 2 reports Interface Status isDown (2), and from 31.1 ms every site is
# up. The sites keep 1.1 ms apart on the port.
WINDOWS = {
    "s1": [[0, ms(5)], blocked(5, 30), [ms(30), END]],
    "s2": [[ms(1.1), ms(10)], blocked(11.1, 25), {"from": ms(26.1), "to": ms(30), "if_status": 2},
           [ms(31.1), END]],
    "s3": [[ms(2.2), ms(15)], blocked(17.2, 20.2), {"from": ms(22.2), "to": ms(25), "port_status": None},
           [ms(27.2), END]],
    "r": [[ms(0.5), ms(10)], blocked(10, 20), [ms(20), END]],
}

MAC = 0x00010202                # MAC status defect, priority 2, RDI sent


def status(mep, label, expect):
    return {"rd": {"addr": f"0x{STATUS + 4 * mep:04X}", "label": label, "expect": f"0x{expect:08X}"}}


timed = [
    (4.0, status(0, "all_up.mep0", 0)),
    (9.0, status(0, "one_site.mep0", 0)),
    (14.0, status(0, "two_sites.mep0", 0)),
    (14.1, status(1, "single.mep1", MAC)),
    (19.0, status(0, "three_sites.mep0", MAC)),
    (24.0, status(0, "no_tlv.mep0", 0)),
    (24.1, status(1, "single_up.mep1", 0)),
    (29.0, status(0, "interface.mep0", MAC)),
    (34.0, status(0, "up.mep0", 0)),
]

# With the entry of site 3 disabled, sites 1 and 2 are every enabled remote
# MEP of MEP 0, so their psBlocked alone sets the defect.
disabled = [(4.0, status(0, "disabled.mep0", MAC)), (7.5, status(0, "disabled_up.mep0", 0))]


def play(label, ns, windows, steps):
    return {"play": {"ns": ns, "label": label, "peers": windows,
                     "steps": [[ms(at), step] for at, step in steps]}}


write({
    "name": "oam_mac_status_sites",
    "description": "A MEP with remote MEPs at three sites raises the MAC status defect when every enabled site "
                   "reports Port Status psBlocked, not for one or two nor while a site sends no Port Status TLV, and "
                   "at once for one site's Interface Status isDown. A MEP with one remote MEP raises it at that "
                   "MEP's psBlocked, and with one site's entry disabled the two others blocked are enough.",
    "tags": ["oam", "oam-short"],
    "config": {
        "oam": {
            "mac": {"0": "02:00:00:00:12:00", "1": "02:00:00:00:12:10"},
            "meps": MEPS,
            "remotes": REMOTES,
            "peers": PEERS,
        },
    },
    "traffic": [
        play("sites", END, WINDOWS, timed),
        {"oam_table": {"remote": dict(REMOTES[2], enable=0)}},
        play("disabled", ms(9), {"s1": [blocked(0, 5), [ms(5), ms(9)]], "s2": [blocked(1.1, 9)],
                                 "r": [[ms(0.5), ms(9)]]}, disabled),
    ],
})
