# -----------------------------------------------------------------------------
# spare_map.py : PNG map of the spare islands and their use by an ECO
# -----------------------------------------------------------------------------

# Run as: python3 scripts/spare_map.py DEF ECO_REPORT PNG
# DEF is an ECO's final DEF and ECO_REPORT its stage's eco.rpt. The die is
# drawn at 4 pixels a micron, north up: macros grey, each spare island a
# square (white with none of its nine cells used, then yellow to red as more
# are used), the fill claim flops blue and every cell whose name the
# report's 'cells added' list holds magenta.
import os
import re
import sys

from drop_map import write_png

SCALE = 4
ISLAND_PX = 9
CLAIM_PX = 5
ISLAND_CELLS = 8


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_map.py DEF ECO_REPORT PNG")
    def_path, report_path, png = sys.argv[1:]

    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    components = re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not components:
        sys.exit(f"spare_map.py: no placed components in {def_path}")

    with open(report_path) as handle:
        report = handle.read()
    used = {}
    table = report.split("spares used, by bank")[1].split("free spares by region")[0]
    # Rows: bank, purpose, spare, kind, distance
    for island in re.findall(r"\sspare_island(\d+)_\w+\s+(?:flop|NAND2|NOR2|AOI22|AO22|INV)\s+[\d.]+$", table, re.M):
        used[int(island)] = used.get(int(island), 0) + 1
    added = set(re.search(r"^cells added\n(.*?)\n\n", report, re.M | re.S).group(1).split())

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = [[40, 40, 40] * width for _ in range(height)]

    def box(x0, y0, x1, y1, colour):
        for row in range(max(0, int(height - y1)), min(height, int(height - y0) + 1)):
            line = pixels[row]
            for column in range(max(0, int(x0)), min(width, int(x1) + 1)):
                line[3 * column:3 * column + 3] = colour

    def mark(x, y, size, colour):
        box(x - size // 2, y - size // 2, x + size // 2, y + size // 2, colour)

    # Macros by the outline that the kit's LEF gives their master
    sizes = {}
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for master in sorted({master for _, master, _, _, _ in components}):
        lef = os.path.join(lef_dir, master + ".lef")
        if master.startswith("fake") and os.path.exists(lef):
            with open(lef) as handle:
                size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M)
            sizes[master] = (float(size.group(1)), float(size.group(2)))
    islands = {}
    claims = []
    news = []
    for name, master, x, y, orient in components:
        x, y = int(x) / units * SCALE, int(y) / units * SCALE
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            box(x, y, x + w * SCALE, y + h * SCALE, [150, 150, 150])
        elif re.match(r"spare_island(\d+)_tie$", name):
            islands[int(re.match(r"spare_island(\d+)_", name).group(1))] = (x, y)
        elif re.search(r"\.claim\$", name):
            claims.append((x, y))
        if name in added:
            news.append((x, y))
    if not islands:
        sys.exit(f"spare_map.py: no spare islands in {def_path}")

    for index, (x, y) in islands.items():
        share = min(1.0, used.get(index, 0) / ISLAND_CELLS)
        colour = [255, 255, 255] if share == 0 else [255, int(220 * (1 - share)), 0]
        mark(x, y, ISLAND_PX, colour)
    for x, y in claims:
        mark(x, y, CLAIM_PX, [40, 120, 255])
    for x, y in news:
        mark(x, y, CLAIM_PX, [255, 0, 255])

    write_png(png, width, height, pixels)
    print(f"spare_map.py: {len(islands)} islands, {len(used)} with cells used, {sum(used.values())} cells used, "
          f"{len(claims)} claims, {len(news)} added cells; map {png} ({width} x {height})")


if __name__ == "__main__":
    main()
