# =============================================================================
# floorplan.py : side regions for the MACs and packers
# =============================================================================
# Run by nextpnr-ecp5 --pre-place. Everything not matched here is free.

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# Logic columns run from x 2 to 124 and rows from y 2 to 93. Each side gets 39
# of the 123 logic columns over the full height, about two and a half times
# what its four MACs and four packers need, because the static placer ignores
# regions until it legalises and must find room near its own solution.
REGIONS = {
    "left":  (0,  0, 40,  95),
    "right": (86, 0, 126, 95),
}

# Synthesis keeps the MACs and packers apart until mapping ends and checks
# that no other cell carries their instance names (flow/synth.tcl), so these
# prefixes select exactly their cells.
PREFIXES = {
    "left":  [f"g_port[{p}].port."  for p in range(4)] + [f"g_packer[{p}].pack." for p in range(4)],
    "right": [f"g_port[{p}].port."  for p in range(4, 8)] + [f"g_packer[{p}].pack." for p in range(4, 8)],
}

PLACED_TYPES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"]

# Free cells share the regions, so a region filled past half by its own
# cells is refused.
FILL_LIMIT = 0.5


def region_of(name):
    for region, prefixes in PREFIXES.items():
        for prefix in prefixes:
            if name.startswith(prefix):
                return region, prefix
    return None, None


# -----------------------------------------------------------------------------
# Match cells by hierarchical name
# -----------------------------------------------------------------------------
cell_type = {}
cell_region = {}
prefix_count = {prefix: 0 for prefixes in PREFIXES.values() for prefix in prefixes}
for name, cell in ctx.cells:
    text = str(name)
    cell_type[text] = str(cell.type)
    if cell_type[text] not in PLACED_TYPES:
        continue
    region, prefix = region_of(text)
    if region:
        cell_region[text] = region
        prefix_count[prefix] += 1

missing = [prefix for prefix, n in prefix_count.items() if n == 0]
if missing:
    raise RuntimeError("floorplan: no cell matches " + ", ".join(missing))

# -----------------------------------------------------------------------------
# Carry chains
# -----------------------------------------------------------------------------
# The packer names the feed-in and feed-out slices it adds to a chain
# $nextpnr_CCU2C_<n>. Each chain takes the region of its named slices, or none
# when they disagree, so that no chain is split between regions.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_COMB":
        continue
    for port_name, port in cell.ports:
        if str(port_name) != "FCI" or port.net is None:
            continue
        driver = port.net.driver
        if driver.cell is not None and str(driver.port) == "FCO":
            parent[root(str(name))] = root(str(driver.cell.name))

chains = {}
for name in list(parent):
    chains.setdefault(root(name), []).append(name)
for top in list(chains):
    if top not in chains[top]:
        chains[top].append(top)

mixed_chains = 0
for members in chains.values():
    regions = {cell_region.get(m) for m in members if not m.startswith("$nextpnr_CCU2C")}
    if len(regions) == 1 and None not in regions:
        region = regions.pop()
        for m in members:
            cell_region[m] = region
    else:
        if len(regions - {None}) > 0:
            mixed_chains += 1
        for m in members:
            cell_region.pop(m, None)

# -----------------------------------------------------------------------------
# Capacity check
# -----------------------------------------------------------------------------
capacity = {(region, kind): 0 for region in REGIONS for kind in PLACED_TYPES}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in PLACED_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[(region, kind)] += 1

demand = {key: 0 for key in capacity}
for name, region in cell_region.items():
    demand[(region, cell_type[name])] += 1

print(f"floorplan: {len(chains)} carry chains, {mixed_chains} left free as mixed")
print(f"floorplan: {'region':<6} {'type':<13} {'cells':>6} {'bels':>6} {'fill':>6}")
overfull = []
for (region, kind), bels in sorted(capacity.items()):
    cells = demand[(region, kind)]
    fill = cells / max(bels, 1)
    print(f"floorplan: {region:<6} {kind:<13} {cells:>6} {bels:>6} {100 * fill:5.1f}%")
    if fill > FILL_LIMIT:
        overfull.append(f"{region} {kind}")
if overfull:
    raise RuntimeError("floorplan: region filled past half: " + ", ".join(overfull))

# -----------------------------------------------------------------------------
# Constrain
# -----------------------------------------------------------------------------
for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
for name, region in cell_region.items():
    ctx.constrainCellToRegion(name, region)
print(f"floorplan: {len(cell_region)} cells constrained")
