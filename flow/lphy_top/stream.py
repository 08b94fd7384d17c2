import fnmatch
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
cell_gds_files = os.environ["GDS_FILES"].split()
partition_gds = os.environ["PARTITION_GDS"]
allowed_empty = os.environ.get("GDS_ALLOW_EMPTY", "").split()
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split() \
    + os.environ["PARTITION_LEFS"].split()

# LAYER MAP FROM THE KIT
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to the DEF's folder, and a LEF missed that
# way drops every via with only a warning, so each LEF is given in full.
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.macro_resolution_mode = 2
options.lefdef_config = config

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"STREAM {def_file}: top cell {top.name}, {layout.cells()} cells")

# CELL LAYOUTS
for path in cell_gds_files:
    layout.read(path)
    print(f"STREAM merged {path}")

# PARTITION
# The partition's GDS carries its own copies of the kit's cells. Those are
# already in the layout and are skipped, so only the partition's own cell
# takes its content from this file.
partition_options = pya.LoadLayoutOptions()
partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(partition_gds, partition_options)
print(f"STREAM merged {partition_gds}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECKS
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            print(f"STREAM {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
if missing:
    print(f"STREAM no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)

partition = layout.cell("lane_pair")
if partition is None or partition.is_empty() or partition.child_instances() == 0:
    print("STREAM lane_pair has no placed cells of its own, so its GDS was not merged")
    sys.exit(1)
print(f"STREAM lane_pair holds {partition.child_instances()} instances")

via_cells = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA"))
print(f"STREAM {via_cells} via cells")
if via_cells == 0:
    print("STREAM the layout has no vias, so the technology LEF was not read")
    sys.exit(1)

layout.write(gds_file)
print(f"STREAM wrote {gds_file}")
