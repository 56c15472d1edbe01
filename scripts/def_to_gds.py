# -----------------------------------------------------------------------------
# def_to_gds.py : routed DEF streamed to GDS with the kit's cells
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/def_to_gds.py -rd def=FILE -rd gds=FILE
#         -rd lyt=FILE -rd lefs=A,B,... -rd cells=A.gds,B.gds -rd empty=REGEX
# Layers follow the technology file's LEF/DEF layer map. Standard cells come
# from the kit's GDS and stay instances; cells whose names match 'empty' have
# no GDS on this machine and stay empty black boxes. Any other cell without a
# GDS, or one that the DEF places but no file holds, stops the run.
import re
import sys

import pya

lef_files = [name for name in lefs.split(",") if name]
cell_files = [name for name in cells.split(",") if name]
empty_pattern = re.compile(empty)

# Cell names that the kit's GDS files hold, and the masters that the LEF
# files define
gds_cells = set()
for name in cell_files:
    library = pya.Layout()
    library.read(name)
    gds_cells.update(cell.name for cell in library.each_cell())

lef_masters = set()
for name in lef_files:
    with open(name) as lef:
        lef_masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_files
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

misses = []
for cell in layout.each_cell():
    if cell.name not in lef_masters:
        continue
    if empty_pattern.fullmatch(cell.name):
        cell.clear_shapes()
        cell.clear_insts()
    elif cell.name not in gds_cells:
        misses.append(cell.name)

if misses:
    print("Error: %d cells have no GDS, such as %s" % (len(misses), ", ".join(sorted(misses)[:5])))
    sys.exit(1)

layout.write(gds)
print("wrote %s: top %s, %d cells" % (gds, top.name, layout.cells()))
