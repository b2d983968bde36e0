# GDS of the routed design: the DEF's wiring on the seven-layer map, with each cell's
# layout merged in from the library GDS. Run by $PYTHON_EXE with the flow's settings in
# the environment.

import glob
import os
import sys

import klayout.db as db

top = os.environ["TOP"]
tech_dir = os.path.abspath(os.environ["TECH_DIR"])
build_dir = os.environ["BUILD_DIR"]
# the release's routed design unless an ECO stage names its own
layout_def = os.environ.get("GDS_DEF", os.path.join(build_dir, "route", top + ".def"))
output = os.environ.get("GDS_OUT", os.path.join(build_dir, "gds", top + ".gds"))

# macros with no layout in the kit; they stay empty cells, read as black boxes
empty_allowed = ("fakeram",)

technology = db.Technology()
technology.load(os.path.join(tech_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths in the technology file count from the DEF's folder, so they are given in full here
lef_files = [os.path.join(tech_dir, "lef", "asap7_tech_1x_201209.lef")]
for flavour in ("L", "R", "SL"):
    lef_files.append(os.path.join(tech_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour))
for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"):
    lef_files.append(os.path.join(tech_dir, "lef", macro + ".lef"))
config.lef_files = lef_files
config.read_lef_with_def = False

# cells come from their GDS only, never from LEF geometry
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(layout_def, options)
design = layout.cell(top)
if design is None:
    sys.exit("gds: %s has no cell %s" % (layout_def, top))

# cell layouts from the libraries
libraries = sorted(glob.glob(os.path.join(tech_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for library in libraries:
    cells = db.Layout()
    cells.read(library)
    for cell in cells.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == design.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)

# every cell under the top needs a layout, except the listed macros
missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(empty_allowed):
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(missing)))

# layers that the DEF reader makes for blockages, regions and outlines have no GDS number
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer < 0:
        layout.delete_layer(index)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell(-1)

os.makedirs(os.path.dirname(output), exist_ok=True)
layout.write(output)
print("gds: %s, %d cells, %d layers" % (output, layout.cells(), len(layout.layer_indexes())))
