import json
import os
import sys

source, patched_rtl, target = sys.argv[1:4]

with open(source) as handle:
    design = json.load(handle)

# Every source comes from the patched copy, and the copy must hold each one.
files = []
for path in design["files"]:
    if not path.startswith("rtl/"):
        sys.exit(f"{source} names {path}, which is not under rtl/")
    patched = os.path.join(patched_rtl, path[len("rtl/"):])
    if not os.path.isfile(patched):
        sys.exit(f"{patched} is missing from the patched copy")
    files.append(patched)
design["files"] = files

# The reference model follows revision B only when the run asks for it.
runs = design["bench"]["plusargs"]
if not runs:
    sys.exit(f"{source} has no bench runs")
design["bench"]["plusargs"] = [run if "+revision=" in run else f"{run} +revision=B" for run in runs]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
