#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL", "SRAM")


def main():
    parser = argparse.ArgumentParser(description="Cell models and file lists of the workload simulations of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", required=True, help="macro models")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files, the harness last")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # CELL MODELS
    # The kit ships models of the R cells only, with specify blocks. The other
    # flavours have the same function and pins, so each gets a renamed copy.
    kit_text = "".join(path.read_text() for path in kit_files)
    model_files = []
    for flavor in FLAVORS:
        path = out / f"cells_{flavor}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", kit_text))
        model_files.append(path)

    # MASTERS
    netlist = Path(args.netlist).read_text()
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.MULTILINE))
    if not masters:
        sys.exit(f"glitch_prepare.py: no kit cells in {args.netlist}")
    modelled = set()
    for path in model_files:
        modelled |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE))
    missing = sorted(masters - modelled)
    if missing:
        sys.exit(f"glitch_prepare.py: no model for {', '.join(missing)}")
    flavors = sorted({master.rsplit("_", 1)[1] for master in masters})

    files = [str(path.resolve()) for path in model_files]
    files += [str(Path(name).resolve()) for name in [args.macros, args.netlist] + args.bench]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"{len(masters)} masters of flavours {' '.join(flavors)}")


if __name__ == "__main__":
    main()
