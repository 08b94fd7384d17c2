import sys

# Outline and pins of each macro in a LEF: what a chip that integrates the
# block sees. Obstructions are left out, because they follow the layout inside.
MACRO_KEYS = {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"}
PIN_KEYS = {"DIRECTION", "USE", "SHAPE"}
HEADER_KEYS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"}


def fail(path, number, line):
    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")


def read_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    in_port = in_obs = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if in_obs:
                if line == "END":
                    in_obs = False
                continue
            if macro is None:
                if key == "MACRO":
                    macro = words[1]
                    macros[macro] = {"outline": {}, "pins": {}}
                elif key == "END" and words[1:] == ["LIBRARY"]:
                    break
                elif key not in HEADER_KEYS:
                    fail(path, number, raw)
                continue
            if pin is None:
                if key == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"shapes": []}
                elif key == "OBS":
                    in_obs = True
                elif key in MACRO_KEYS:
                    macros[macro]["outline"][key] = " ".join(words[1:])
                elif key == "END" and words[1:] == [macro]:
                    macro = None
                else:
                    fail(path, number, raw)
                continue
            record = macros[macro]["pins"][pin]
            if in_port:
                if key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    record["shapes"].append((layer, key, tuple(float(value) for value in words[1:])))
                elif key == "END":
                    in_port = False
                else:
                    fail(path, number, raw)
            elif key == "PORT":
                in_port = True
                layer = None
            elif key in PIN_KEYS:
                record[key] = " ".join(words[1:])
            elif key == "END" and words[1:] == [pin]:
                record["shapes"].sort()
                pin = None
            else:
                fail(path, number, raw)
    if macro is not None or pin is not None:
        sys.exit(f"{path}: ends inside MACRO {macro}")
    if not macros:
        sys.exit(f"{path}: no MACRO")
    return macros


reference_path, candidate_path = sys.argv[1:3]
reference = read_lef(reference_path)
candidate = read_lef(candidate_path)

differences = []
if sorted(reference) != sorted(candidate):
    differences.append(f"macros {sorted(reference)} against {sorted(candidate)}")
for name in sorted(set(reference) & set(candidate)):
    old, new = reference[name], candidate[name]
    if old["outline"] != new["outline"]:
        differences.append(f"{name}: outline {old['outline']} against {new['outline']}")
    for pin in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"{name}: pin {pin} missing")
    for pin in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"{name}: pin {pin} added")
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        if old["pins"][pin] != new["pins"][pin]:
            differences.append(f"{name}: pin {pin} differs: {old['pins'][pin]} against {new['pins'][pin]}")

pins = sum(len(macro["pins"]) for macro in reference.values())
shapes = sum(len(pin["shapes"]) for macro in reference.values() for pin in macro["pins"].values())
if differences:
    for line in differences[:20]:
        print(line)
    print(f"LEF DIFFERS: {len(differences)} differences against {reference_path}")
    sys.exit(1)
print(f"LEF EQUAL: {len(reference)} macro, {pins} pins, {shapes} pin shapes, outline "
      f"{', '.join(f'{key} {value}' for macro in reference.values() for key, value in macro['outline'].items())}")
