#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s+)?([^;]+);", re.M)
VARIANT = re.compile(r"(__[0-9a-f]+)?(\$\d+)?$")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg"}

# Output pins of the kit's cells
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_modules(path):
    modules = {}
    for match in MODULE.finditer(Path(path).read_text()):
        name, body = match.groups()
        instances = []
        for found in INSTANCE.finditer(body):
            kind, instance, pins = found.groups()
            if kind in KEYWORDS:
                continue
            instances.append((kind, instance.lstrip("\\"), {pin: net.strip() for pin, net in PIN.findall(pins)}))
        outputs = {port.strip() for group in OUTPUT.findall(body) for port in group.split(",")}
        modules[name] = (instances, outputs)
    return modules


def unit_of(kind):
    return VARIANT.sub("", kind)


def is_register(pins):
    return "CLK" in pins and ("QN" in pins or "Q" in pins)


def count(modules, kind, memo, boxes=()):
    """Cells and registers below one module, macros included."""
    if kind not in memo:
        cells = registers = 0
        for child, _, pins in modules[kind][0]:
            if child in boxes:
                continue
            if child in modules:
                child_cells, child_registers = count(modules, child, memo)
                cells += child_cells
                registers += child_registers
            else:
                cells += 1
                registers += is_register(pins)
        memo[kind] = (cells, registers)
    return memo[kind]


def flat_count(path, top, boxes):
    modules = read_modules(path)
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    return count(modules, top, {}, boxes)


def gate_summary(path, top, boxes):
    """Logic cells, those of three or more inputs, and the two-input gates
    they stand for (inputs less one, for each output)."""
    logic = wide = gates = 0
    for kind, _, pins in read_modules(path)[top][0]:
        if kind in boxes or any("clk" in pin.lower() for pin in pins):
            continue
        inputs = sum(pin not in CELL_OUTPUTS for pin in pins)
        outputs = len(pins) - inputs
        if inputs == 0:
            continue
        logic += 1
        wide += inputs >= 3
        gates += outputs * (inputs - 1)
    return (f"logic cells {logic:,}, of which {wide:,} have three or more inputs; "
            f"as two-input gates {gates:,}")


def level_rows(level, grouped, boxes):
    modules = read_modules(grouped)
    if level not in modules:
        raise ValueError(f"{grouped} has no module {level}")
    instances, _ = modules[level]
    totals = {}

    # Drivers of the level's own nets
    driver = {}
    for kind, name, pins in instances:
        if kind in modules:
            outputs = modules[kind][1]
        elif kind in boxes:
            outputs = boxes[kind]
        else:
            outputs = CELL_OUTPUTS
        driven = [net for pin, net in pins.items() if pin in outputs]
        if not driven and kind not in modules and kind not in boxes:
            raise ValueError(f"{level}: no known output on {kind} {name}")
        for net in driven:
            driver[net] = (kind, name)

    # A cell of the level's own is counted with the unit that feeds it, when
    # exactly one does through other such cells. Registers stop the search.
    cell_pins = {name: (kind, pins) for kind, name, pins in instances}
    sources_memo = {}

    def sources(name, seen):
        if name in sources_memo:
            return sources_memo[name]
        kind, pins = cell_pins[name]
        found = set()
        for pin, net in pins.items():
            if pin in CELL_OUTPUTS or net.startswith(("1'", "'")):
                continue
            if net not in driver:
                found.add("level")
                continue
            source_kind, source = driver[net]
            if source_kind in modules:
                found.add(source)
            elif source_kind in boxes or is_register(cell_pins[source][1]):
                found.add("level")
            elif source not in seen:
                seen.add(source)
                found |= sources(source, seen)
        sources_memo[name] = found
        return found

    unit_names = {name: unit_of(kind) for kind, name, _ in instances if kind in modules}
    rows = defaultdict(lambda: Counter())
    between = Counter()
    for kind, name, pins in instances:
        if kind in modules:
            cells, registers = count(modules, kind, totals)
            row = rows[unit_of(kind)]
            row["instances"] += 1
            row["cells"] += cells
            row["registers"] += registers
        elif kind in boxes:
            rows[kind]["instances"] += 1
            rows[kind]["boxes"] += 1
        else:
            found = set() if is_register(pins) else sources(name, {name})
            units = found - {"level"}
            if len(found) == 1 and units:
                key = unit_names[units.pop()]
                rows[key]["border"] += 1
            elif not units:
                key = "own"
            else:
                key = "between"
                between[" + ".join(sorted(found))] += 1
            rows[key]["cells"] += 1
            rows[key]["registers"] += is_register(pins)
    return rows, between


def table(level, rows, flat):
    header = ("unit", "instances", "cells", "at its outputs", "registers")
    lines = []
    total = Counter()
    units = sorted((key for key in rows if key not in ("own", "between") and not rows[key]["boxes"]),
                   key=lambda key: -rows[key]["cells"])
    for key in units:
        row = rows[key]
        cells = row["cells"]
        total.update(cells=cells, registers=row["registers"])
        lines.append((f"``{key}``", str(row["instances"]), f"{cells:,}", f"{row['border']:,}", f"{row['registers']:,}"))
    labels = {"own": f"``{level}`` itself", "between": "between units"}
    for key in ("own", "between"):
        if key in rows:
            row = rows[key]
            total.update(cells=row["cells"], registers=row["registers"])
            lines.append((labels[key], "", f"{row['cells']:,}", "", f"{row['registers']:,}"))
    lines.append(("total", "", f"{total['cells']:,}", "", f"{total['registers']:,}"))

    if (total["cells"], total["registers"]) != flat:
        raise ValueError(f"{level}: the groups hold {total['cells']} cells and {total['registers']} registers, "
                         f"the flow's netlist {flat[0]} and {flat[1]}")

    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Cells and registers of each RTL unit at synthesis.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=GROUPED,FLAT",
                        help="the level, its netlist with units grouped, and the flow's flat netlist")
    args = parser.parse_args()

    failed = False
    flats = {}
    for item in args.levels:
        level, _, paths = item.partition("=")
        flats[level] = paths.partition(",")[2]

    # Port directions of hardened blocks come from their own netlists.
    boxes = {}
    for level, flat in flats.items():
        if Path(flat).is_file():
            boxes[level] = read_modules(flat)[level][1]

    for item in args.levels:
        level, _, paths = item.partition("=")
        grouped, _, flat = paths.partition(",")
        try:
            inner = {name: ports for name, ports in boxes.items() if name != level}
            rows, between = level_rows(level, grouped, inner)
            print(f"{level}\n\n{table(level, rows, flat_count(flat, level, inner))}\n")
            print("between units, by the units that feed them (level: ports and the level's registers)")
            for sources, cells in between.most_common():
                print(f"  {cells:6,}  {sources}")
            print(f"\n{gate_summary(flat, level, inner)}\n")
        except (OSError, ValueError, KeyError) as error:
            print(f"cell_table: {level}: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
