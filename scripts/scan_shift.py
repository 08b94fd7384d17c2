#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

PAIRS = 8
PAIR_CHAINS = 3
TOP_CHAINS = 10                 # 8 on clk_core, 2 on clk_rx


def fail(text):
    print(f"scan_shift: {text}")
    print("scan_shift: FAIL")
    sys.exit(1)


def readable(path):
    if not path or not Path(path).is_file():
        fail(f"cannot read {path or 'an unnamed file'}")
    return path


def chain_lengths(report):
    lengths = {}
    for line in Path(readable(report)).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3:
            lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        fail(f"{report} lists no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="File list and chain lengths for the scan shift bench.")
    parser.add_argument("--level", choices=["lane_pair", "lphy_top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-netlist", default="")
    parser.add_argument("--partition-report", default="")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [readable(args.netlist)]
    lengths = chain_lengths(args.report)

    # The partitions' chains 0 to 2 come out at the top as chains 3k to 3k+2.
    if args.level == "lphy_top":
        netlists.append(readable(args.partition_netlist))
        partition = chain_lengths(args.partition_report)
        for pair in range(PAIRS):
            for chain, length in partition.items():
                lengths[PAIR_CHAINS * pair + chain] = length

    chains = PAIR_CHAINS * PAIRS + TOP_CHAINS if args.level == "lphy_top" else PAIR_CHAINS
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing:
        fail(f"no length for chains {missing}")

    defines = ["+define+SCAN_TOP"] if args.level == "lphy_top" else []
    files = defines + [readable(model) for model in args.models] + netlists + [readable(args.bench)]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "plusargs").write_text(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(chains)) + "\n")
    print(f"scan_shift: {args.level}, {chains} chains from {', '.join(netlists)}")


if __name__ == "__main__":
    main()
