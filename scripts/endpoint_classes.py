#!/usr/bin/env python3
import sys
from pathlib import Path


def endpoint_class(endpoint, startpoint):
    if "/" not in endpoint:
        return None
    pin = endpoint.rsplit("/", 1)[1]
    inside = endpoint.startswith("u_pair") and endpoint.count("/") > 1
    where = "partition" if inside else "this level"
    if pin == "SE" and startpoint == "scan_en":
        return f"scan_en to SE, {where}"
    if pin == "D":
        return f"D pins, {where}"
    return None


def main(folders):
    status = 0
    for folder in folders:
        table = Path(folder) / "sta.tsv"
        if not table.is_file():
            print(f"endpoint_classes: no {table}")
            status = 1
            continue
        worst = {}
        rows = 0
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                print(f"endpoint_classes: unparsed line in {table}: {line}")
                return 1
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
            rows += 1
            name = endpoint_class(endpoint, startpoint)
            if name is None:
                continue
            key = (name, kind)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, endpoint)
        if not rows:
            print(f"endpoint_classes: no slack rows in {table}")
            status = 1
            continue
        for (name, kind), (slack, endpoint) in sorted(worst.items()):
            print(f"{folder}: {name}, {kind}: {slack * 1000:+.1f} ps at {endpoint}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
