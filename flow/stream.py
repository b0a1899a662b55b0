# GDS stream

import os
import sys

import klayout.db as db

# Arguments come from klayout -rd
def_file = globals()["def_file"]
layout_files = globals()["layout_files"]
gds_file = globals()["gds_file"]
technology = os.path.expandvars("$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt")


def fail(message):
    # KLayout ends with status 0 on sys.exit, so raise instead
    print(f"stream: FAIL: {message}", file=sys.stderr, flush=True)
    raise RuntimeError(message)


lefs, libraries, black_boxes = [], [], set()
with open(layout_files) as handle:
    for line in handle:
        kind, value = line.split()
        if kind == "lef":
            lefs.append(value)
        elif kind == "gds":
            libraries.append(value)
        elif kind == "black_box":
            black_boxes.add(value)
        else:
            fail(f"unknown line in {layout_files}: {line.strip()}")

# Take the platform's layer map and give the LEFs by absolute path, since the technology's own paths count from the DEF's folder
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config
print(f"stream: reading {def_file} with {len(lefs)} LEF files", flush=True)
layout = db.Layout()
layout.read(def_file, options)
if len(layout.top_cells()) != 1:
    fail(f"{def_file} gives {len(layout.top_cells())} top cells")
top = layout.top_cell()

# Fill the cell placeholders from the kit's GDS, keeping every cell an instance
for library in libraries:
    print(f"stream: merging {library}", flush=True)
    layout.read(library)

# Check that every placed cell has a layout, macros aside
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        if cell.name not in black_boxes:
            empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {sorted(empty)[:10]}")

# Write the SRAMs as empty cells, which sign-off reads as black boxes
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        cell.ghost_cell = False

# Drop library cells that nothing places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
print(f"stream: wrote {gds_file} with top cell {top.name} and {len(list(top.each_inst()))} instances", flush=True)
