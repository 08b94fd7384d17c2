#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}

ICG = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Simulation models of the kit cells a netlist uses.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--known", nargs="*", default=[], help="modules that come from elsewhere")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LIBERTY FUNCTIONS
    # Yosys leaves out cells without a plain function, which on ASAP7 are
    # the clock gates and the physical cells. Those are written below.
    with tempfile.TemporaryDirectory() as scratch:
        models = Path(scratch) / "liberty.v"
        reads = " ".join(args.liberty)
        command = ["yosys", "-q", "-p",
                   f"read_liberty -ignore_miss_func -ignore_miss_dir {reads}; write_verilog -noattr {models}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"cell_models: Yosys failed\n{result.stderr}")
        text = models.read_text()

    defined = set(MODULE.findall(text)) | set(args.known)

    # CELLS WITHOUT A FUNCTION
    used = set()
    for netlist in args.netlist:
        body = Path(netlist).read_text()
        used |= set(MODULE.findall(body))
        used |= {name for name, _ in INSTANCE.findall(body) if name not in KEYWORDS}
    defined_here = set()
    for netlist in args.netlist:
        defined_here |= set(MODULE.findall(Path(netlist).read_text()))

    extra = []
    unknown = []
    for name in sorted(used - defined - defined_here):
        if name.startswith("ICG"):
            extra.append(ICG.format(name=name))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            extra.append(f"module {name};\nendmodule\n")
        else:
            unknown.append(name)
    if unknown:
        sys.exit("cell_models: no model for " + ", ".join(unknown))

    Path(args.output).write_text(text + "\n" + "\n".join(extra))
    print(f"cell_models: {len(defined)} cells from Liberty, {len(extra)} written by hand")


if __name__ == "__main__":
    main()
