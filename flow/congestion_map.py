# =============================================================================
# congestion_map.py : routing demand estimate of a placement (RUDY)
# =============================================================================
# Run by nextpnr-ecp5 --pre-route. Each net's half-perimeter is spread evenly
# over the tiles of its bounding box (RUDY). The figures estimate demand only
# and know nothing of the ECP5's wire lengths, so they compare placements of
# one netlist rather than predict overuse.
import os
import re

OUT = os.environ.get("CONGESTION_OUT", "congestion.txt")
WINDOW = 8
SKIP_NETS = re.compile(r"^\$PACKER_(GND|VCC)")


def unit_of(name):
    if "." not in name:
        return "top"
    head = name.split(".")[0].lstrip("\\")
    return re.sub(r"\[\d+\]", "", head)


xmax = 0
ymax = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    xmax = max(xmax, loc.x)
    ymax = max(ymax, loc.y)
W, H = xmax + 1, ymax + 1
demand = [[0.0] * W for _ in range(H)]
pins = [[0] * W for _ in range(H)]
unit_demand = {}

nets_seen = 0
for name, net in ctx.nets:
    text = str(name)
    if SKIP_NETS.match(text) or net.driver.cell is None:
        continue
    if net.driver.cell.bel is None:
        continue
    points = []
    d = ctx.getBelLocation(net.driver.cell.bel)
    points.append((d.x, d.y))
    for user in net.users:
        if user.cell is None or user.cell.bel is None:
            continue
        u = ctx.getBelLocation(user.cell.bel)
        points.append((u.x, u.y))
    if len(points) < 2:
        continue
    # clocks and resets of the whole design would only raise every tile alike
    if len(points) > 400:
        continue
    nets_seen += 1
    for x, y in points:
        pins[y][x] += 1
    x0 = min(p[0] for p in points)
    x1 = max(p[0] for p in points)
    y0 = min(p[1] for p in points)
    y1 = max(p[1] for p in points)
    w, h = x1 - x0, y1 - y0
    if w == 0 and h == 0:
        continue
    share = (w + h) / ((w + 1) * (h + 1))
    for y in range(y0, y1 + 1):
        row = demand[y]
        for x in range(x0, x1 + 1):
            row[x] += share
    unit = unit_of(str(net.driver.cell.name))
    unit_demand.setdefault(unit, []).append((x0, y0, x1, y1, share))

# hottest windows of WINDOW x WINDOW tiles
windows = []
for y in range(0, H - WINDOW + 1, WINDOW // 2):
    for x in range(0, W - WINDOW + 1, WINDOW // 2):
        total = sum(demand[yy][xx] for yy in range(y, y + WINDOW) for xx in range(x, x + WINDOW))
        npins = sum(pins[yy][xx] for yy in range(y, y + WINDOW) for xx in range(x, x + WINDOW))
        windows.append((total / (WINDOW * WINDOW), npins / (WINDOW * WINDOW), x, y))
windows.sort(reverse=True)

flat = sorted(v for row in demand for v in row)
with open(OUT, "w") as f:
    f.write(f"nets {nets_seen} grid {W}x{H}\n")
    f.write("tile demand percentiles: " + " ".join(
        f"p{p}={flat[min(len(flat) - 1, int(len(flat) * p / 100))]:.1f}" for p in (50, 90, 99, 100)) + "\n")
    f.write(f"hottest {WINDOW}x{WINDOW} windows (mean demand, mean pins, x, y):\n")
    for mean, mpins, x, y in windows[:10]:
        share = {}
        for unit, boxes in unit_demand.items():
            s = 0.0
            for bx0, by0, bx1, by1, sh in boxes:
                ox = min(bx1, x + WINDOW - 1) - max(bx0, x) + 1
                oy = min(by1, y + WINDOW - 1) - max(by0, y) + 1
                if ox > 0 and oy > 0:
                    s += sh * ox * oy
            share[unit] = s
        total = sum(share.values()) or 1.0
        top = sorted(share.items(), key=lambda kv: -kv[1])[:5]
        f.write(f"  {mean:7.1f} {mpins:6.1f}  x{x:3d} y{y:3d}  " +
                ", ".join(f"{u} {100 * s / total:.0f}%" for u, s in top) + "\n")
    f.write("map (rows y, columns x; one character per 2x2 tiles, 0-9 by tenths of the peak):\n")
    peak = max(max(r) for r in demand) or 1.0
    for y in range(0, H, 2):
        line = ""
        for x in range(0, W, 2):
            v = max(demand[yy][xx] for yy in range(y, min(H, y + 2)) for xx in range(x, min(W, x + 2)))
            line += str(min(9, int(10 * v / peak)))
        f.write(line + "\n")

if os.environ.get("CONGESTION_STOP"):
    raise SystemExit("congestion_map: stopped before routing as CONGESTION_STOP asks")
