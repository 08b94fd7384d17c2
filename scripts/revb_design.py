import json
import os
import sys

source, file_list, target = sys.argv[1:4]

with open(source) as handle:
    design = json.load(handle)
with open(file_list) as handle:
    files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

# The partition's sources come from the patched copy. The bench keeps the
# top's own RTL and runs, because the band is not visible at the ports.
if [os.path.basename(path) for path in files] != [os.path.basename(path) for path in design["files"]]:
    sys.exit(f"{file_list} does not list the same sources as {source}")
design["files"] = files

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
