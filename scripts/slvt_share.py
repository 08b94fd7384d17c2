#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 25.0
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS")
        if start < 0 or end < 0:
            raise ValueError(f"{path} has no COMPONENTS section")
        return DEF_COMPONENT.findall(text[start:end])
    return VERILOG_INSTANCE.findall(text)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in each level's own logic.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a netlist (.v) or a DEF per level")
    args = parser.parse_args()

    misses = 0
    for item in args.levels:
        level, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            print(f"slvt_share: {level}: cannot read {path or 'an unnamed file'}")
            misses += 1
            continue
        try:
            names = masters(path)
        except ValueError as error:
            print(f"slvt_share: {level}: {error}")
            misses += 1
            continue

        # Fill, tap and decap cells are no logic, and partitions and SRAMs
        # are counted at their own level.
        flavors = Counter()
        for name in names:
            match = CELL.search(name)
            if match and not PHYSICAL.match(name):
                flavors[match.group(1)] += 1
        total = sum(flavors.values())
        if total == 0:
            print(f"slvt_share: {level}: no standard cells in {path}")
            misses += 1
            continue
        share = 100.0 * flavors["SL"] / total
        verdict = "ok" if share <= LIMIT else f"over {LIMIT:.0f}%"
        print(f"slvt_share: {level}: {flavors['SL']} of {total} cells SLVT, {share:.1f}% "
              f"(LVT {flavors['L']}, RVT {flavors['R']}) from {path}, {verdict}")
        if share > LIMIT:
            misses += 1

    if misses:
        print("slvt_share: FAIL")
        sys.exit(1)
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
