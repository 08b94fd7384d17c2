#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="The frozen check of a sign-off run, for the hand-off.")
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("output")
    args = parser.parse_args()

    report_path = Path(args.report)
    if not report_path.is_file():
        sys.exit(f"frozen_result: no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    frozen = report.get("checks", {}).get("frozen")
    if frozen is None:
        sys.exit(f"frozen_result: {report_path} has no frozen check")

    # The result stands for the layouts it read only. A DEF that changed
    # since then makes it stale, and it is not handed off.
    inputs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not inputs:
        sys.exit(f"frozen_result: {report_path} names no DEF among its inputs")
    stale = [name for name, digest in inputs.items() if not Path(name).is_file() or sha256(name) != digest]
    if stale:
        sys.exit(f"frozen_result: {', '.join(stale)} changed since {report_path} was written; run the frozen check again")

    lines = [f"run: {report_path.parent}",
             f"design: {report.get('name')} (signoff {report.get('version')}, run verdict {report.get('verdict')})",
             f"frozen: {frozen.get('status')}"]
    lines += [f"  {item['name']}: {item['status']}, {item.get('text', '')}" for item in frozen.get("items", [])]
    lines += [f"  {name}: {figure['value']}" for name, figure in frozen.get("figures", {}).items()]
    lines += [f"input {name} sha256 {digest}" for name, digest in sorted(inputs.items())]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if frozen.get("status") != "pass":
        sys.exit(f"frozen_result: the frozen check did not pass in {report_path}")


if __name__ == "__main__":
    main()
