import sys

source, net, target = sys.argv[1], sys.argv[2], sys.argv[3]

# The D_NET of the named net is left out, so the timer finds its driver
# unannotated. The net may be named through the name map.
names = {net}
dropped = 0
keep = True
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == net and words[0][1:].isdigit():
            names.add(words[0])
        if words and words[0] == "*D_NET":
            keep = words[1] not in names
            dropped += not keep
        if keep:
            out.write(line)
        elif words and words[0] == "*END":
            keep = True
if dropped != 1:
    sys.exit(f"drop_spef_net: {dropped} nets named {net} in {source}")
print(f"drop_spef_net: {net} left out of {target}")
