# Streams a routed DEF to GDS with KLayout, with the cells' layouts in place of their
# abstracts. Run as: klayout -b -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd platform=DIR
#   -rd lefs="MACRO.lef ..." -rd gds="CELLS.gds ..."
import os

import pya

platform = os.path.abspath(platform)  # noqa: F821, set by -rd
lefs = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
cell_files = [os.path.abspath(path) for path in gds.split()]  # noqa: F821

# READER
# The platform's technology gives the layer map: drawn metal on datatype 0, pins on 251 and
# their labels on 2. LEF paths are absolute, since the technology's count from the DEF's
# folder and a wrong one loses the vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + lefs
config.read_lef_with_def = False

# The cells' own layouts replace their abstracts. The SRAM macros have none in the kit, so
# they stay empty cells, which the sign-off reads as black boxes by their LEF pins.
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821

top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"gds: {len(top)} top cells after reading the DEF")
top = top[0]

# MACROS WITHOUT LAYOUT
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name.startswith("fakeram"):
        cell.clear_shapes()
        empty.append(cell.name)

# PINS
# The port shapes are drawn metal too, so that a reader of drawn layers alone still finds
# them joined to the lane's wires.
pin_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        pin_layers[index] = layout.layer(info.layer, 0)
for pin, drawn in pin_layers.items():
    top.shapes(drawn).insert(top.shapes(pin))

# CHECKS
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith("fakeram")]
if missing:
    raise SystemExit(f"gds: cells without layout: {', '.join(sorted(missing)[:10])}")

layout.write(out)  # noqa: F821
print(f"gds: {out} with top cell {top.name}, {layout.cells()} cells; "  # noqa: F821
      f"empty macros {', '.join(sorted(set(empty)))}")
