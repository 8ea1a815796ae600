# ==============================================================================
# stream_gds.py
# Routed DEF merged with the cells' GDS
# ==============================================================================

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L", "SL"]

# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

# The kit's technology file names its LEF relative to the DEF's folder, so a
# DEF streamed from elsewhere loses its vias with only a warning. The LEF
# files are given by full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
] + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
options.lefdef_config.lef_files += [os.path.abspath(path) for path in macro_lefs.split()]

# ------------------------------------------------------------------------------
# DEF with the cells' drawn layout
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: no cell {top_name} in {def_file}")

# Cells read from the LEF are emptied and filled again from the GDS. Vias
# that the DEF instantiates stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# A hardened block's GDS brings its own copies of the cells, which replace
# the ones above shape for shape.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in macro_gds.split():
    layout.read(os.path.abspath(path), macro_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in allow_empty.split():
        print(f"stream_gds: cell {cell.name} has no drawn layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} faults, no GDS written")

# Without dates the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(os.path.abspath(gds_file), save)
print(f"stream_gds: {gds_file}, {merged.cells()} cells")
