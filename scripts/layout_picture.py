# -----------------------------------------------------------------------------
# layout_picture.py : PNG of a placed or routed DEF
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE
# [-rd markers=FILE]: markers draws in orange each box of a report that
# global routing wrote ("bbox = (x1, y1) - (x2, y2)", in um).
import os
import re

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cell_lefs = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
    "fakeregfile_32x46.lef",
]


def options(lefs):
    # The kit's LEF names a GDS cell for each macro (FOREIGN); take the LEF's
    # own outline instead, so that no GDS is needed.
    load = pya.LoadLayoutOptions()
    lefdef = load.lefdef_config
    lefdef.macro_resolution_mode = 2
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    load.lefdef_config = lefdef
    load.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
    return load


# Cell views first, then the DEF, into one layout
layout = pya.Layout()
for name in cell_lefs:
    layout.read(os.path.join(lef_dir, name), options([tech_lef]))
layout.read(globals()["def"], options([tech_lef] + [os.path.join(lef_dir, name) for name in cell_lefs]))
top = [cell for cell in layout.top_cells() if cell.child_instances() > 0][0]

view = pya.LayoutView()
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells and macros in grey (not the die, nor the fillers, which would cover
# a finished block), the block's pins in red
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name == "OUTLINE":
        top.shapes(index).clear()
        for cell in layout.each_cell():
            if cell.name.startswith("FILLER"):
                cell.shapes(index).clear()
        colour = 0x808080
    elif info.name in ("M4.PIN", "M5.PIN"):
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index():
                cell.shapes(index).clear()
        colour = 0xd02020
    else:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

# Report boxes, on a layer of their own in the top cell
marker_file = globals().get("markers", "")
if marker_file:
    marker_layer = layout.layer(pya.LayerInfo(1000, 0, "MARKERS"))
    number = r"([-0-9.]+)"
    box_pattern = r"bbox = \(%s, %s\) - \(%s, %s\)" % (number, number, number, number)
    with open(marker_file) as report:
        for match in re.finditer(box_pattern, report.read()):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            top.shapes(marker_layer).insert(pya.DBox(x1, y1, x2, y2).enlarged(1.0, 1.0))
    props = pya.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.frame_color = 0xff8000
    props.fill_color = 0xff8000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1600, 1300)
