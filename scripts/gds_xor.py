import os
import re
import sys
from collections import Counter

import pya

reference_file = os.environ["XOR_REFERENCE"]
candidate_file = os.environ["XOR_CANDIDATE"]
report_file = os.environ.get("XOR_REPORT")
kit_folder = os.path.join(os.environ["PLATFORM_DIR"], "KLayout")

# LAYER NAMES FROM THE KIT
# The layer properties name most layers. The technology's stream map adds
# the die area.
layer_names = {}
with open(os.path.join(kit_folder, "asap7.lyp")) as handle:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<\s]+)\s+([^<\s]+)", handle.read()):
        layer, datatype, name, purpose = match.groups()
        layer_names[(int(layer), int(datatype))] = (name, purpose.lower())
with open(os.path.join(kit_folder, "asap7.lyt")) as handle:
    for name, layer, datatype in re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", handle.read()):
        base, _, purpose = name.partition(".")
        layer_names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))

routing_layers = {f"M{index}" for index in range(1, 10)} | {f"V{index}" for index in range(1, 9)}
text_purposes = {"pin", "label"}


# KLayout ends with status 0 on sys.exit with a message, so every stop
# prints first and exits with 1.
def stop(message):
    print(f"XOR {message}")
    sys.exit(1)


def layer_class(key):
    """Metal for M1 to M9 and V1 to V8, text for pins and labels, base otherwise."""
    name, purpose = layer_names.get(key, (None, None))
    if name in routing_layers:
        return "metal"
    if purpose in text_purposes or name == "TEXT":
        return "text"
    return "base"


def layer_label(key):
    name, purpose = layer_names.get(key, ("unknown", "layer"))
    return f"{key[0]}/{key[1]} {name} {purpose}"


def read(path):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        stop(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


reference = read(reference_file)
candidate = read(candidate_file)
reference_top = reference.top_cell()
candidate_top = candidate.top_cell()
if reference_top.name != candidate_top.name:
    stop(f"top cells differ: {reference_top.name} and {candidate_top.name}")
if reference.dbu != candidate.dbu:
    stop(f"database units differ: {reference.dbu} and {candidate.dbu}")


def layer_indices(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


reference_layers = layer_indices(reference)
candidate_layers = layer_indices(candidate)
keys = sorted(set(reference_layers) | set(candidate_layers))


def region(layout, top, indices, key):
    if key not in indices:
        return pya.Region()
    result = pya.Region(top.begin_shapes_rec(indices[key]))
    result.merge()
    return result


# LAYER XOR
lines = []
changed = {"metal": [], "text": [], "base": []}
for key in keys:
    difference = region(reference, reference_top, reference_layers, key) ^ \
        region(candidate, candidate_top, candidate_layers, key)
    area = difference.area() * reference.dbu * reference.dbu
    kind = layer_class(key)
    if not difference.is_empty():
        changed[kind].append(layer_label(key))
    lines.append(f"{layer_label(key):32s} {kind:6s} {area:12.4f} um2 {difference.count():8d} shapes")

# PLACED CELLS
# Vias are cells of their own in a streamed DEF, so only cells that carry
# base layers are compared as instances.
def placed_cells(layout, top, indices):
    base_indices = [index for key, index in indices.items() if layer_class(key) == "base"]
    counts = Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if any(not cell.bbox_per_layer(index).empty() for index in base_indices):
            counts[(cell.name, str(instance.cplx_trans))] += instance.size()
    return counts


reference_cells = placed_cells(reference, reference_top, reference_layers)
candidate_cells = placed_cells(candidate, candidate_top, candidate_layers)
removed = reference_cells - candidate_cells
added = candidate_cells - reference_cells
if not reference_cells:
    stop(f"found no placed cells in {reference_file}")

lines.append(f"placed cells: {sum(reference_cells.values())} in the reference, {sum(candidate_cells.values())} in the candidate, "
             f"{sum(removed.values())} gone or moved, {sum(added.values())} new or moved")
for (name, transformation), count in sorted(removed.items())[:20]:
    lines.append(f"  only in the reference: {name} at {transformation}")
for (name, transformation), count in sorted(added.items())[:20]:
    lines.append(f"  only in the candidate: {name} at {transformation}")

lines.append("metal layers changed: " + (", ".join(changed["metal"]) or "none"))
lines.append("text layers changed: " + (", ".join(changed["text"]) or "none"))
lines.append("layers below M1 changed: " + (", ".join(changed["base"]) or "none"))
failed = bool(changed["base"] or removed or added)
lines.append(f"XOR {'FAIL' if failed else 'PASS'} {candidate_file} against {reference_file}")

output = "\n".join(lines) + "\n"
print(output, end="")
if report_file:
    with open(report_file, "w") as handle:
        handle.write(output)
sys.exit(1 if failed else 0)
