# Azurite-AME GDS stream

import os
import re
import sys

import klayout.db as db

env = os.environ
design = env["DESIGN_NAME"]
lef_files = [env["TECH_LEF"]] + env["SC_LEF"].split() + env["ADDITIONAL_LEFS"].split()
cell_gds = env["CELL_GDS"].split()
empty_allowed = re.compile(env["GDS_EMPTY_CELLS"])


def report(text):
    print(f"stream: {text}", flush=True)


# Read the DEF with the platform's layer map
# The LEF files are named in full, because the technology file counts its own LEF paths from the DEF's folder,
# and a DEF read from elsewhere would then lose its vias with only a warning.
technology = db.Technology()
technology.load(env["LAYER_MAP_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(env["FINAL_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {env['FINAL_DEF']}")
report(f"read {env['FINAL_DEF']} with {len(lef_files)} LEF files")

# Empty the cells that the LEF drew, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' layouts
for path in cell_gds:
    layout.read(path)
    report(f"merged {path}")

# Copy the design's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

# Check for cells without layout and for orphans
errors = 0
empty = []
for cell in output.each_cell():
    if cell.cell_index() == output_top.cell_index():
        continue
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            empty.append(cell.name)
        else:
            print(f"stream: ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
report(f"cells without layout, allowed: {' '.join(sorted(empty)) or 'none'}")

# Count the placed cells and the top's vias
instances = sum(1 for _ in output_top.each_inst())
vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
report(f"{instances} instances, {output.cells()} cells, {vias} via cells")
if vias == 0:
    print("stream: ERROR no via cells, the LEF files were not read")
    errors += 1

# Write without the time of writing
# The GDS header would otherwise carry the date, so that two builds of the same layout differ.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(env["FINAL_GDS"], options)
report(f"wrote {env['FINAL_GDS']}, {errors} errors")
sys.exit(1 if errors else 0)
