import os
import sys

import pya

source = os.environ["MOVE_SOURCE"]
target = os.environ["MOVE_TARGET"]
step_um = float(os.environ.get("MOVE_STEP_UM", "1.0"))

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# The first standard cell found is moved, not a via.
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.endswith("_ASAP7_75t_L"):
        instance.transform(pya.DTrans(step_um, 0.0))
        print(f"MOVE {name} by {step_um} um in x")
        break
else:
    print(f"MOVE found no standard cell in {source}")
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(target, save_options)
