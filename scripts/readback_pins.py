import os
import sys

import pya

lef_file = os.environ["READBACK_LEF"]
gds_file = os.environ["READBACK_GDS"]
macro = os.environ["READBACK_CELL"]
tolerance_um = float(os.environ.get("READBACK_PIN_TOLERANCE_UM", "0.002"))
platform = os.environ["PLATFORM_DIR"]

# The pin purpose and the label purpose of the kit's stream map.
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DRAWING_DATATYPE = 0
DIE_LAYER = (235, 0)


# KLayout ends with status 0 on sys.exit with a message, so every stop
# prints first and exits with 1.
def stop(message):
    print(f"readback_pins: {message}")
    print(f"readback_pins: {macro} FAIL")
    sys.exit(1)


for path in (lef_file, gds_file):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")

# LEF THROUGH THE KIT'S LAYER MAP
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = []
options.lefdef_config = config
abstract = pya.Layout()
abstract.read(lef_file, options)
abstract_cell = abstract.cell(macro)
if abstract_cell is None:
    stop(f"{lef_file} has no macro {macro}")

# GDS
layout = pya.Layout()
layout.read(gds_file)
if len(layout.top_cells()) != 1 or layout.top_cell().name != macro:
    stop(f"{gds_file} has top cells {[cell.name for cell in layout.top_cells()]}, not {macro} alone")
top = layout.top_cell()


def pin_layers(source):
    return {(info.layer, info.datatype): index for index, info in
            ((index, source.get_info(index)) for index in source.layer_indexes())}


def merged(cell, index):
    shapes = pya.Region(cell.shapes(index))
    shapes.merge()
    return shapes


def labels(cell, index):
    result = []
    for shape in cell.shapes(index).each():
        if shape.is_text():
            text = shape.text
            result.append((text.string, pya.Point(text.x, text.y)))
    return result


# Shapes are compared in database units, so both grids must be the same.
if abs(abstract.dbu - layout.dbu) > 1e-12:
    stop(f"database units differ: LEF read at {abstract.dbu} um, GDS at {layout.dbu} um")
tolerance = int(round(tolerance_um / layout.dbu))
lines = []
faults = []

# OUTLINE
abstract_layers = pin_layers(abstract)
gds_layers = pin_layers(layout)
if DIE_LAYER not in abstract_layers or DIE_LAYER not in gds_layers:
    stop("no outline layer 235/0 in the LEF or the GDS")
abstract_die = abstract_cell.dbbox_per_layer(abstract_layers[DIE_LAYER])
gds_die = top.dbbox_per_layer(gds_layers[DIE_LAYER])
lines.append(f"outline: LEF {abstract_die}, GDS {gds_die}")
for lef_value, gds_value in zip((abstract_die.left, abstract_die.bottom, abstract_die.right, abstract_die.top),
                                (gds_die.left, gds_die.bottom, gds_die.right, gds_die.top)):
    if abs(lef_value - gds_value) > tolerance_um:
        faults.append(f"outline differs: LEF {abstract_die}, GDS {gds_die}")
        break

# PIN SHAPES
# Only the top cell's own shapes count, so that the partitions' pins inside
# the top's GDS are not taken for the top's.
pin_keys = sorted({key for key in abstract_layers if key[1] == PIN_DATATYPE} |
                  {key for key in gds_layers if key[1] == PIN_DATATYPE})
gds_pin_shapes = {}
gds_metal = {}
for key in pin_keys:
    lef_region = merged(abstract_cell, abstract_layers[key]) if key in abstract_layers else pya.Region()
    gds_region = merged(top, gds_layers[key]) if key in gds_layers else pya.Region()
    gds_pin_shapes[key] = gds_region

    # A LEF pin may also hold metal of its layer that touches the GDS pin
    # shape, because the views move a via's enclosure that touches a pin into
    # that pin.
    drawing_key = (key[0], DRAWING_DATATYPE)
    touching = pya.Region()
    if drawing_key in gds_layers and not gds_region.is_empty():
        touching = pya.Region(top.begin_shapes_rec(gds_layers[drawing_key])).merged().interacting(gds_region)
    gds_metal[key] = touching
    lef_only = lef_region - (gds_region + touching)
    gds_only = gds_region - lef_region
    difference = (lef_only + gds_only).sized(-tolerance).sized(tolerance)
    if lef_region.is_empty() and gds_region.is_empty():
        continue
    lines.append(f"layer {key[0]}/{key[1]}: LEF {lef_region.count()} shapes, GDS {gds_region.count()} shapes, "
                 f"{difference.count()} differ beyond {tolerance_um} um")
    for polygon in list(difference.each())[:10]:
        box = polygon.bbox().to_dtype(layout.dbu)
        where = "LEF only" if not (lef_region & pya.Region(polygon.bbox())).is_empty() else "GDS only"
        faults.append(f"pin shape on {key[0]}/{key[1]} differs at {box} ({where})")

# PIN NAMES
# Each LEF label lies on a GDS pin shape of the same net, and each GDS pin
# net has a LEF label.
gds_nets = {}
for key in pin_keys:
    if key not in gds_layers:
        continue
    for shape in top.shapes(gds_layers[key]).each():
        net = shape.property(1)
        if net is not None:
            gds_nets.setdefault(str(net), []).append((key, shape.box))

lef_names = {}
for key in sorted(abstract_layers):
    if key[1] != LABEL_DATATYPE:
        continue
    for name, point in labels(abstract_cell, abstract_layers[key]):
        lef_names[name] = (key, point)

for name, (key, point) in sorted(lef_names.items()):
    boxes = [box for pin_key, box in gds_nets.get(name, []) if pin_key[0] == key[0]]
    if not boxes:
        faults.append(f"pin {name}: no GDS pin shape of that net on layer {key[0]}")
    elif not any(box.enlarged(tolerance, tolerance).contains(point) for box in boxes) and \
            (gds_metal.get((key[0], PIN_DATATYPE), pya.Region()).interacting(pya.Region(boxes))
             & pya.Region(pya.Box(point, point).enlarged(tolerance, tolerance))).is_empty():
        faults.append(f"pin {name}: LEF label at {point.to_dtype(layout.dbu)} lies on no GDS shape of its net")
for name in sorted(set(gds_nets) - set(lef_names)):
    faults.append(f"pin {name}: in the GDS, not in the LEF")
lines.append(f"pins: {len(lef_names)} in the LEF, {len(gds_nets)} nets with pin shapes in the GDS")

for line in lines:
    print(f"readback_pins: {line}")
for fault in faults[:40]:
    print(f"readback_pins: {fault}")
if faults:
    stop(f"{len(faults)} differences between {lef_file} and {gds_file}")
print(f"readback_pins: {macro} PASS")
