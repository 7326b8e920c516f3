# Routed DEF to GDS
# Environment: STREAM_DEF, STREAM_GDS, STREAM_TECH (the technology file beside the DEF's copy of
# the platform), STREAM_CELLS (the cell libraries' GDS files, separated by spaces).
import glob
import os
import sys

import pya

definition = os.environ["STREAM_DEF"]
output = os.environ["STREAM_GDS"]
cell_files = os.environ["STREAM_CELLS"].split()

# Layer map and LEF of the platform, with paths from the DEF's folder
technology = pya.Technology()
technology.load(os.environ["STREAM_TECH"])
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 2
here = os.getcwd()
os.chdir(os.path.dirname(os.path.abspath(definition)))

# Add the cell and macro LEFs beside the technology LEF
# The platform's technology file names only the technology LEF. Without the cells' SIZE the DEF
# reader places every flipped or turned instance one cell height or width away from its place.
technology_lefs = list(options.lefdef_config.lef_files)
cell_lefs = sorted(set(glob.glob(os.path.join(os.path.dirname(technology_lefs[0]), "*.lef"))) - set(technology_lefs))
options.lefdef_config.lef_files = technology_lefs + cell_lefs
print(f"stream: technology {os.environ['STREAM_TECH']}, LEF {list(options.lefdef_config.lef_files)}")

# Collect the macro names of those LEFs
lef_macros = set()
for path in cell_lefs:
    with open(path) as lef:
        lef_macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
print(f"stream: {len(lef_macros)} macros in {len(cell_lefs)} cell and macro LEF files")

# Read the DEF from its own folder
layout = pya.Layout()
layout.read(os.path.basename(definition), options)
os.chdir(here)
top = layout.top_cell()
top_name = top.name
print(f"stream: top cell {top_name}, {layout.cells()} cells, dbu {layout.dbu} um")

# Fail on a placed cell that no LEF describes, since the reader then makes up a macro of no size
unknown = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name not in lef_macros]
if unknown:
    print(f"stream: FAIL, cells in no LEF: {', '.join(sorted(unknown))}")
    sys.exit(1)

# Vias come from the LEF, so a missing LEF shows as a layout without via cells
via_cells = [cell.name for cell in layout.each_cell() if "VIA" in cell.name.upper()]
if not via_cells:
    print("stream: FAIL, no via cells were made from the DEF; the LEF was not found")
    sys.exit(1)

# Fill the cells from the libraries' layouts
for path in cell_files:
    layout.read(path)
    print(f"stream: merged {path}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()
top = layout.cell(top_name)
if len(layout.top_cells()) != 1:
    print(f"stream: FAIL, {len(layout.top_cells())} top cells after the merge")
    sys.exit(1)

# Cells still without a layout
empty = [cell.name for cell in layout.each_cell()
         if cell.is_ghost_cell() or (cell.is_empty() and cell.cell_index() != top.cell_index())]
macros = [name for name in empty if name.startswith("fakeram")]
others = [name for name in empty if not name.startswith("fakeram")]
print(f"stream: {len(macros)} macro cells without layout, kept as black boxes: {', '.join(sorted(macros))}")
if others:
    print(f"stream: FAIL, cells without layout: {', '.join(sorted(others))}")
    sys.exit(1)

# Write the merged layout
# Timestamps are written as zero and the library is named after the top cell, so that the same DEF
# gives the same bytes on every run. Left alone, the library takes the name of the last cell GDS read.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.gds2_libname = top_name
layout.write(output, save)
print(f"stream: wrote {output}")
