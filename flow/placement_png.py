#!/usr/bin/env python3
# =============================================================================
# placement_png.py : draw routed placement coloured by unit
# =============================================================================
import json
import re
import struct
import sys
import zlib

SCALE = 6
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (128, 128, 128),
]


def unit_of(name):
    # top-level instance name, with array index folded
    if "." not in name:
        return "top"
    head = name.split(".")[0].lstrip("\\")
    return re.sub(r"\[\d+\]|_\d+$", "", head)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main(routed_json, out_png):
    design = json.load(open(routed_json))
    module = next(iter(design["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if m:
            placed.append((int(m.group(1)), int(m.group(2)), unit_of(name), cell["type"]))
    if not placed:
        sys.exit("placement_png: no placed cells in " + routed_json)

    units = sorted({u for _, _, u, _ in placed})
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}
    cols = max(x for x, _, _, _ in placed) + 2
    rows = max(y for _, y, _, _ in placed) + 2
    width, height = cols * SCALE, rows * SCALE
    pixels = [[255] * (width * 3) for _ in range(height)]
    for x, y, unit, kind in placed:
        r, g, b = colour[unit]
        size = SCALE if kind == "DP16KD" else SCALE - 2
        for dy in range(size):
            row = pixels[y * SCALE + dy]
            for dx in range(size):
                i = (x * SCALE + dx) * 3
                row[i:i + 3] = [r, g, b]
    write_png(out_png, width, height, pixels)
    for unit in units:
        n = sum(1 for _, _, u, _ in placed if u == unit)
        print(f"{unit:<28} rgb{colour[unit]}  {n} cells")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
