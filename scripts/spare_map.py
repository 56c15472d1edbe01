# -----------------------------------------------------------------------------
# spare_map.py : PNG map of the spare cells that an ECO uses
# -----------------------------------------------------------------------------

# Run as: python3 scripts/spare_map.py DEF ECO_REPORT PNG
# DEF is an ECO's final DEF and ECO_REPORT its stage's eco.rpt. The layout is
# drawn north up from the cells' LEF outlines, as scripts/layout_picture.py
# draws it, with the area around the claim flops enlarged on the right. Over
# it stand the macros in grey, each spare island as a square (white with none
# of its cells used, then yellow to red as more are used), and in the colour
# of each bank its claim flop, the spares that serve it and the routed wires
# of every net that those spares drive.
#
# The spares of a bank are found in the DEF by tracing the claim flop's D pin
# back through spare cells, and must be exactly those that the report lists
# for the bank. The map is not written when no claim flop or no used spare is
# found, or when the two disagree.
import os
import re
import sys

import pya

# Spare cells
SPARE_OUTPUTS = ("Y", "QN")
ISLAND_CELLS = 8

# Drawing, in um of the die unless marked
ISLAND_UM = 2.5
CLAIM_UM = 2.5
INSET_MARGIN_UM = 5.0
GAP_UM = 10.0
TEXT_UM = 5.5
ROW_UM = 9.5
IMAGE_WIDTH = 1800

CELL_FILL = 0xd4d4d4
CELL_FRAME = 0xb0b0b0
MACRO_GREY = 0x8c8c8c
BANK_COLOURS = [0x1f6fe0, 0x20a040, 0x8040c0, 0x00c8d8, 0xe030c0, 0x8b5a2b, 0x000000, 0x98d000]

CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
    "fakeregfile_32x46.lef",
]


def fail(message):
    sys.exit(f"spare_map.py: {message}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_report(path):
    with open(path) as handle:
        report = handle.read()
    if "spares used, by bank" not in report:
        fail(f"no table of spares used in {path}")
    table = report.split("spares used, by bank", 1)[1].split("\n\n", 1)[0]

    # Rows: bank, purpose, spare, kind, distance
    banks = {}
    for bank, spare in re.findall(r"^\s+(\d+)\s.*\s(spare_island\d+_\w+)\s+\w+\s+[\d.]+$", table, re.M):
        banks[spare] = int(bank)
    return banks


def route_lines(route, units):
    lines = []
    for element in re.split(r"\bNEW\b", route):
        element = re.sub(r"RECT \([^)]*\)", "", element)
        points = []
        x = y = None
        for text_x, text_y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element):
            x = x if text_x == "*" else int(text_x) / units
            y = y if text_y == "*" else int(text_y) / units
            points.append((x, y))
        if len(points) > 1:
            lines.append(points)
    return lines


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section in {path}")
    return text[start:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"no UNITS or DIEAREA in {path}")
    units = int(units.group(1))
    die = [int(value) / units for value in die.groups()]

    components = {}
    placed = r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
    for name, master, x, y in re.findall(placed, section(text, "COMPONENTS", path), re.M):
        components[name] = (master, int(x) / units, int(y) / units)

    # Only the nets that touch a spare or a claim flop are kept
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS", path), re.M | re.S):
        body = match.group(2)
        if "spare_island" not in body and ".claim$" not in body:
            continue
        head, _, tail = body.partition(" + ")
        route = tail.split("ROUTED", 1)[1].split("+", 1)[0] if "ROUTED" in tail else ""
        nets[match.group(1)] = (re.findall(r"\( (\S+) (\S+) \)", head), route_lines(route, units))
    return die, components, nets


def cell_sizes(lef_dir):
    sizes = {}
    for name in CELL_LEFS:
        with open(os.path.join(lef_dir, name)) as handle:
            for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M | re.S):
                sizes[master] = (float(width), float(height))
    return sizes


# -----------------------------------------------------------------------------
# Spares behind each claim flop
# -----------------------------------------------------------------------------

def trace(start, drivers, pins_of, components):
    found = set()
    pending = [start]
    while pending:
        spare = drivers.get(pending.pop())
        if spare is None or spare in found:
            continue
        found.add(spare)

        # A spare flop's scan input leads along its chain, not back to the claim
        flop = components[spare][0].startswith("SDF")
        for pin, net in pins_of[spare].items():
            if pin == "D" if flop else pin not in SPARE_OUTPUTS:
                pending.append(net)
    return found


def length(lines):
    return sum(abs(x1 - x0) + abs(y1 - y0) for line in lines for (x0, y0), (x1, y1) in zip(line, line[1:]))


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

def read_layout(def_path, lef_dir):
    # Outlines of the placed cells, without wires, pins or the power grid,
    # which the map draws itself or leaves out
    load = pya.LoadLayoutOptions()
    lefdef = load.lefdef_config
    lefdef.lef_files = [os.path.join(lef_dir, name) for name in ["asap7_tech_1x_201209.lef"] + CELL_LEFS]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    for kind in ("routing", "special_routing", "via_geometry", "lef_pins", "obstructions", "pins", "blockages",
                 "regions", "labels", "lef_labels", "fills"):
        setattr(lefdef, "produce_" + kind, False)
    load.lefdef_config = lefdef
    layout = pya.Layout()

    # The reader warns of every layer left out
    pya.Logger.set_verbosity(-1)
    layout.read(def_path, load)
    return layout


class Sheet:
    def __init__(self, layout):
        self.layout = layout
        self.cell = layout.create_cell("spare_map")
        self.layers = []

    def layer(self, fill, frame=None, width=1, hollow=False):
        index = self.layout.layer(pya.LayerInfo(1000 + len(self.layers), 0))
        self.layers.append((index, fill, fill if frame is None else frame, width, hollow))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def line(self, layer, points):
        self.cell.shapes(layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], 0))

    def text(self, layer, string, x, y, height=TEXT_UM):
        region = pya.TextGenerator.default_generator().text(string, self.layout.dbu, height / 0.7)
        self.cell.shapes(layer).insert(region.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))
        return x + region.bbox().width() * self.layout.dbu


def clip(points, area):
    # Route segments are horizontal or vertical, so clipping each one to the
    # area is clipping its bounding box
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        left, right = max(min(x0, x1), area.left), min(max(x0, x1), area.right)
        bottom, top = max(min(y0, y1), area.bottom), min(max(y0, y1), area.top)
        if left <= right and bottom <= top:
            yield [(left, bottom), (right, top)] if (x1 - x0) * (y1 - y0) >= 0 else [(left, top), (right, bottom)]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_map.py DEF ECO_REPORT PNG")
    def_path, report_path, png = sys.argv[1:]
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    if not os.path.isdir(lef_dir):
        fail(f"no kit LEF folder {lef_dir} (FLOW_HOME)")

    listed = read_report(report_path)
    if not listed:
        fail(f"no used spare listed in {report_path}")
    die, components, nets = read_def(def_path)
    claims = {}
    for name in components:
        match = re.search(r"\[(\d+)\\?\]\.u_dbank\.claim\$", name)
        if match:
            claims[int(match.group(1))] = name
    if not claims:
        fail(f"no claim flop in {def_path}")

    # Each claim's D pin traced back through the spares that drive it
    pins_of = {}
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    drivers = {}
    for instance, pins in pins_of.items():
        if instance.startswith("spare_island") and not instance.endswith("_tie"):
            for pin in SPARE_OUTPUTS:
                if pin in pins:
                    drivers[pins[pin]] = instance
    used = {}
    for bank, claim in claims.items():
        for spare in trace(pins_of.get(claim, {}).get("D"), drivers, pins_of, components):
            used[spare] = bank
    if not used:
        fail(f"no used spare drives a claim flop in {def_path}")
    if used != listed:
        differ = sorted(set(used.items()) ^ set(listed.items()))
        fail(f"{len(differ)} spares differ between {def_path} and {report_path}, first {differ[:4]}")

    # Positions, islands and the wires of each used spare's output net
    sizes = cell_sizes(lef_dir)

    def outline(name):
        master, x, y = components[name]
        width, height = sizes[master]
        return pya.DBox(x, y, x + width, y + height)

    islands = {}
    for name in components:
        match = re.match(r"spare_island(\d+)_", name)
        if match:
            index = int(match.group(1))
            islands[index] = islands.get(index, pya.DBox()) + outline(name)
    counts = {}
    for spare in used:
        index = int(re.match(r"spare_island(\d+)_", spare).group(1))
        counts[index] = counts.get(index, 0) + 1
    wires = {}
    for spare, bank in used.items():
        net = next(net for pin, net in pins_of[spare].items() if pin in SPARE_OUTPUTS)
        wires[net] = (bank, nets[net][1])
    reach = {}
    for spare, bank in used.items():
        offset = outline(spare).center() - outline(claims[bank]).center()
        reach[spare] = abs(offset.x) + abs(offset.y)
    longest_net = max(wires, key=lambda net: length(wires[net][1]))
    farthest = max(reach, key=reach.get)

    # Layout, with the area around the claims clipped and enlarged beside the die
    layout = read_layout(def_path, lef_dir)
    top = layout.top_cell()
    cells = layout.find_layer(pya.LayerInfo("OUTLINE"))
    macros = layout.layer(pya.LayerInfo(999, 0))
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("FILLER"):
            cell.shapes(cells).clear()
        elif cell.name.startswith("fake"):
            cell.move(cells, macros)

    area = pya.DBox()
    for claim in claims.values():
        area += outline(claim)
    area = area.enlarged(INSET_MARGIN_UM, INSET_MARGIN_UM) & pya.DBox(*die)
    scale = (die[3] - die[1]) / area.height()
    inset_left = die[2] + GAP_UM

    def enlarged(x, y):
        return inset_left + (x - area.left) * scale, die[1] + (y - area.bottom) * scale

    def enlarged_box(box):
        return pya.DBox(*enlarged(box.left, box.bottom), *enlarged(box.right, box.top))

    sheet = Sheet(layout)
    sheet.cell.insert(pya.DCellInstArray(top.cell_index(), pya.DTrans()))
    sheet.cell.insert(pya.DCellInstArray(layout.clip(top, area).cell_index(),
                                         pya.DCplxTrans(scale, 0, False, *enlarged(0, 0))))
    inset = enlarged_box(area)

    # Layers, bottom first
    free_layer = sheet.layer(0xffffff, 0x000000)
    spare_layers = [sheet.layer(colour, 0x000000) for colour in BANK_COLOURS]
    wire_layers = [sheet.layer(colour, width=2) for colour in BANK_COLOURS]
    island_layers = [sheet.layer(0xffffff if count == 0 else 0xff0000 | int(220 * (1 - count / ISLAND_CELLS)) << 8,
                                 0x000000) for count in range(ISLAND_CELLS + 1)]
    claim_layers = [sheet.layer(colour, 0x000000, width=3) for colour in BANK_COLOURS]
    frame = sheet.layer(0x000000, width=2, hollow=True)
    black = sheet.layer(0x000000)

    # Die: wires, islands, claims
    for bank, lines in wires.values():
        for points in lines:
            sheet.line(wire_layers[bank], points)
    for index, box in islands.items():
        count = min(counts.get(index, 0), ISLAND_CELLS)
        sheet.box(island_layers[count], pya.DBox(box.center(), box.center()).enlarged(ISLAND_UM / 2, ISLAND_UM / 2))
    for bank, claim in claims.items():
        centre = outline(claim).center()
        sheet.box(claim_layers[bank], pya.DBox(centre, centre).enlarged(CLAIM_UM / 2, CLAIM_UM / 2))
    sheet.box(frame, pya.DBox(*die))
    sheet.box(frame, area)

    # Enlarged area: every spare cell, wires, claims
    for name in components:
        if name.startswith("spare_island") and not name.endswith("_tie") and area.contains(outline(name).center()):
            sheet.box(spare_layers[used[name]] if name in used else free_layer, enlarged_box(outline(name)))
    for bank, lines in wires.values():
        for points in lines:
            for segment in clip(points, area):
                sheet.line(wire_layers[bank], [enlarged(x, y) for x, y in segment])
    for bank, claim in claims.items():
        sheet.box(claim_layers[bank], enlarged_box(outline(claim)))
    sheet.box(frame, inset)

    # Legend under the die, scale bars
    swatch = TEXT_UM
    row = die[1] - GAP_UM - TEXT_UM
    x = die[0]
    for layer, label in ((sheet.layer(MACRO_GREY), "MACRO"), (sheet.layer(CELL_FILL, CELL_FRAME), "STANDARD CELL"),
                         (free_layer, "SPARE CELL, FREE")):
        sheet.box(layer, pya.DBox(x, row, x + swatch, row + swatch))
        x = sheet.text(black, label, x + swatch + 2, row) + 7
    sheet.box(black, pya.DBox(x, row + 1.5, x + 20, row + 3))
    sheet.text(black, "20 UM", x + 23, row)
    row -= ROW_UM
    x = sheet.text(black, "ISLAND, CELLS USED:", die[0], row) + 3
    for count, layer in enumerate(island_layers):
        sheet.box(layer, pya.DBox(x, row, x + swatch, row + swatch))
        x = sheet.text(black, str(count), x + swatch + 1.5, row) + 4
    row -= ROW_UM
    x = sheet.text(black, "BANK", die[0], row) + 3
    for bank, layer in enumerate(claim_layers):
        sheet.box(layer, pya.DBox(x, row, x + swatch, row + swatch))
        x = sheet.text(black, str(bank), x + swatch + 1.5, row) + 4
    sheet.text(black, "CLAIM FLOP (THICK FRAME), SPARES USED, NETS", x, row)

    text_row = die[1] - GAP_UM - TEXT_UM
    sheet.text(black, f"FRAMED AREA, {scale:.1f} TIMES", inset.left, text_row)
    text_row -= ROW_UM
    sheet.box(black, pya.DBox(inset.left, text_row + 1.5, inset.left + 2 * scale, text_row + 3))
    sheet.text(black, "2 UM", inset.left + 2 * scale + 3, text_row)

    # View: cells in light grey, as in the layout pictures, then the layers
    # above in their order
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.select_cell(sheet.cell.cell_index(), 0)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for index, fill, edge, width, hollow in [(cells, CELL_FILL, CELL_FRAME, 1, False),
                                             (macros, MACRO_GREY, MACRO_GREY, 1, False)] + sheet.layers:
        info = layout.get_info(index)
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = fill
        props.frame_color = edge
        props.width = width
        props.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), props)

    world = pya.DBox(die[0], row - 2, inset.right, die[3]).enlarged(3, 3)
    height = round(IMAGE_WIDTH * world.height() / world.width())
    view.zoom_box(world)
    view.save_image(png, IMAGE_WIDTH, height)

    print(f"spare_map.py: {len(claims)} claim flops, {len(used)} used spares in {len(counts)} of {len(islands)} islands, "
          f"{len(wires)} nets drawn ({sum(len(line) - 1 for _, lines in wires.values() for line in lines)} wire segments, "
          f"{sum(length(lines) for _, lines in wires.values()):.1f} um routed)")
    print(f"spare_map.py: longest routed net {longest_net} {length(wires[longest_net][1]):.1f} um; "
          f"farthest spare {farthest} {reach[farthest]:.1f} um from the claim of bank {used[farthest]}")
    print(f"spare_map.py: map {png} ({IMAGE_WIDTH} x {height}), enlarged area {area.left:.1f} {area.bottom:.1f} "
          f"{area.right:.1f} {area.top:.1f} um at {scale:.1f} times")


if __name__ == "__main__":
    main()
