import sys

source, pin, target = sys.argv[1], sys.argv[2], sys.argv[3]

# The named pin's group is left out of the cell.
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"drop_lib_pin: no pin {pin} in {source}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(target, "w").write(text[:start] + text[end + 1:])
print(f"drop_lib_pin: pin {pin} left out of {target}")
