#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def first_flop(report, chain):
    for line in Path(report).read_text().splitlines()[1:]:
        fields = line.split()
        if fields and int(fields[0]) == chain:
            return fields[3].replace("\\", "")
    sys.exit(f"make_own_bad: chain {chain} is not in {report}")


def rewire_scan_input(netlist, flop, connection, out):
    text = Path(netlist).read_text()
    # An instance name with brackets or dots is escaped, a plain one (the
    # spare flops) is not.
    start = text.find(f"\\{flop} ")
    if start < 0:
        match = re.search(rf"(?<![\\\w.]){re.escape(flop)}\s*\(", text)
        start = match.start() if match else -1
    if start < 0:
        sys.exit(f"make_own_bad: no instance {flop} in {netlist}")
    end = text.find(";", start)
    cell = text[start:end]
    patched, count = re.subn(r"\.SI\(([^()]*)\)", lambda match: f".SI({connection(match.group(1).strip())})", cell)
    if count != 1:
        sys.exit(f"make_own_bad: {flop} has no SI connection")
    Path(out).write_text(text[:start] + patched + text[end:])


def patch(source, out, replacements):
    text = Path(source).read_text()
    for old, new in replacements:
        if old not in text:
            sys.exit(f"make_own_bad: '{old}' is not in {source}")
        text = text.replace(old, new)
    Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the own checks; prints make settings.")
    parser.add_argument("case")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--report", default="")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--rtl", nargs="*", default=[])
    args = parser.parse_args()
    case_dir = Path(args.dir)
    case_dir.mkdir(parents=True, exist_ok=True)

    # SCAN CHAINS
    if args.case == "scan_broken":
        out = case_dir / "lane_pair.v"
        rewire_scan_input(args.netlist, first_flop(args.report, 1), lambda net: "1'b0", out)
        print(f"LANE_PAIR_NETLIST={out}")
    elif args.case == "scan_inverted":
        out = case_dir / "lane_pair.v"
        rewire_scan_input(args.netlist, first_flop(args.report, 1), lambda net: f"~{net}", out)
        print(f"LANE_PAIR_NETLIST={out}")
    elif args.case == "scan_length":
        reports = case_dir / "reports"
        reports.mkdir(exist_ok=True)
        lines = Path(args.report).read_text().splitlines()
        fields = lines[1].split()
        fields[2] = str(int(fields[2]) + 2)
        lines[1] = " ".join(fields)
        (reports / "scan_chains.rpt").write_text("\n".join(lines) + "\n")
        print(f"LANE_PAIR_NETLIST={args.netlist}")
        print(f"LANE_PAIR_DIR={case_dir}")

    # RESET AND LATENCY
    # A register that misses its reset, and a read side with four more
    # output stages.
    elif args.case == "xprop_no_reset":
        out = case_dir / "rx_destripe.sv"
        patch("rtl/rx_destripe.sv", out, [("rx_beat_valid  <= 1'b0;", "rx_beat_valid  <= rx_beat_valid;")])
        print("XPROP_RTL=" + " ".join(str(out) if Path(f).name == "rx_destripe.sv" else f for f in args.rtl))
        print("XPROP_NETLISTS=none")
    elif args.case == "rx_latency_slow":
        out = case_dir / "lane_rd.sv"
        patch("rtl/lane_rd.sv", out, [
            ("  // CROSSINGS\n", "  word_t       type_early;\n  logic [63:0] word_early;\n"
             "  word_t       type_delay [4];\n  logic [63:0] word_delay [4];\n\n  // CROSSINGS\n"),
            ("rx_type  <= W_NONE;", "type_early <= W_NONE;"),
            ("rx_type  <= read_type;", "type_early <= read_type;"),
            ("W_NONE:  rx_word <= '0;", "W_NONE:  word_early <= '0;"),
            ("W_DATA:  rx_word <= ram_rdata ^ key;", "W_DATA:  word_early <= ram_rdata ^ key;"),
            ("default: rx_word <= ram_rdata;", "default: word_early <= ram_rdata;"),
            ("  assign rx_reading = reading;\n",
             "  always_ff @(posedge clk) begin\n"
             "    type_delay[0] <= type_early;\n    word_delay[0] <= word_early;\n"
             "    for (int i = 1; i < 4; i++) begin\n"
             "      type_delay[i] <= type_delay[i - 1];\n      word_delay[i] <= word_delay[i - 1];\n"
             "    end\n  end\n\n"
             "  assign rx_type = type_delay[3];\n  assign rx_word = word_delay[3];\n"
             "  assign rx_reading = reading;\n"),
        ])
        print("RX_LATENCY_RTL=" + " ".join(str(out) if Path(f).name == "lane_rd.sv" else f for f in args.rtl))

    # CELLS
    elif args.case == "slvt_high":
        out = case_dir / "lane_pair.v"
        text = Path(args.netlist).read_text()
        Path(out).write_text(re.sub(r"(_ASAP7_75t_)L(\s)", r"\1SL\2", text))
        print(f"SLVT_LEVELS=lane_pair={out}")

    # CLOCK TREE
    # One port register is moved onto the clock root, ahead of the tree.
    elif args.case == "clock_skew_early":
        out = case_dir / "final.def"
        environment = dict(os.environ, CASE_SOURCE=args.def_file, CASE_OUT=str(out))
        here = Path(__file__).parent
        result = subprocess.run(["openroad", "-exit", "-no_splash", str(here / "bad_clock_def.tcl")],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not out.is_file():
            sys.exit(f"make_own_bad: the bad DEF was not written\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        for corner in ("SS", "FF"):
            spef = Path(args.def_file).with_name(f"final_{corner}.spef")
            link = case_dir / spef.name
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to(spef.resolve())
        print(f"LANE_PAIR_SKEW_DEF={out}")
        print("SKEW_CORNERS=SS")

    # CONSTRAINTS
    # The partition's minimum scan_en input delay is raised far above what the
    # top's distribution gives, so flat timing must find scan_en too early.
    elif args.case == "flat_scan_enable_early":
        for name in ("lphy_top.shift.sdc", "lane_pair.shift.sdc"):
            source = Path("flow/sdc") / name
            if not source.is_file():
                sys.exit(f"make_own_bad: no {source}")
        (case_dir / "lphy_top.shift.sdc").write_text((Path("flow/sdc") / "lphy_top.shift.sdc").read_text())
        text = (Path("flow/sdc") / "lane_pair.shift.sdc").read_text()
        text, count = re.subn(r"^(set_input_delay \{\*\}\$(core|rx) -min )\S+( -add_delay)? (\$scan_enable)$",
                              r"\g<1>500\g<3> \g<4>", text, flags=re.MULTILINE)
        if count != 2:
            sys.exit(f"make_own_bad: {count} minimum scan_en input delays in lane_pair.shift.sdc, expected 2")
        (case_dir / "lane_pair.shift.sdc").write_text(text)
        print(f"FLAT_SDC_DIR={case_dir}")
        print("FLAT_MODES=shift")
        print("FLAT_CORNERS=FF")

    # CLOCK GATES
    # Every clock gate of both netlists is renamed to a cell that the timer
    # reads from a copy of the kit's SS clock gates under that name, so the
    # timing is the same but no clock gate is found by its name in shift mode.
    elif args.case == "flat_no_clock_gate":
        platform = os.environ.get("PLATFORM_DIR", "")
        libs = sorted(Path(platform, "lib", "NLDM").glob("asap7sc7p5t_SEQ_*_SS_nldm_*.lib"))
        if not libs:
            sys.exit(f"make_own_bad: no SS sequential Liberty under {platform}/lib/NLDM")
        cells = []
        for lib in libs:
            text = lib.read_text()
            for match in re.finditer(r"^  cell \((ICG\w+)\) \{", text, flags=re.MULTILINE):
                depth, index = 0, text.index("{", match.start())
                while True:
                    if text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                cells.append(text[match.start():index + 1].replace(match.group(1), "RENAMED_" + match.group(1), 1))
        header = libs[0].read_text()
        header = header[:header.index("\n  cell (")]
        header = re.sub(r"library \(\w+\)", "library (renamed_clock_gates)", header, count=1)
        (case_dir / "renamed_clock_gates.lib").write_text(header + "\n" + "\n".join(cells) + "\n}\n")
        top_dir = Path(os.environ.get("LPHY_TOP_DIR", "build/lphy_top"))
        partition = Path(os.environ.get("LANE_PAIR_NETLIST", "build/lane_pair/final.v"))
        renamed = 0
        for source, out in ((top_dir / "final.v", case_dir / "top" / "final.v"), (partition, case_dir / "lane_pair.v")):
            if not source.is_file():
                sys.exit(f"make_own_bad: no {source}")
            out.parent.mkdir(exist_ok=True)
            text, count = re.subn(r"(?<![\w\\])(ICG\w+_ASAP7_75t_\w+)(?=\s)", r"RENAMED_\1", source.read_text())
            renamed += count
            out.write_text(text)
        if renamed == 0:
            sys.exit("make_own_bad: no clock gate in the netlists")
        link = case_dir / "top" / "final_SS.spef"
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to((top_dir / "final_SS.spef").resolve())
        print(f"FLAT_TOP_DIR={case_dir}/top")
        print(f"FLAT_PARTITION_NETLIST={case_dir}/lane_pair.v")
        print(f"MACRO_LIBS={os.environ.get('MACRO_LIBS', '')} {case_dir}/renamed_clock_gates.lib")
        print("FLAT_MODES=shift")
        print("FLAT_CORNERS=SS")

    # MISSING FILES
    elif args.case == "flat_missing":
        print(f"FLAT_PARTITION_NETLIST={case_dir}/missing/final.v")
    elif args.case == "flat_no_spef":
        print("FLAT_SKIP=u_pair3")
        print("FLAT_MODES=func")
        print("FLAT_CORNERS=SS")
    elif args.case == "skew_missing":
        print(f"LPHY_TOP_SKEW_DEF={case_dir}/missing/final.def")
    else:
        sys.exit(f"make_own_bad: unknown case {args.case}")


if __name__ == "__main__":
    main()
