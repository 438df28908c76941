#!/usr/bin/env python3
"""Cell density of a placed layout, by logic band and in tiles.

Usage: density_map.py LAYOUT.def MAP.png TILE_UM LEF [LEF ...]

Density is standard-cell area over the area of the cell rows (the rows stop at
the macros' halos, so macros and halos count as neither). Fill cells are left
out. The bands follow the floorplan: the six macro rows are found from the
placed SRAMs, south to north, and each band spans the two macro rows that face
it (band A: RW and ST, band B: S0/S1 and S2/S3, band C: RS/FM and WW), their free
ends and gaps included; the core's margins go to the nearest band.

Prints one line per band (row area, cell area, density, the densest tile and
the share of tiles over 60% and 70%), and draws the tile map as a PNG: black
where there is no row, then blue to red for 0 to 100% density.
Exits 2 if the layout has no rows or not exactly six macro rows.
"""

import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import macro_sizes, write_png  # noqa: E402

SITE_HEIGHT_FALLBACK = 3.78


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = m.groups()
        rows.append((site, int(x) / units, int(y) / units, int(nx), int(ny), int(sx) / units, int(sy) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    comps = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for m in pattern.finditer(section):
        name, master, x, y, orient = m.groups()
        comps.append((name, master, int(x) / units, int(y) / units, orient))
    return die, rows, comps


def site_size(lef_paths, site):
    for path in lef_paths:
        text = open(path).read()
        m = re.search(r"SITE\s+%s\b(.*?)END\s+%s" % (re.escape(site), re.escape(site)), text, re.S)
        if m:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", m.group(1))
            if size:
                return float(size.group(1)), float(size.group(2))
    return None


def overlap(lo, hi, edges):
    """Length of [lo, hi] inside each interval of edges."""
    return np.clip(np.minimum(hi, edges[1:]) - np.maximum(lo, edges[:-1]), 0.0, None)


def main(argv):
    if len(argv) < 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    def_path, png_path, tile = argv[1], argv[2], float(argv[3])
    lef_paths = argv[4:]
    sizes = macro_sizes(lef_paths)
    die, rows, comps = parse_def(def_path)
    if not rows:
        print("ERROR no ROW statements in " + def_path)
        return 2

    xedges = np.arange(0.0, die[2] + tile, tile)
    yedges = np.arange(0.0, die[3] + tile, tile)
    row_area = np.zeros((len(yedges) - 1, len(xedges) - 1))
    site_sizes = {}
    for site, x, y, nx, ny, sx, sy in rows:
        if site not in site_sizes:
            site_sizes[site] = site_size(lef_paths, site) or (sx, SITE_HEIGHT_FALLBACK)
        w, h = site_sizes[site]
        width = (nx - 1) * sx + w if nx > 1 else w
        height = (ny - 1) * sy + h if ny > 1 else h
        row_area += np.outer(overlap(y, y + height, yedges), overlap(x, x + width, xedges))

    cell_area = np.zeros_like(row_area)
    macros = []
    missing = set()
    for name, master, x, y, orient in comps:
        if master.startswith("RM_"):
            macros.append((y, y + sizes[master][1]))
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        cell_area += np.outer(overlap(y, y + h, yedges), overlap(x, x + w, xedges))
    if missing:
        print("ERROR masters without a LEF size: " + ", ".join(sorted(missing)))
        return 2

    macro_rows = sorted({(round(lo, 2), round(hi, 2)) for lo, hi in macros})
    if len(macro_rows) != 6:
        print(f"ERROR expected six macro rows, found {len(macro_rows)}: {macro_rows}")
        return 2
    # Band limits: A from the die's bottom to the top of the 2nd macro row, B to the top of the 4th, C to the top.
    limits = [("A", 0.0, macro_rows[1][1]), ("B", macro_rows[1][1], macro_rows[3][1]),
              ("C", macro_rows[3][1], die[3])]
    ycentres = 0.5 * (yedges[:-1] + yedges[1:])
    density = np.divide(cell_area, row_area, out=np.zeros_like(cell_area), where=row_area > 0)
    full = row_area >= 0.5 * tile * tile
    print(f"layout {def_path}: tile {tile:g} um, rows {row_area.sum() / 1e6:.3f} mm2, "
          f"cells {cell_area.sum() / 1e6:.3f} mm2, density {cell_area.sum() / row_area.sum():.1%}")
    print("band  y from   y to     rows mm2  cells mm2  density  densest tile  tiles >60%  tiles >70%")
    for band, lo, hi in limits:
        sel = (ycentres >= lo) & (ycentres < hi)
        rows_mm2 = row_area[sel].sum() / 1e6
        cells_mm2 = cell_area[sel].sum() / 1e6
        tiles = density[sel][full[sel]]
        print(f"{band:4s}  {lo:7.2f}  {hi:7.2f}  {rows_mm2:8.3f}  {cells_mm2:9.3f}  {cells_mm2 / rows_mm2:7.1%}  "
              f"{tiles.max():12.1%}  {np.mean(tiles > 0.6):10.1%}  {np.mean(tiles > 0.7):10.1%}")

    # Map: tiles of a quarter row area or more, coloured from blue (0) to red (100%).
    scale = 4
    image = np.zeros((len(ycentres) * scale, (len(xedges) - 1) * scale, 3), dtype=np.uint8)
    for r in range(len(ycentres)):
        for c in range(len(xedges) - 1):
            if row_area[r, c] < 0.25 * tile * tile:
                continue
            d = min(density[r, c], 1.0)
            colour = (int(255 * d), int(255 * (1 - abs(2 * d - 1))), int(255 * (1 - d)))
            top = (len(ycentres) - 1 - r) * scale
            image[top:top + scale, c * scale:(c + 1) * scale] = colour
    write_png(png_path, image)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
