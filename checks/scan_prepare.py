#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL", "SRAM")


def main():
    parser = argparse.ArgumentParser(description="Cell models and file list for the scan shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--macros", required=True, help="macro models")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    # The kit ships models of the R cells only. The L, SL and SRAM cells have
    # the same function, so each gets a renamed copy in the work folder.
    model_files = []
    for flavor in FLAVORS:
        text = "".join(path.read_text() for path in kit_files)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
        path = out / f"cells_{flavor}.v"
        path.write_text(text)
        model_files.append(path)

    # MASTERS AND SCAN FLOPS
    netlist = Path(args.netlist).read_text()
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.MULTILINE))
    modelled = set()
    for path in model_files:
        modelled |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE))
    missing = sorted(masters - modelled)
    if missing:
        sys.exit(f"scan_prepare.py: no model for {', '.join(missing)}")
    # Spare flops (release 2.1) are tied off and stitched into no chain.
    flops = re.findall(r"^\s*SDFH\w+\s+(\S+)", netlist, re.MULTILINE)
    spares = [name for name in flops if name.startswith("spare_")]
    scan_flops = len(flops) - len(spares)
    if spares:
        print(f"{len(spares)} spare flops outside the chains: {', '.join(sorted(spares)[:4])} and more")
    if scan_flops == 0:
        sys.exit(f"scan_prepare.py: no scan flops in {args.netlist}")

    files = [str(path) for path in model_files]
    files += [str(Path(name).resolve()) for name in (args.macros, args.netlist, args.testbench)]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "scan_flops").write_text(f"{scan_flops}\n")
    print(f"{len(masters)} masters, {scan_flops} scan flops")


if __name__ == "__main__":
    main()
