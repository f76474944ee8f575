#!/usr/bin/env python3
"""Congestion map of a global route, as a PNG.

Reads the folder that scripts/global_route_check.tcl wrote: the routing guides, the
layers' track pitches and the die and macro outlines. For each gcell and each routing
layer M2 to M7 it counts the nets whose guides run across the gcell on that layer in the
layer's direction (boxes of one gcell are vias and pins, and are left out), against the
layer's tracks across the gcell less the routing stage's adjustment, with M2 to M4 taken
as blocked over the macros. Each gcell is drawn by its most used layer: dark blue is
empty, green half used, yellow 80%, red full and above. The supply straps are not
counted, so the map reads low where they stand. The congestion report's overfull gcell
edges are drawn in white and the macros outlined in grey.

usage: congestion_map.py FOLDER ADJUSTMENT OUT.png [TITLE]
"""
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]
UNDER_MACROS = {"M2", "M3", "M4"}
SCALE = 3


def read_guides(path):
    """Yield (x0, y0, x1, y1, layer) of each guide box."""
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 5 and parts[4] in ROUTING:
            yield tuple(int(v) for v in parts[:4]) + (parts[4],)


def colour(share):
    """Blue through green and yellow to red, for a share of 0 to 1 and above."""
    stops = [(0.0, (20, 20, 90)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (230, 30, 30))]
    if share >= 1.0:
        return stops[-1][1]
    for (s0, c0), (s1, c1) in zip(stops, stops[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    adjustment = float(sys.argv[2])
    out = Path(sys.argv[3])
    for name in ("guides.txt", "layers.tsv", "outline.tsv", "congestion.rpt"):
        if not (folder / name).is_file():
            sys.exit(f"congestion map: {folder / name} is missing")

    pitch = {}
    directions = {}
    for line in (folder / "layers.tsv").read_text().splitlines():
        layer, direction, value = line.split("\t")
        pitch[layer] = int(value)
        directions[layer] = direction
    if set(pitch) != set(ROUTING):
        sys.exit(f"congestion map: layers.tsv gives {sorted(pitch)}, not {ROUTING}")

    die = None
    macros = []
    for line in (folder / "outline.tsv").read_text().splitlines():
        kind, *box = line.split("\t")
        box = [int(v) for v in box]
        if kind == "die":
            die = box
        else:
            macros.append(box)
    if die is None:
        sys.exit("congestion map: outline.tsv has no die")

    boxes = list(read_guides(folder / "guides.txt"))
    if not boxes:
        sys.exit("congestion map: no guide boxes on M2 to M7")
    # The gcell is the smallest guide box side
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    nx = (die[2] - die[0] + gcell - 1) // gcell
    ny = (die[3] - die[1] + gcell - 1) // gcell

    # A box that spans more than one gcell along its layer's direction is a wire, which
    # takes a track in each gcell that it crosses; a box of one gcell is a via or a pin.
    horizontal = {layer: direction == "HORIZONTAL" for layer, direction in directions.items()}
    demand = defaultdict(int)
    for x0, y0, x1, y1, layer in boxes:
        along = (x1 - x0) if horizontal[layer] else (y1 - y0)
        if along <= gcell:
            continue
        for gx in range((x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell + 1):
            for gy in range((y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell + 1):
                demand[(gx, gy, layer)] += 1

    def under_macro(gx, gy):
        cx = die[0] + gx * gcell + gcell // 2
        cy = die[1] + gy * gcell + gcell // 2
        return any(m[0] <= cx <= m[2] and m[1] <= cy <= m[3] for m in macros)

    worst = {}
    total = {layer: [0, 0.0] for layer in ROUTING}
    for gx in range(nx):
        for gy in range(ny):
            blocked = under_macro(gx, gy)
            shares = []
            for layer in ROUTING:
                capacity = 0.0 if blocked and layer in UNDER_MACROS else gcell / pitch[layer] * (1.0 - adjustment)
                used = demand.get((gx, gy, layer), 0)
                total[layer][0] += used
                total[layer][1] += capacity
                if capacity > 0:
                    shares.append(used / capacity)
            worst[(gx, gy)] = max(shares) if shares else 0.0

    # Overfull gcell edges of the congestion report, in um
    overfull = []
    for line in (folder / "congestion.rpt").read_text().splitlines():
        if line.strip().startswith("bbox"):
            numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
            values = [float(v) for v in numbers if v.replace(".", "", 1).isdigit()]
            if len(values) >= 4:
                overfull.append([int(v * 1000) for v in values[:4]])

    width, height = nx * SCALE, ny * SCALE
    rows = [[0] * (3 * width) for _ in range(height)]
    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            row = rows[height - 1 - py]
            row[3 * px:3 * px + 3] = rgb
    for (gx, gy), share in worst.items():
        rgb = colour(share)
        for dx in range(SCALE):
            for dy in range(SCALE):
                put(gx * SCALE + dx, gy * SCALE + dy, rgb)
    def to_px(v, origin):
        return (v - origin) * SCALE // gcell
    for m in macros:
        x0, y0, x1, y1 = to_px(m[0], die[0]), to_px(m[1], die[1]), to_px(m[2], die[0]), to_px(m[3], die[1])
        for px in range(x0, x1 + 1):
            put(px, y0, (160, 160, 160))
            put(px, y1, (160, 160, 160))
        for py in range(y0, y1 + 1):
            put(x0, py, (160, 160, 160))
            put(x1, py, (160, 160, 160))
    for b in overfull:
        for px in range(to_px(b[0], die[0]), to_px(b[2], die[0]) + 1):
            for py in range(to_px(b[1], die[1]), to_px(b[3], die[1]) + 1):
                put(px, py, (255, 255, 255))
    write_png(out, width, height, rows)

    shares = sorted(worst.values(), reverse=True)
    print(f"congestion map: {nx} x {ny} gcells of {gcell / 1000:.3f} um, {len(overfull)} overfull edges in the report")
    for layer in ROUTING:
        used, capacity = total[layer]
        print(f"congestion map: {layer} {used} of {capacity:.0f} gcell tracks, {100 * used / capacity:.1f}%")
    print(f"congestion map: most used layer of a gcell: worst {100 * shares[0]:.0f}%, "
          f"{100 * sum(s >= 0.8 for s in shares) / len(shares):.1f}% of gcells at 80% or more, "
          f"{100 * sum(s >= 1.0 for s in shares) / len(shares):.1f}% at 100% or more")
    print(f"congestion map: wrote {out}")


if __name__ == "__main__":
    main()
