import json
import os
import sys

source, patched_dir, target = sys.argv[1:4]
arguments = sys.argv[4:]
if "--drop" not in arguments:
    sys.exit("usage: lphy_top_revc_design.py SOURCE PATCHED TARGET NEW_RUN... --drop RUN...")
new_runs = arguments[:arguments.index("--drop")]
dropped = arguments[arguments.index("--drop") + 1:]

with open(source) as handle:
    design = json.load(handle)


def patched(path, folder):
    if not path.startswith(folder + "/"):
        sys.exit(f"{source} names {path}, which is not under {folder}/")
    copy = os.path.join(patched_dir, path)
    if not os.path.isfile(copy):
        sys.exit(f"{copy} is missing from the patched copy")
    return copy


# RTL, bench and model all come from the patched copy.
design["files"] = [patched(path, "rtl") for path in design["files"]]
design["bench"]["files"] = [patched(path, path.split("/")[0]) for path in design["bench"]["files"]]

# Revision A's runs less those whose sections other runs now carry, then
# revision C's own, each with +revision=C.
for run in dropped:
    if run not in design["bench"]["plusargs"]:
        sys.exit(f"{run} is not one of {source}'s bench runs")
runs = [run for run in design["bench"]["plusargs"] if run not in dropped] + new_runs
if not design["bench"]["plusargs"] or not new_runs:
    sys.exit("revision C needs revision A's bench runs and its own")
if len(set(runs)) != len(runs):
    sys.exit("a bench run is listed twice")
design["bench"]["plusargs"] = [f"{run} +revision=C" for run in runs]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
