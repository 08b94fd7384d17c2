import re
import sys

source, pin, delta_ps, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

# Every cell_rise and cell_fall value of the named pin grows by the delta.
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"slow_lib_arc: no pin {pin} in {source}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
block = text[start:end]


def slower(match):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + delta_ps:.2f}", match.group(2))
    return match.group(1) + numbers


changed, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)", slower, block)
if count == 0:
    sys.exit(f"slow_lib_arc: pin {pin} has no delay tables")
open(target, "w").write(text[:start] + changed + text[end:])
print(f"slow_lib_arc: {count} tables of {pin} {delta_ps:+g} ps")
