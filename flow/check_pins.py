#!/usr/bin/env python3
# =============================================================================
# check_pins.py : check the LPF against the bank plan and package
# =============================================================================
import glob
import json
import os
import re
import sys

# bank plan: port name -> (allowed banks, I/O standard)
LEFT, RIGHT = {6, 7}, {2, 3}
TOP, BOTTOM = {0, 1}, {4}
VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}
IO_TYPE = {"2.5": "LVCMOS25", "3.3": "LVCMOS33"}
RXC_FUNCTION = ["PCLKT7_0", "PCLKT7_1", "PCLKT6_0", "PCLKT6_1",
                "PCLKT2_0", "PCLKT2_1", "PCLKT3_0", "PCLKT3_1"]
FREQUENCY = {"clk_ref": 25.0, "rgmii_rxc": 125.0}


def side_banks(name, bit):
    per_port = {"rgmii_rxd": 4, "rgmii_txd": 4}.get(name, 1)
    if name in ("rgmii_rxc", "rgmii_rx_ctl", "rgmii_rxd", "rgmii_txc", "rgmii_tx_ctl", "rgmii_txd", "phy_rst_n"):
        return LEFT if bit // per_port < 4 else RIGHT
    if name in ("mdc", "mdio", "phy_int_n"):
        return LEFT if bit == 0 else RIGHT
    if name in ("led_link", "led_act"):
        return BOTTOM
    return TOP


def top_ports(interface_rst):
    text = open(interface_rst).read()
    ports = {}
    for m in re.finditer(r"^``(\w+)``\s+(in|out|inout)\s+(\d+)\s", text, re.M):
        ports[m.group(1)] = int(m.group(3))
    if not ports:
        sys.exit("check_pins: no port table found in " + interface_rst)
    return ports


def load_iodb():
    paths = glob.glob("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json") + \
        glob.glob("/usr/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    if os.environ.get("TRELLIS_DB"):
        paths.insert(0, os.path.join(os.environ["TRELLIS_DB"], "ECP5/LFE5U-85F/iodb.json"))
    if not paths:
        sys.exit("check_pins: Trellis iodb.json for LFE5U-85F not found")
    db = json.load(open(paths[0]))
    balls = db["packages"]["CABGA756"]
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    return {ball: meta[(p["row"], p["col"], p["pio"])] for ball, p in balls.items()}


def main(lpf_path, interface_rst):
    ports = top_ports(interface_rst)
    iodb = load_iodb()
    locate, iotype, freq = {}, {}, {}
    for raw in open(lpf_path):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        m = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"\s*;', line)
        if m:
            locate[m.group(1)] = m.group(2)
            continue
        m = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if m:
            t = re.search(r"IO_TYPE\s*=\s*(\w+)", m.group(2))
            iotype[m.group(1)] = t.group(1) if t else None
            continue
        m = re.match(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', line, re.I)
        if m:
            freq[m.group(1)] = float(m.group(2))
            continue
        if re.match(r"(BLOCK|SYSCONFIG|COMMERCIAL|INDUSTRIAL|BANK|IOBUF|USE)\b", line):
            continue
        sys.exit(f"check_pins: unparsed LPF line: {raw.strip()}")

    errors = []
    used = {}
    for name, width in ports.items():
        for bit in range(width):
            pin = f"{name}[{bit}]" if width > 1 else name
            ball = locate.get(pin)
            if ball is None:
                errors.append(f"{pin}: no LOCATE")
                continue
            if ball not in iodb:
                errors.append(f"{pin}: ball {ball} not in CABGA756")
                continue
            if ball in used:
                errors.append(f"{pin}: ball {ball} also used by {used[ball]}")
            used[ball] = pin
            bank = iodb[ball]["bank"]
            if bank not in side_banks(name, bit):
                errors.append(f"{pin}: bank {bank} is not in its side's banks {sorted(side_banks(name, bit))}")
                continue
            want = IO_TYPE[VCCIO[bank]]
            if iotype.get(pin) != want:
                errors.append(f"{pin}: IO_TYPE {iotype.get(pin)} but bank {bank} is at {VCCIO[bank]} V ({want})")
            function = iodb[ball].get("function", "")
            if name == "rgmii_rxc" and RXC_FUNCTION[bit] not in function.split("/"):
                errors.append(f"{pin}: ball {ball} is {function or 'no clock pin'}, needs {RXC_FUNCTION[bit]}")
            if name == "clk_ref" and "GPLL" not in function:
                errors.append(f"{pin}: ball {ball} ({function}) is not a PLL input")

    for name, mhz in FREQUENCY.items():
        width = ports.get(name, 0)
        for bit in range(width):
            pin = f"{name}[{bit}]" if width > 1 else name
            if freq.get(pin) != mhz:
                errors.append(f"{pin}: FREQUENCY {freq.get(pin)} MHz, needs {mhz}")

    for e in errors:
        print("error:", e)
    print(f"{len(used)} balls checked, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "rtl/top/switch.lpf",
         sys.argv[2] if len(sys.argv) > 2 else "doc/interface.rst")
