#!/usr/bin/env python3
import argparse
import sys


def read_table(path):
    """Figures by (port, kind, clock), the crossing figures likewise, and the load of each output."""
    ports = {}
    crossings = {}
    loads = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "load":
                loads[words[1].strip("{}")] = float(words[2])
                continue
            if not words or words[0] not in ("port", "crossing"):
                continue
            # A bus bit comes braced from Tcl's list quoting.
            name = words[1].strip("{}")
            clock, first_kind, first, second_kind, second = words[2:7]
            figures = ports if words[0] == "port" else crossings
            for kind, value in ((first_kind, first), (second_kind, second)):
                figures[(name, kind, clock)] = None if value == "none" else float(value)
    return ports, crossings, loads


def label_of(key, clocks):
    """A port's row, with its clock where the port is timed against several."""
    name, kind, clock = key
    return f"{name} {kind} ({clock})" if len(clocks[(name, kind)]) > 1 else f"{name} {kind}"


def main():
    parser = argparse.ArgumentParser(description="Port timing of a Liberty model against flat timing.")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--exempt", nargs="*", default=[], help="ports whose figures are listed but not judged")
    parser.add_argument("--ports", nargs="*", help="judge these ports alone")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    flat, flat_crossings, flat_loads = read_table(args.flat)
    model, model_crossings, model_loads = read_table(args.model)
    label = f"{args.label}: " if args.label else ""
    faults = []
    rows = []

    # Both sides must time each output with one load.
    for name in sorted(set(flat_loads) | set(model_loads)):
        if args.ports is not None and name not in args.ports:
            continue
        if flat_loads.get(name) != model_loads.get(name):
            faults.append(f"{name}: load {flat_loads.get(name)} fF flat, {model_loads.get(name)} fF in the model")
    outputs = {name for name, kind, _ in set(flat) | set(model) if kind in ("late", "early")}
    for name in sorted(outputs - set(flat_loads) - set(model_loads)):
        if args.ports is None or name in args.ports:
            faults.append(f"{name}: an output without a load in either table")
    # The clocks of each row, over both tables
    clocks = {}
    for name, kind, clock in set(flat) | set(model):
        clocks.setdefault((name, kind), set()).add(clock)

    for key in sorted(set(flat) | set(model)):
        name, kind, clock = key
        if args.ports is not None and name not in args.ports:
            continue
        row = label_of(key, clocks)
        if key not in model or key not in flat:
            side = "flat" if key in flat else "model"
            faults.append(f"{row}: clock {clock} only in the {side} table")
            continue
        flat_value = flat[key]
        model_value = model[key]
        if flat_value is None and model_value is None:
            continue
        exempt = name in args.exempt
        if (flat_value is None) != (model_value is None):
            if exempt:
                print(f"readback_compare: {label}  {row}: flat {flat_value}, model {model_value} (not judged)")
            else:
                faults.append(f"{row}: {flat_value} flat, {model_value} in the model")
            continue
        difference = model_value - flat_value
        rows.append((abs(difference), row, kind, flat_value, model_value, difference, exempt))
        if abs(difference) > args.tolerance_ps and not exempt:
            faults.append(f"{row}: {flat_value:.1f} ps flat, {model_value:.1f} ps in the model, "
                          f"{difference:+.1f} ps")

    judged = [row for row in rows if not row[6]]
    for kind in sorted({row[2] for row in judged}):
        values = [row[5] for row in judged if row[2] == kind]
        within = sum(1 for value in values if abs(value) <= args.tolerance_ps)
        print(f"readback_compare: {label}{kind}: {len(values)} ports, {within} within {args.tolerance_ps:g} ps, "
              f"model minus flat from {min(values):+.1f} to {max(values):+.1f} ps")
    for row in sorted(rows, reverse=True)[:10]:
        _, name, kind, flat_value, model_value, difference, exempt = row
        note = " (not judged)" if exempt else ""
        print(f"readback_compare: {label}  {name}: flat {flat_value:.1f}, model {model_value:.1f}, "
              f"{difference:+.1f} ps{note}")

    # Paths between a port and the other clock's registers keep a maximum
    # delay that ignores clock latency, which the model cannot hold.
    listed = 0
    for key in sorted(set(flat_crossings) | set(model_crossings)):
        name, kind, clock = key
        if args.ports is not None and name not in args.ports:
            continue
        flat_value = flat_crossings.get(key)
        model_value = model_crossings.get(key)
        if flat_value is None and model_value is None:
            continue
        flat_text = "none" if flat_value is None else f"{flat_value:.1f}"
        model_text = "none" if model_value is None else f"{model_value:.1f}"
        print(f"readback_compare: {label}  {name} {kind} ({clock}, crossing): flat {flat_text}, model {model_text} (not judged)")
        listed += 1
    if listed:
        print(f"readback_compare: {label}{listed} crossing rows listed, not judged")
    for fault in faults[:30]:
        print(f"readback_compare: {label}{fault}")
    if not judged:
        faults.append("no port was compared")
    if faults:
        print(f"readback_compare: {label}{len(faults)} differences beyond {args.tolerance_ps:g} ps FAIL")
        sys.exit(1)
    print(f"readback_compare: {label}PASS")


if __name__ == "__main__":
    main()
