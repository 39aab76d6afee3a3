#!/usr/bin/env python3
# =============================================================================
# gen_pins.py : pin plan to LPF and pin tables
# =============================================================================
"""Write rtl/top/switch.lpf and doc/pins.rst from the Trellis I/O database."""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
GENERATOR = "flow/gen_pins.py"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}
IO_TYPE = {"3.3": "LVCMOS33", "2.5": "LVCMOS25"}

# Receive clock pin function of each port
RXC_FUNCTION = {
    0: "PCLKT7_0", 1: "PCLKT7_1", 2: "PCLKT6_0", 3: "PCLKT6_1",
    4: "PCLKT2_0", 5: "PCLKT2_1", 6: "PCLKT3_0", 7: "PCLKT3_1",
}
CLK_REF_FUNCTION = "ULC_GPLL1T_IN"
CLK_REF_BANK = 0
LED_BANK = 4

BEGIN = ".. begin generated pin tables"
END = ".. end generated pin tables"


def fail(message):
    sys.exit(f"gen_pins: error: {message}")


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
def find_iodb(explicit):
    candidates = []
    if explicit:
        candidates.append(Path(explicit))
    if os.environ.get("TRELLIS_DB"):
        candidates.append(Path(os.environ["TRELLIS_DB"]) / "ECP5" / DEVICE / "iodb.json")
    for tool in ("ecppack", "ecppll"):
        found = shutil.which(tool)
        if found:
            prefix = Path(found).resolve().parent.parent
            candidates.append(prefix / "share" / "trellis" / "database" / "ECP5" / DEVICE / "iodb.json")
    for prefix in ("/usr/local/share", "/usr/share"):
        candidates.append(Path(prefix) / "trellis" / "database" / "ECP5" / DEVICE / "iodb.json")
    for path in candidates:
        if path.is_file():
            return path
    fail("iodb.json for %s not found, looked in:\n  %s" % (DEVICE, "\n  ".join(str(c) for c in candidates)))


def load_pads(path):
    database = json.loads(path.read_text())
    if PACKAGE not in database.get("packages", {}):
        fail(f"package {PACKAGE} missing from {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pads = []
    for ball, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            fail(f"ball {ball} has no PIO metadata")
        meta = metadata[key]
        pads.append({
            "ball": ball, "row": key[0], "col": key[1], "pio": key[2],
            "bank": meta["bank"], "dqs": re.sub(r"DQSN?", "DQ", meta.get("dqs", "")),
            "function": meta.get("function", ""),
        })
    return pads


def pad_with_function(pads, function):
    matches = [p for p in pads if function in p["function"].split("/")]
    if len(matches) != 1:
        fail(f"expected one pad with function {function}, found {len(matches)}")
    return matches[0]


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------
def usable(pad):
    # Keep VREF and dedicated PLL input pads free.
    function = pad["function"]
    return not function.startswith("VREF") and "GPLL" not in function


def order_key(pad):
    return (pad["row"], pad["col"], pad["pio"])


def plan(pads):
    assignment = {}
    used = set()

    def take(name, pad, use):
        if pad["ball"] in used:
            fail(f"ball {pad['ball']} assigned twice")
        used.add(pad["ball"])
        assignment[name] = dict(pad, use=use)

    # RGMII ports in pairs that share a receive clock DQ group
    for first in (0, 2, 4, 6):
        pair = (first, first + 1)
        rxc = {p: pad_with_function(pads, RXC_FUNCTION[p]) for p in pair}
        group = rxc[first]["dqs"]
        bank = rxc[first]["bank"]
        if rxc[first + 1]["dqs"] != group:
            fail(f"receive clocks of ports {pair} are not in one DQ group")
        for p in pair:
            take(f"rgmii_rxc[{p}]", rxc[p], f"port {p} receive clock")

        free = [p for p in pads if p["dqs"] == group and p["ball"] not in used and usable(p)]
        for p in pair:
            free.sort(key=lambda pad, r=rxc[p]: (abs(pad["row"] - r["row"]), order_key(pad)))
            names = [f"rgmii_rx_ctl[{p}]"] + [f"rgmii_rxd[{4 * p + b}]" for b in range(4)]
            for name in names:
                take(name, free.pop(0), f"port {p} receive")

        # Transmit pins in the nearest other DQ group of the same bank
        groups = sorted({p["dqs"] for p in pads if p["bank"] == bank and p["dqs"] and p["dqs"] != group},
                        key=lambda g: min(abs(p["row"] - rxc[first]["row"]) for p in pads if p["dqs"] == g))
        tx_group = groups[0]
        free = sorted((p for p in pads if p["dqs"] == tx_group and p["ball"] not in used and usable(p)),
                      key=lambda pad: (abs(pad["row"] - rxc[first]["row"]), order_key(pad)))
        for p in pair:
            names = [f"rgmii_txc[{p}]", f"rgmii_tx_ctl[{p}]"] + [f"rgmii_txd[{4 * p + b}]" for b in range(4)]
            for name in names:
                take(name, free.pop(0), f"port {p} transmit")

    # PHY management, one set a side in the DQ group farthest from the RGMII pins
    for side, bank in ((0, 7), (1, 2)):
        groups = sorted({p["dqs"] for p in pads if p["bank"] == bank and p["dqs"]},
                        key=lambda g: sum(1 for p in pads if p["dqs"] == g and p["ball"] in used))
        free = sorted((p for p in pads if p["dqs"] == groups[0] and p["ball"] not in used and usable(p)),
                      key=order_key)
        names = [f"mdc[{side}]", f"mdio[{side}]", f"phy_int_n[{side}]"] + \
                [f"phy_rst_n[{4 * side + i}]" for i in range(4)]
        for name in names:
            take(name, free.pop(0), "PHY management")

    # Reference clock and host on the top edge
    clk_ref = pad_with_function(pads, CLK_REF_FUNCTION)
    if clk_ref["bank"] != CLK_REF_BANK:
        fail(f"{CLK_REF_FUNCTION} is in bank {clk_ref['bank']}, expected {CLK_REF_BANK}")
    take("clk_ref", clk_ref, "25 MHz reference, PLL input")
    free = sorted((p for p in pads if p["bank"] == CLK_REF_BANK and p["ball"] not in used and usable(p)),
                  key=lambda pad: (abs(pad["col"] - clk_ref["col"]), order_key(pad)))
    for name, use in (("rst_n", "board reset"), ("spi_sck", "SPI clock"), ("spi_cs_n", "SPI select"),
                      ("spi_mosi", "SPI data in"), ("spi_miso", "SPI data out"), ("irq_n", "host interrupt")):
        take(name, free.pop(0), use)

    # LEDs on the bottom edge
    free = sorted((p for p in pads if p["bank"] == LED_BANK and usable(p)), key=order_key)
    for kind in ("link", "act"):
        for p in range(8):
            take(f"led_{kind}[{p}]", free.pop(0), f"{kind} LED")

    return assignment


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def attributes(name, pad):
    attrs = [f"IO_TYPE={IO_TYPE[BANK_VCCIO[pad['bank']]]}"]
    if name.startswith("phy_int_n") or name == "spi_cs_n" or name == "rst_n":
        attrs.append("PULLMODE=UP")
    return " ".join(attrs)


def write_lpf(assignment, path, iodb):
    groups = [
        ("Reference clock and reset", lambda n: n in ("clk_ref", "rst_n")),
    ]
    for p in range(8):
        groups.append((f"RGMII port {p}, clock rgmii_rxc[{p}] and tx_clk",
                       lambda n, p=p: n.startswith("rgmii_") and int(n.split("[")[1].rstrip("]")) // (4 if "xd" in n else 1) == p))
    groups += [
        ("PHY management, reg_clk", lambda n: n.startswith(("mdc", "mdio", "phy_"))),
        ("SPI host interface, reg_clk", lambda n: n.startswith("spi_") or n == "irq_n"),
        ("LEDs, reg_clk", lambda n: n.startswith("led_")),
    ]
    rule = "# " + "=" * 77
    lines = [rule, "# switch.lpf : pins, I/O standards and clocks", rule,
             f"# Generated by {GENERATOR} from the Trellis database ({Path(iodb).name},",
             f"# {DEVICE} {PACKAGE}). Do not edit by hand.",
             "#",
             "# Bank VCCIO: " + ", ".join(f"bank {b} {v} V" for b, v in sorted(BANK_VCCIO.items())) + ".",
             "# nextpnr-ecp5 takes each bank's VCCIO from the IO_TYPE of its pins and",
             "# ignores unknown LPF commands without a message, so no BANK line is given.",
             "# The PLL output clocks are derived by nextpnr from the clk_ref constraint.",
             ""]
    lines += ["# " + "-" * 77, "# Clocks", "# " + "-" * 77,
              'FREQUENCY PORT "clk_ref" 25 MHZ;']
    lines += [f'FREQUENCY PORT "rgmii_rxc[{p}]" 125 MHZ;' for p in range(8)]
    lines.append("")
    for title, match in groups:
        names = [n for n in assignment if match(n)]
        if not names:
            continue
        lines += ["# " + "-" * 77, f"# {title}", "# " + "-" * 77]
        width = max(len(n) for n in names) + 2
        for name in names:
            pad = assignment[name]
            lines.append(f'LOCATE COMP {chr(34) + name + chr(34):<{width}} SITE "{pad["ball"]}";')
        for name in names:
            lines.append(f'IOBUF  PORT {chr(34) + name + chr(34):<{width}} {attributes(name, assignment[name])};')
        lines.append("")
    Path(path).write_text("\n".join(lines))


def write_rst(assignment, path):
    def table(rows, headers):
        widths = [max(len(str(r[i])) for r in rows + [headers]) for i in range(len(headers))]
        border = "  ".join("=" * w for w in widths)
        out = [border, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), border]
        for row in rows:
            out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
        out.append(border)
        return out

    lines = [BEGIN, ".. The tables below are generated by %s from the Trellis I/O" % GENERATOR,
             ".. database. Do not edit them by hand.", ""]
    banks = sorted(BANK_VCCIO)
    count = {b: sum(1 for pad in assignment.values() if pad["bank"] == b) for b in banks}
    lines += ["Pins in each bank are given in the following table.", ""]
    lines += table([(b, BANK_VCCIO[b] + " V", IO_TYPE[BANK_VCCIO[b]], count[b]) for b in banks],
                   ["Bank", "VCCIO", "I/O standard", "Pins"])
    lines += ["", "Every ball is given in the following table.", ""]
    rows = []
    for name, pad in sorted(assignment.items(), key=lambda item: (item[1]["bank"], item[1]["row"], item[1]["col"], item[1]["pio"])):
        rows.append((f"``{name}``", pad["ball"], pad["bank"], BANK_VCCIO[pad["bank"]] + " V",
                     IO_TYPE[BANK_VCCIO[pad["bank"]]], pad["dqs"] or "-", pad["function"] or "-", pad["use"]))
    lines += table(rows, ["Port", "Ball", "Bank", "VCCIO", "Standard", "DQ group", "Pad function", "Use"])
    lines += ["", END]

    document = Path(path)
    if not document.is_file():
        fail(f"{path} not found")
    text = document.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{path} needs one '{BEGIN}' and one '{END}' line")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    document.write_text(head + "\n".join(lines) + tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", help="path of iodb.json")
    parser.add_argument("--lpf", default="rtl/top/switch.lpf")
    parser.add_argument("--doc", default="doc/pins.rst")
    args = parser.parse_args()

    iodb = find_iodb(args.iodb)
    pads = load_pads(iodb)
    assignment = plan(pads)
    if len(assignment) != 133:
        fail(f"{len(assignment)} pins planned, expected 133")
    for name, pad in assignment.items():
        if pad["bank"] not in BANK_VCCIO:
            fail(f"{name} landed in bank {pad['bank']}")
    write_lpf(assignment, args.lpf, iodb)
    write_rst(assignment, args.doc)
    print(f"gen_pins: {len(assignment)} pins from {iodb}")


if __name__ == "__main__":
    main()
