import json
import os
import sys

if len(sys.argv) != 5:
    sys.exit("usage: revd_design.py SOURCE PATCHED RUNS_FROM TARGET")
source, patched_dir, runs_from, target = sys.argv[1:5]

with open(source) as handle:
    design = json.load(handle)
with open(runs_from) as handle:
    runs = json.load(handle)["bench"]["plusargs"]


def patched(path):
    if path.split("/")[0] not in ("rtl", "tb", "model"):
        sys.exit(f"{source} names {path}, which is not under rtl/, tb/ or model/")
    copy = os.path.join(patched_dir, path)
    if not os.path.isfile(copy):
        sys.exit(f"{copy} is missing from the patched copy")
    return copy


# RTL, bench and model all come from the patched copy.
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
if isinstance(design.get("model"), str):
    design["model"] = patched(design["model"])

# Revision C's runs, each with +revision=D in place of +revision=C.
if not runs or any(not run.endswith(" +revision=C") for run in runs):
    sys.exit(f"{runs_from} has no runs, or a run without +revision=C")
design["bench"]["plusargs"] = [run.removesuffix(" +revision=C") + " +revision=D" for run in runs]

# The bench includes the files of revision D's receive-side and L0p cases.
design["bench"]["inc"] = [os.path.join(patched_dir, "tb")]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
