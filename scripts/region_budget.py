#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# region_budget.py : cell area by floorplan region and unit
# -----------------------------------------------------------------------------
"""Usage: region_budget.py BASE_DEF NEW_DEF REPORT [NEW_PLACED_DEF]

BASE_DEF is a placed layout; NEW_DEF a floorplan with its macros placed,
and NEW_PLACED_DEF, where given, its placement.
Both are cut into the same regions by their data macros: the west strip,
the two bank rows, the centre channel between them and the east region.
The report gives, per region, the standard-cell area that BASE_DEF placed
there by unit, and the area that NEW_DEF leaves for standard cells beside
it, and the area that NEW_PLACED_DEF placed there. Exits 1 on a DEF without data macros, rows or components, or on a cell
master that no LEF gives.
"""

import glob
import os
import re
import sys

HALO_UM = 1.08
DATA_MACROS = ("fakeram_256x128", "fakeram7_256x32")
UNITS = ("u_cmd", "u_split", "u_tag", "u_mtrk", "u_issue", "g_bank", "u_fill", "u_xbar", "u_out")
REGIONS = ("west strip", "north bank row", "centre channel", "south bank row", "east region")


def fail(text):
    print(f"region_budget: {text}")
    sys.exit(1)


def lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "*.lef")):
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"no cell LEF under {platform}")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS line in {path}")
    scale = float(units.group(1))
    rows = [(int(x) / scale, int(y) / scale, int(count), float(step) / scale, site)
            for site, x, y, count, step in
            re.findall(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)]
    if not rows:
        fail(f"no ROW lines in {path}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    cells = []
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section.group(1)):
        if master not in sizes:
            fail(f"master {master} of {name} is in no LEF")
        width, height = sizes[master]
        cells.append((name, master, int(x) / scale, int(y) / scale, width, height))
    return core, cells


def regions_of(core, cells):
    macros = [c for c in cells if c[1] in DATA_MACROS]
    if len(macros) != 16:
        fail(f"{len(macros)} data macros placed, not 16")
    middle = (core[1] + core[3]) / 2
    west = min(c[2] for c in macros)
    east = max(c[2] + c[4] for c in macros)
    north_low = min(c[3] for c in macros if c[3] > middle)
    south_high = max(c[3] + c[5] for c in macros if c[3] < middle)
    return {
        "west strip": (core[0], core[1], west, core[3]),
        "north bank row": (west, north_low, east, core[3]),
        "centre channel": (west, south_high, east, north_low),
        "south bank row": (west, core[1], east, south_high),
        "east region": (east, core[1], core[2], core[3]),
    }


def region_of(regions, x, y):
    for name in REGIONS:
        x0, y0, x1, y1 = regions[name]
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "east region" if x >= regions["east region"][0] else "west strip"


def covered(box, others):
    """Area of the union of 'others' inside 'box', on a grid of their edges."""
    clipped = []
    for other in others:
        x0, y0 = max(box[0], other[0]), max(box[1], other[1])
        x1, y1 = min(box[2], other[2]), min(box[3], other[3])
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({v for c in clipped for v in (c[0], c[2])})
    ys = sorted({v for c in clipped for v in (c[1], c[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(c[0] <= left and right <= c[2] and c[1] <= bottom and top <= c[3] for c in clipped):
                area += (right - left) * (top - bottom)
    return area


def is_standard(master, sizes_of_block):
    return not master.startswith(("TAPCELL", "FILLER", "DECAP")) and master not in sizes_of_block


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: region_budget.py BASE_DEF NEW_DEF REPORT [NEW_PLACED_DEF]")
    sizes = lef_sizes()
    blocks = {name for name in sizes if name.startswith("fake")}

    base_core, base_cells = read_def(sys.argv[1], sizes)
    new_core, new_cells = read_def(sys.argv[2], sizes)
    base_regions = regions_of(base_core, base_cells)
    new_regions = regions_of(new_core, new_cells)

    # Cells by region and unit
    def by_region(regions, cells, path):
        found = {region: {unit: 0.0 for unit in UNITS + ("other",)} for region in REGIONS}
        for name, master, x, y, width, height in cells:
            if not is_standard(master, blocks):
                continue
            unit = next((u for u in UNITS if name.startswith(u)), "other")
            found[region_of(regions, x + width / 2, y + height / 2)][unit] += width * height
        if sum(sum(units.values()) for units in found.values()) == 0:
            fail(f"no standard cells placed in {path}")
        return found

    planned = by_region(base_regions, base_cells, sys.argv[1])
    total = sum(sum(units.values()) for units in planned.values())
    placed = None
    if len(sys.argv) == 5:
        _, placed_cells = read_def(sys.argv[4], sizes)
        placed = by_region(new_regions, placed_cells, sys.argv[4])

    # Room for standard cells in each region of both outlines: the region
    # less its macros and their halos
    def room(regions, cells):
        result = {}
        halos = [(x - HALO_UM, y - HALO_UM, x + width + HALO_UM, y + height + HALO_UM)
                 for _, master, x, y, width, height in cells if master in blocks]
        for region in REGIONS:
            box = regions[region]
            result[region] = (box[2] - box[0]) * (box[3] - box[1]) - covered(box, halos)
        return result

    base_room = room(base_regions, base_cells)
    new_room = room(new_regions, new_cells)

    with open(sys.argv[3], "w") as report:
        report.write(f"base placement   {sys.argv[1]}\n")
        report.write(f"new floorplan    {sys.argv[2]}\n")
        report.write(f"standard cells   {total:.1f} um2 placed in the base\n\n")
        report.write("regions (x0 y0 x1 y1, um)\n")
        for region in REGIONS:
            report.write(f"  {region:16s} base {' '.join(f'{v:7.2f}' for v in base_regions[region])}"
                         f"   new {' '.join(f'{v:7.2f}' for v in new_regions[region])}\n")
        report.write("\ncell area planned against room for cells, per region (um2)\n")
        report.write(f"  {'region':16s} {'planned':>9s} {'share':>6s} {'base room':>10s} {'base use':>9s}"
                     f" {'new room':>9s} {'new use':>8s}" + (f" {'placed':>9s} {'use':>6s}" if placed else "") + "\n")
        for region in REGIONS:
            cells = sum(planned[region].values())
            line = (f"  {region:16s} {cells:9.1f} {100 * cells / total:5.1f}% {base_room[region]:10.1f}"
                    f" {100 * cells / base_room[region]:8.1f}% {new_room[region]:9.1f}"
                    f" {100 * cells / new_room[region]:7.1f}%")
            if placed:
                area = sum(placed[region].values())
                line += f" {area:9.1f} {100 * area / new_room[region]:5.1f}%"
            report.write(line + "\n")
        tables = [("in the base", planned)] + ([("in the new placement", placed)] if placed else [])
        for title, found in tables:
            report.write(f"\ncell area of each unit by region {title} (um2)\n")
            report.write(f"  {'unit':8s}" + "".join(f" {r.split()[0]:>8s}" for r in REGIONS) + "\n")
            for unit in UNITS + ("other",):
                report.write(f"  {unit:8s}" + "".join(f" {found[r][unit]:8.1f}" for r in REGIONS) + "\n")
    print(open(sys.argv[3]).read())


if __name__ == "__main__":
    main()
