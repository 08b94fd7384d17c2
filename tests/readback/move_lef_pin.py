import re
import sys

source, pin, step_um, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

# The first RECT of the named pin is moved along x.
inside = False
moved = False
lines = []
for line in open(source):
    stripped = line.strip()
    if stripped == f"PIN {pin}":
        inside = True
    elif stripped == f"END {pin}":
        inside = False
    elif inside and not moved and stripped.startswith("RECT"):
        values = [float(value) for value in re.findall(r"-?\d+\.?\d*", stripped)]
        values[0] += step_um
        values[2] += step_um
        line = re.sub(r"RECT.*;", "RECT  " + " ".join(f"{value:.3f}" for value in values) + " ;", line)
        moved = True
    lines.append(line)
if not moved:
    sys.exit(f"move_lef_pin: no pin {pin} with a RECT in {source}")
open(target, "w").writelines(lines)
print(f"move_lef_pin: {pin} moved by {step_um} um in x")
