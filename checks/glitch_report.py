#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

RUNS = ("zero_delay", "timed")
COMPONENTS = ("internal", "switching", "leakage", "total")

# Cells outside the units, by the names that the flow's steps give them.
GROUPS = [
    ("clock tree", r"^(clkbuf_|clkload|clock_)"),
    ("ECO cells", r"^burst_"),
    ("repair buffers", r"^(rebuffer|hold|remap|load_slew|fanout|split|wire)\d"),
    ("port buffers", r"^(input|output)\d|^(port_buffer|scan_out_buffer)"),
    ("logic without unit name", r"^_\d+_$"),
]


class Refused(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def group_of(instance):
    match = re.match(r"(u_\w+?)\.", instance)
    if match:
        return match.group(1)
    for name, pattern in GROUPS:
        if re.search(pattern, instance):
            return name
    return "other cells"


def plain(name):
    return name.replace("\\", "")


def read_power(path, cells):
    rows = json.loads(path.read_text())
    power = {}
    for row in rows:
        power[plain(row["name"])] = tuple(float(row[component]) for component in COMPONENTS)
    missing = sorted(set(cells) - set(power))
    extra = sorted(set(power) - set(cells))
    if missing or extra:
        raise Refused(f"{path} does not cover the database's cells: {len(missing)} without power "
                      f"({', '.join(missing[:3])}), {len(extra)} unknown ({', '.join(extra[:3])})")
    return power


def main():
    parser = argparse.ArgumentParser(description="Glitch power of the standard cells from the two priced activities.")
    parser.add_argument("--dir", required=True, help="GLITCH_DIR of the run")
    parser.add_argument("--database", required=True, help="the database that was measured, for the report")
    args = parser.parse_args()
    folder = Path(args.dir)

    try:
        cells = {}
        with open(folder / "cells.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                cells[plain(row["instance"])] = row["cell"]
        power = {run: read_power(folder / f"power_{run}.json", cells) for run in RUNS}
        counts = json.loads((folder / "counts.json").read_text())
        with open(folder / "counts.tsv") as stream:
            nets = list(csv.DictReader(stream, delimiter="\t"))
        speed = {}
        for run in RUNS:
            milliseconds = int((folder / f"{run}.ms").read_text())
            log = (folder / f"{run}.log").read_text()
            if not re.search(r"^WINDOW DONE bench errors 0$", log, re.MULTILINE):
                raise Refused(f"{folder / (run + '.log')} has no closed window without bench errors")
            speed[run] = milliseconds
        timed_log = (folder / "timed.log").read_text()
        annotation = re.search(r"^\[sdf\] .*$", timed_log, re.MULTILINE)
        if not annotation:
            raise Refused("the timed run reported no SDF annotation")
        not_applied = re.search(r"cells (\d+)/(\d+) matched.*IOPATH (\d+) \((\d+) applied\).*"
                                r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\).*parse errors (\d+)",
                                annotation.group(0))
        if not not_applied:
            raise Refused("the timed run's SDF annotation line is not parsed")
        matched, cell_count, iopaths, iopaths_applied, wires, wires_applied, unresolved, parse_errors = \
            map(int, not_applied.groups())
        if matched != cell_count or iopaths != iopaths_applied or unresolved or parse_errors:
            raise Refused(f"the SDF was not wholly annotated: {annotation.group(0)[:200]}")
        with open(folder / "timing_checks.tsv") as stream:
            violations = list(csv.DictReader(stream, delimiter="\t"))
        sdf_log = (folder / "sdf.log").read_text()
        left_out = re.search(r"write_sdf left out (\d+) cell delays", sdf_log)
        launch_ps = float((folder / "clock_arrival.txt").read_text())
    except (OSError, ValueError, KeyError) as fault:
        fail(f"unreadable input: {fault}")
    except Refused as fault:
        fail(str(fault))

    # Fill, tap and decap cells hold no logic, and must draw no dynamic power.
    physical = {name for name, cell in cells.items() if re.match(r"(FILLER|TAPCELL|DECAP)", cell)}
    for name in physical:
        for run in RUNS:
            if power[run][name][0] != 0.0 or power[run][name][1] != 0.0:
                fail(f"{name} ({cells[name]}) draws dynamic power in the {run} activity")
    standard = [name for name, cell in cells.items() if "_ASAP7_75t_" in cell and name not in physical]
    macros = [name for name, cell in cells.items() if cell.startswith("fakeram")]

    def total(run, names):
        sums = [0.0] * len(COMPONENTS)
        for name in names:
            for index, value in enumerate(power[run][name]):
                sums[index] += value
        return dict(zip(COMPONENTS, sums))

    standard_power = {run: total(run, standard) for run in RUNS}
    macro_power = {run: total(run, macros) for run in RUNS}
    for run in RUNS:
        if standard_power[run]["total"] <= 0.0 or macro_power[run]["total"] <= 0.0:
            fail(f"no power of the {run} activity")
    glitch = {component: standard_power["timed"][component] - standard_power["zero_delay"][component]
              for component in COMPONENTS}

    # GROUPS
    groups = {}
    for name in standard:
        group = groups.setdefault(group_of(name), {"cells": 0, "zero_delay_w": 0.0, "timed_w": 0.0})
        group["cells"] += 1
        group["zero_delay_w"] += power["zero_delay"][name][3]
        group["timed_w"] += power["timed"][name][3]
    for group in groups.values():
        group["glitch_w"] = group["timed_w"] - group["zero_delay_w"]
    ordered_groups = sorted(groups.items(), key=lambda item: -item[1]["glitch_w"])

    # NETS
    def net_row(row):
        return {"net": row["net"], "driver": plain(row["driver"]), "cell": row["cell"], "loads": int(row["loads"]),
                "zero_delay_toggles": int(row["zero_delay_toggles"]), "timed_toggles": int(row["timed_toggles"]),
                "glitch_toggles": int(row["glitch_toggles"])}

    by_toggles = sorted(nets, key=lambda row: -int(row["glitch_toggles"]))[:20]
    driven = {}
    for row in nets:
        driven.setdefault(plain(row["driver"]), []).append(row)
    drivers = []
    for name in standard:
        if name not in driven:
            continue
        difference = power["timed"][name][3] - power["zero_delay"][name][3]
        drivers.append((difference, name))
    drivers.sort(reverse=True)
    by_power = []
    for difference, name in drivers[:20]:
        outputs = driven[name]
        by_power.append({"net": " ".join(row["net"] for row in outputs), "driver": name, "cell": cells[name],
                         "loads": sum(int(row["loads"]) for row in outputs),
                         "glitch_toggles": sum(int(row["glitch_toggles"]) for row in outputs),
                         "glitch_w": difference})

    cycles_run = counts["window_start_cycle"] + counts["window_cycles"] + 1
    summary = {
        "database": args.database,
        "corner": "TT, 0.7 V, 25 C, extracted wires, typical SDF values",
        "window": {key: counts[key] for key in ("window_start_cycle", "window_cycles", "window_start_ps",
                                                "window_end_ps", "period_ps")},
        "input_launch_ps": launch_ps,
        "simulation": {run: {"cycles": cycles_run, "wall_s": speed[run] / 1000.0,
                             "cycles_per_s": cycles_run / (speed[run] / 1000.0)} for run in RUNS},
        "sdf": {"cells": cell_count, "iopaths": iopaths, "interconnects_applied": wires_applied,
                "interconnects": wires, "arcs_left_out": int(left_out.group(1)) if left_out else 0},
        "timing_check_violations": len(violations),
        "timing_check_instances": sorted({plain(row["instance"]) for row in violations}),
        "toggles": {key: counts[key] for key in ("nets", "zero_delay_toggles", "timed_toggles", "glitch_toggles",
                                                 "nets_with_fewer_timed_toggles", "zero_delay_zero_width_pulses",
                                                 "timed_zero_width_pulses", "zero_delay_nets_unknown",
                                                 "timed_nets_unknown")},
        "standard_cells": len(standard),
        "standard_cell_power_w": standard_power,
        "macro_power_w": macro_power,
        "glitch_power_w": glitch,
        "glitch_share_of_timed": glitch["total"] / standard_power["timed"]["total"],
        "glitch_toggle_share_of_timed": counts["glitch_toggles"] / counts["timed_toggles"],
        "groups": dict(ordered_groups),
        "top_nets_by_glitch_toggles": [net_row(row) for row in by_toggles],
        "top_nets_by_glitch_power": by_power,
        "left_out": [
            "The macros have behavioural models without delays of their own; the timed run gives them only the SDF's "
            "clock to output delays at their pins, and their power comes from typical-only views (estimate).",
            "The simulator's path and wire delays are inertial: a pulse shorter than a cell's or a wire's delay "
            "does not pass it, so glitches narrower than that are not counted.",
            "The SDF holds no arcs that start at an output pin (sum to carry-out arcs of adders), which a Verilog "
            "specify path cannot express.",
        ],
    }
    (folder / "glitch.json").write_text(json.dumps(summary, indent=2) + "\n")

    # REPORT
    def milliwatts(value):
        return f"{value * 1e3:9.3f}"

    lines = [
        f"Glitch power of {args.database}",
        "",
        f"Window: cycles {counts['window_start_cycle']} to {counts['window_start_cycle'] + counts['window_cycles']} "
        f"of the workload run ({counts['window_cycles']} cycles, {counts['period_ps']:.1f} ps each), "
        f"inputs on clk launched {launch_ps:.1f} ps after the clk pin's edge.",
        "Runs: " + ", ".join(f"{run.replace('_', '-')} {cycles_run} cycles in {speed[run] / 1000.0:.1f} s "
                             f"({cycles_run / (speed[run] / 1000.0):.0f} cycles/s, compile included)" for run in RUNS),
        f"SDF: {cell_count} cells, {iopaths} paths, {wires_applied} of {wires} wires annotated; "
        f"{summary['sdf']['arcs_left_out']} arcs from output pins not written.",
        f"Timing check violations in the timed run: {len(violations)} on "
        f"{len(summary['timing_check_instances'])} instances (reported only, flops not set to X).",
        "",
        f"Toggles of {counts['nets']} nets: zero-delay {counts['zero_delay_toggles']}, timed "
        f"{counts['timed_toggles']}, glitch {counts['glitch_toggles']} "
        f"({100.0 * summary['glitch_toggle_share_of_timed']:.1f}% of timed); "
        f"{counts['nets_with_fewer_timed_toggles']} nets toggle less when timed.",
        "",
        "Standard cell power (mW)   zero-delay      timed     glitch",
    ]
    for component in COMPONENTS:
        lines.append(f"  {component:<22}{milliwatts(standard_power['zero_delay'][component])}  "
                     f"{milliwatts(standard_power['timed'][component])}  {milliwatts(glitch[component])}")
    lines.append(f"Glitch share of the timed standard cell power: {100.0 * summary['glitch_share_of_timed']:.1f}%")
    lines.append(f"Macros (estimate, typical-only views): {milliwatts(macro_power['zero_delay']['total']).strip()} mW "
                 f"zero-delay, {milliwatts(macro_power['timed']['total']).strip()} mW timed")
    lines += ["", "Glitch power by unit (mW)         cells  zero-delay      timed     glitch"]
    for name, group in ordered_groups:
        lines.append(f"  {name:<30}{group['cells']:7d}  {milliwatts(group['zero_delay_w'])}  "
                     f"{milliwatts(group['timed_w'])}  {milliwatts(group['glitch_w'])}")
    lines += ["", "Nets with the most glitch toggles", "  net            zero-delay    timed   glitch  driver (cell)"]
    for row in by_toggles:
        lines.append(f"  {row['net']:<14}{int(row['zero_delay_toggles']):11d}{int(row['timed_toggles']):9d}"
                     f"{int(row['glitch_toggles']):9d}  {plain(row['driver'])} ({row['cell']})")
    lines += ["", "Drivers with the most glitch power", "  glitch uW  glitch toggles  net  driver (cell)"]
    for row in by_power:
        lines.append(f"  {row['glitch_w'] * 1e6:9.2f}  {row['glitch_toggles']:14d}  {row['net']}  {row['driver']} "
                     f"({row['cell']})")
    lines += ["", "Not measured"] + [f"  {text}" for text in summary["left_out"]]
    (folder / "glitch_report.txt").write_text("\n".join(lines) + "\n")

    # SHORT TABLE
    print(f"window {counts['window_cycles']} cycles from cycle {counts['window_start_cycle']}; toggles zero-delay "
          f"{counts['zero_delay_toggles']}, timed {counts['timed_toggles']}, "
          f"glitch {100.0 * summary['glitch_toggle_share_of_timed']:.1f}%")
    print(f"{'standard cells (mW)':<22}{'zero-delay':>11}{'timed':>11}{'glitch':>11}")
    for component in COMPONENTS:
        print(f"{component:<22}{milliwatts(standard_power['zero_delay'][component]):>11}"
              f"{milliwatts(standard_power['timed'][component]):>11}{milliwatts(glitch[component]):>11}")
    print(f"glitch share {100.0 * summary['glitch_share_of_timed']:.1f}% of timed standard cell power; "
          f"report {folder / 'glitch_report.txt'}")


if __name__ == "__main__":
    main()
