# -----------------------------------------------------------------------------
# congestion_map.py : PNG map and report of global-route usage
# -----------------------------------------------------------------------------

# Run as: python3 scripts/congestion_map.py CSV MACROS PNG REPORT TITLE
# CSV and MACROS are written by scripts/congestion_map.tcl. A gcell's share is
# its tracks in use over the tracks that the router may use there, after the
# blockages and the layer adjustments.
import csv
import sys

import numpy
import klayout.db as kdb
import klayout.lay as klay

from drop_map import colour

BINS = 20
PLACES = 8
PLACES_PER_LAYER = 3
SPACING_UM = 5.0
PANEL_SCALE = 0.46
PIXELS_PER_UM = 4.0

GRID_FIELDS = ["column", "row", "x0_um", "y0_um", "x1_um", "y1_um"]
MACRO_FIELDS = ["name", "master", "x0_um", "y0_um", "x1_um", "y1_um"]

NO_CAPACITY = 0xc8c8c8
OVER_CAPACITY = 0xe000e0
INK = 0x000000


def fail(message):
    sys.exit(f"congestion_map.py: {message}")


# The drop maps' scale, blue at 0 to red at 1
def scale_colour(fraction):
    red, green, blue = colour(fraction)
    return (red << 16) | (green << 8) | blue


# -----------------------------------------------------------------------------
# Input
# -----------------------------------------------------------------------------

def read_rows(path, fields):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][:len(fields)] != fields:
        fail(f"{path} does not start with the header {','.join(fields)}")
    return rows[0], rows[1:]


def read_grid(path):
    header, rows = read_rows(path, GRID_FIELDS)
    layer_fields = header[len(GRID_FIELDS):]
    layers = []
    for index in range(0, len(layer_fields), 3):
        triple = layer_fields[index:index + 3]
        name, direction = triple[0].rsplit("_", 2)[:2]
        if direction not in ("H", "V") or triple != [f"{name}_{direction}_{field}" for field in ("tracks", "blocked", "used")]:
            fail(f"{path}: unexpected layer columns {','.join(triple)}")
        layers.append((name, direction))
    if not layers:
        fail(f"{path} names no layer")
    if not rows:
        fail(f"{path} holds no gcell")
    try:
        values = numpy.array(rows, dtype=float)
    except ValueError:
        fail(f"{path}: a row is short or not numeric")
    if values.ndim != 2 or values.shape[1] != len(header):
        fail(f"{path}: rows of unequal length")

    columns = values[:, 0].astype(int)
    lines = values[:, 1].astype(int)
    shape = (columns.max() + 1, lines.max() + 1)
    cells = numpy.unique(columns * shape[1] + lines)
    if columns.min() < 0 or lines.min() < 0 or len(cells) != len(values) or len(values) != shape[0] * shape[1]:
        fail(f"{path}: the gcells do not form a full grid")
    grid = {"layers": layers, "shape": shape}
    for index, field in enumerate(GRID_FIELDS[2:]):
        plane = numpy.full(shape, numpy.nan)
        plane[columns, lines] = values[:, 2 + index]
        grid[field] = plane
    tracks, blocked, used = (numpy.zeros((len(layers),) + shape) for _ in range(3))
    for number in range(len(layers)):
        base = len(GRID_FIELDS) + 3 * number
        tracks[number][columns, lines] = values[:, base]
        blocked[number][columns, lines] = values[:, base + 1]
        used[number][columns, lines] = values[:, base + 2]
    blocked = numpy.minimum(blocked, tracks)
    grid["capacity"] = numpy.maximum(tracks - blocked, 0)
    grid["demand"] = numpy.maximum(used - blocked, 0)
    if grid["capacity"].sum() == 0:
        fail(f"{path}: no gcell has a free track")
    if grid["demand"].sum() == 0:
        fail(f"{path}: no track is in use, so nothing was routed")
    return grid


def read_macros(path):
    _, rows = read_rows(path, MACRO_FIELDS)
    try:
        return [(row[0], row[1], *(float(value) for value in row[2:6])) for row in rows]
    except (ValueError, IndexError):
        fail(f"{path}: a macro row is short or not numeric")


def percent(ratio):
    # A direction with no free track in the gcell has no share
    return "-" if numpy.isnan(ratio) else f"{100 * ratio:.1f}%"


def share(demand, capacity):
    with numpy.errstate(invalid="ignore", divide="ignore"):
        return numpy.where(capacity > 0, demand / capacity, numpy.nan)


# -----------------------------------------------------------------------------
# Tightest places
# -----------------------------------------------------------------------------

# Gcells in order of share, then capacity, one in each SPACING_UM square.
def tightest(grid, ratio, capacity, count):
    centre_x = (grid["x0_um"] + grid["x1_um"]) / 2
    centre_y = (grid["y0_um"] + grid["y1_um"]) / 2
    valid = numpy.flatnonzero(~numpy.isnan(ratio))
    order = valid[numpy.lexsort((-capacity.flat[valid], -ratio.flat[valid]))]
    chosen = []
    for flat in order:
        x, y = centre_x.flat[flat], centre_y.flat[flat]
        if all(max(abs(x - centre_x.flat[other]), abs(y - centre_y.flat[other])) >= SPACING_UM for other in chosen):
            chosen.append(flat)
            if len(chosen) == count:
                break
    return [numpy.unravel_index(flat, ratio.shape) for flat in chosen]


def gcell_box(grid, place):
    return tuple(grid[field][place] for field in GRID_FIELDS[2:])


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def write_report(path, title, grid, maps, places):
    layers = grid["layers"]
    capacity, demand = grid["capacity"], grid["demand"]
    columns, lines = grid["shape"]
    width = grid["x1_um"].max() - grid["x0_um"].min()
    height = grid["y1_um"].max() - grid["y0_um"].min()
    pitch = grid["x1_um"][0, 0] - grid["x0_um"][0, 0]
    over = int(numpy.sum(demand > capacity))
    text = [
        f"Global-route usage of {title}",
        "",
        "Route      global route in memory with the route stage's settings (scripts/congestion_map.tcl)",
        f"Overflow   {over} edges over capacity",
        f"Grid       {columns} x {lines} gcells of {pitch:.2f} um, die {width:.1f} x {height:.1f} um",
        f"Layers     {', '.join(f'{name} ({direction})' for name, direction in layers)}",
        "Share      tracks in use / tracks the router may use (blockages and layer adjustments taken off)",
        "Note       on M4 at the macros' pin edges a gcell's use can read one or two tracks low",
        "",
        "1. Layers",
        "",
        f"{'layer':<8}{'capacity':>10}{'in use':>10}{'share':>8}{'edge max':>10}{'edges full':>12}{'over':>6}",
    ]
    for number, (name, direction) in enumerate(layers):
        ratio = share(demand[number], capacity[number])
        full = int(numpy.sum((capacity[number] > 0) & (demand[number] >= capacity[number])))
        over = int(numpy.sum(demand[number] > capacity[number]))
        text.append(f"{name + ' ' + direction:<8}{capacity[number].sum():>10,.0f}{demand[number].sum():>10,.0f}"
                    f"{100 * demand[number].sum() / capacity[number].sum():>7.1f}%"
                    f"{100 * numpy.nanmax(ratio):>9.1f}%{full:>12,}{over:>6}")
    text.append(f"{'all':<8}{capacity.sum():>10,.0f}{demand.sum():>10,.0f}"
                f"{100 * demand.sum() / capacity.sum():>7.1f}%"
                f"{100 * numpy.nanmax(maps['all']):>9.1f}% (gcell, all layers)")
    for key, label in (("H", "horizontal"), ("V", "vertical")):
        text.append(f"{'':<8}highest gcell share, {label} layers: {100 * numpy.nanmax(maps[key]):.1f}%")

    text += ["", f"2. Tightest gcells, all layers (one in each {SPACING_UM:.0f} um square)", "",
             f"{'#':>2}  {'gcell (x0, y0) - (x1, y1), um':<36}{'in use / capacity':>18}{'share':>8}"
             f"{'H':>8}{'V':>8}  fullest layer"]
    for rank, place in enumerate(places, 1):
        x0, y0, x1, y1 = gcell_box(grid, place)
        used = demand[(slice(None),) + place]
        free = capacity[(slice(None),) + place]
        ratios = share(used, free)
        fullest = int(numpy.nanargmax(numpy.where(numpy.isnan(ratios), -1, ratios)))
        text.append(f"{rank:>2}  {f'({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f})':<36}"
                    f"{f'{used.sum():.0f} / {free.sum():.0f}':>18}{100 * maps['all'][place]:>7.1f}%"
                    f"{percent(maps['H'][place]):>8}{percent(maps['V'][place]):>8}"
                    f"  {layers[fullest][0]} {used[fullest]:.0f} / {free[fullest]:.0f}")

    text += ["", f"3. Tightest edges by layer (one in each {SPACING_UM:.0f} um square)", "",
             f"{'layer':<8}{'gcell (x0, y0) - (x1, y1), um':<36}{'in use / capacity':>18}{'share':>8}"]
    for number, (name, direction) in enumerate(layers):
        ratio = share(demand[number], capacity[number])
        for place in tightest(grid, ratio, capacity[number], PLACES_PER_LAYER):
            x0, y0, x1, y1 = gcell_box(grid, place)
            text.append(f"{name + ' ' + direction:<8}{f'({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f})':<36}"
                        f"{f'{demand[number][place]:.0f} / {capacity[number][place]:.0f}':>18}"
                        f"{100 * ratio[place]:>7.1f}%")
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("congestion_map")
        self.styles = {}
        self.font = kdb.TextGenerator.default_generator()

    def layer(self, fill, hollow=False, width=1):
        key = (fill, hollow, width)
        if key not in self.styles:
            self.styles[key] = self.layout.layer(len(self.styles) + 1, 0)
        return self.styles[key]

    def text(self, cell, string, x, y, height, align="left"):
        region = self.font.text(string, self.layout.dbu, height / self.font.dheight())
        box = region.bbox()
        shift = {"left": 0, "centre": box.width() // 2, "right": box.width()}[align]
        region.move(int(round(x / self.layout.dbu)) - shift, int(round(y / self.layout.dbu)))
        cell.shapes(self.layer(INK)).insert(region)

    def box(self, cell, x0, y0, x1, y1, fill, hollow=False, width=1):
        cell.shapes(self.layer(fill, hollow, width)).insert(kdb.DBox(x0, y0, x1, y1))

    def heat_map(self, name, grid, ratio, macros):
        cell = self.layout.create_cell(name)
        bins = numpy.where(numpy.isnan(ratio), -1,
                           numpy.where(ratio > 1.0, BINS, numpy.minimum((numpy.nan_to_num(ratio) * BINS).astype(int), BINS - 1)))
        to_dbu = 1.0 / self.layout.dbu
        x_edges = numpy.round(numpy.append(grid["x0_um"][:, 0], grid["x1_um"][-1, 0]) * to_dbu).astype(int)
        y_edges = numpy.round(numpy.append(grid["y0_um"][0, :], grid["y1_um"][0, -1]) * to_dbu).astype(int)
        regions = {}
        # Runs of one bin along each row of gcells, merged per bin
        for line in range(bins.shape[1]):
            values = bins[:, line]
            starts = numpy.flatnonzero(numpy.diff(values, prepend=values[0] - 1))
            ends = numpy.append(starts[1:], len(values))
            for start, end in zip(starts, ends):
                region = regions.setdefault(int(values[start]), kdb.Region())
                region.insert(kdb.Box(int(x_edges[start]), int(y_edges[line]), int(x_edges[end]), int(y_edges[line + 1])))
        for value, region in regions.items():
            if value < 0:
                fill = NO_CAPACITY
            elif value >= BINS:
                fill = OVER_CAPACITY
            else:
                fill = scale_colour((value + 0.5) / BINS)
            region.merge()
            cell.shapes(self.layer(fill)).insert(region)
        for _, _, x0, y0, x1, y1 in macros:
            self.box(cell, x0, y0, x1, y1, INK, hollow=True, width=2)
        self.box(cell, x_edges[0] / to_dbu, y_edges[0] / to_dbu, x_edges[-1] / to_dbu, y_edges[-1] / to_dbu,
                 INK, hollow=True, width=1)
        return cell

    def place(self, cell, scale, x, y):
        self.top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DCplxTrans(scale, 0, False, x, y)))

    def save(self, path, box):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.clear_layers()
        for (fill, hollow, width), index in self.styles.items():
            props = klay.LayerPropertiesNode()
            props.source = f"{self.layout.get_info(index).layer}/0@1"
            props.fill_color = fill
            props.frame_color = fill
            props.dither_pattern = 1 if hollow else 0
            props.width = width
            view.insert_layer(view.end_layers(), props)
        view.select_cell(self.top.cell_index(), 0)
        view.max_hier()
        width = int(round(box.width() * PIXELS_PER_UM))
        height = int(round(box.height() * PIXELS_PER_UM))
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)


def draw(path, title, grid, maps, macros, places):
    width = grid["x1_um"].max()
    height = grid["y1_um"].max()
    layers = grid["layers"]
    pitch = grid["x1_um"][0, 0] - grid["x0_um"][0, 0]
    picture = Picture()
    top = picture.top

    # Whole map, all layers, with the numbered tightest gcells
    main = picture.heat_map("all_layers", grid, maps["all"], macros)
    picture.place(main, 1.0, 0, 0)
    marks = [kdb.DBox(*gcell_box(grid, place)).enlarged(2.0, 2.0) for place in places]
    for rank, mark in enumerate(marks, 1):
        picture.box(top, mark.left, mark.bottom, mark.right, mark.top, INK, hollow=True, width=2)
        # Number beside its square, on the first side clear of the others
        sides = [(mark.right + 0.5, mark.top - 1.0, "left"), (mark.right + 0.5, mark.bottom - 3.0, "left"),
                 (mark.left - 0.5, mark.top - 1.0, "right"), (mark.left - 0.5, mark.bottom - 3.0, "right")]
        for x, y, align in sides:
            shift = 0 if align == "left" else -3.0 * len(str(rank))
            label = kdb.DBox(x + shift, y, x + shift + 3.0 * len(str(rank)), y + 4.0)
            if not any(label.overlaps(other) for other in marks):
                break
        picture.text(top, str(rank), x, y, 4.0, align)

    # Axes in um
    step = 50
    for tick in range(0, int(width) + 1, step):
        picture.box(top, tick - 0.2, -2.0, tick + 0.2, 0, INK)
        picture.text(top, str(tick), tick, -6.5, 3.5, "centre")
    for tick in range(0, int(height) + 1, step):
        picture.box(top, -2.0, tick - 0.2, 0, tick + 0.2, INK)
        picture.text(top, str(tick), -3.0, tick - 1.5, 3.5, "right")
    picture.text(top, "um", width + 3.0, -6.5, 3.5)

    # Title
    picture.text(top, f"Global-route usage of {title}", 0, height + 13.0, 6.0)
    picture.text(top, f"Tracks in use / free tracks per {pitch:.2f} um gcell, {layers[0][0]}-{layers[-1][0]} together; "
                      "numbers: tightest gcells", 0, height + 5.0, 3.6)

    # One panel a direction, beside the whole map
    panel_x = width + 14.0
    panel_height = height * PANEL_SCALE
    for key, label, y in (("H", "horizontal", height - panel_height), ("V", "vertical", 0.0)):
        panel = picture.heat_map(f"{label}_layers", grid, maps[key], macros)
        picture.place(panel, PANEL_SCALE, panel_x, y)
        names = ", ".join(name for name, direction in layers if direction == key)
        picture.text(top, f"{label} layers ({names})", panel_x, y + panel_height + 2.0, 3.6)

    # Colour scale
    bar_y = -22.0
    bar_width = 200.0
    for value in range(BINS):
        picture.box(top, bar_width * value / BINS, bar_y, bar_width * (value + 1) / BINS, bar_y + 6.0,
                    scale_colour((value + 0.5) / BINS))
    picture.box(top, 0, bar_y, bar_width, bar_y + 6.0, INK, hollow=True, width=1)
    for percent in range(0, 101, 10):
        x = bar_width * percent / 100
        picture.box(top, x - 0.2, bar_y - 1.5, x + 0.2, bar_y, INK)
        picture.text(top, str(percent), x, bar_y - 6.0, 3.5, "centre")
    picture.text(top, "tracks in use / free tracks, %", 0, bar_y - 12.5, 3.6)
    swatch_x = bar_width + 12.0
    for number, (fill, hollow, label) in enumerate(((OVER_CAPACITY, False, "over 100%"),
                                                     (NO_CAPACITY, False, "no free track"),
                                                     (INK, True, "macro"))):
        y = bar_y + 4.0 - 7.0 * number
        picture.box(top, swatch_x, y, swatch_x + 6.0, y + 4.0, fill, hollow=hollow, width=2 if hollow else 1)
        picture.text(top, label, swatch_x + 8.0, y + 0.4, 3.4)

    picture.save(path, kdb.DBox(-16.0, bar_y - 17.0, panel_x + width * PANEL_SCALE + 6.0, height + 22.0))


def main():
    if len(sys.argv) != 6:
        fail("usage: congestion_map.py CSV MACROS PNG REPORT TITLE")
    grid_path, macro_path, png, report, title = sys.argv[1:]
    grid = read_grid(grid_path)
    macros = read_macros(macro_path)

    directions = numpy.array([direction for _, direction in grid["layers"]])
    capacity, demand = grid["capacity"], grid["demand"]
    maps = {"all": share(demand.sum(0), capacity.sum(0))}
    for key in ("H", "V"):
        maps[key] = share(demand[directions == key].sum(0), capacity[directions == key].sum(0))
    places = tightest(grid, maps["all"], capacity.sum(0), PLACES)

    write_report(report, title, grid, maps, places)
    draw(png, title, grid, maps, macros, places)

    x0, y0, x1, y1 = gcell_box(grid, places[0])
    print(f"congestion_map.py: {grid['shape'][0]} x {grid['shape'][1]} gcells, {len(macros)} macros, "
          f"highest gcell {100 * maps['all'][places[0]]:.1f}% at ({x0:.2f}, {y0:.2f}) um; {png}, {report}")


if __name__ == "__main__":
    main()
