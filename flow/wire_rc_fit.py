import argparse
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
# Nets shorter than this carry little wire delay, and their resistance is
# mostly vias and pin access, so the per-um values are fitted above it.
LONG_NET_UM = 20.0


def read_spef(path):
    """Total capacitance (fF) and the sum of the resistors (ohm) of each net."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    current = None
    in_res = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                current = [float(cap) * c_scale, 0.0]
                nets[names.get(key, key)] = current
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith(("*END", "*CAP", "*CONN")):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3]) * r_scale
            elif current is None and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()
                names[key] = name
    if c_scale is None or r_scale is None or not nets:
        sys.exit(f"FAIL {path}: no units or no nets")
    return nets


def read_lengths(path, tag):
    lengths = {}
    with open(path) as report:
        header = report.readline().split()
        columns = [header.index(f"{layer}_wl") for layer in LAYERS]
        for line in report:
            fields = line.split()
            if not fields or fields[0] != tag:
                sys.exit(f"FAIL {path}: unparsed line {line.strip()!r}")
            lengths[fields[1]] = [float(fields[column]) for column in columns]
    return lengths


def read_nets(path):
    nets = {}
    with open(path) as listing:
        header = listing.readline().split()
        columns = [header.index(cut) for cut in CUTS]
        for line in listing:
            fields = line.split()
            nets[fields[0]] = (fields[1], [int(fields[column]) for column in columns])
    return nets


def through_origin(x, y):
    return float(x @ y / (x @ x))


def spread(predicted, actual):
    """5th, 50th and 95th percentile of the relative error, in percent."""
    return np.percentile(100.0 * (predicted - actual) / actual, [5, 50, 95])


def fit(folder):
    kinds = read_nets(f"{folder}/nets.txt")
    routed = read_lengths(f"{folder}/lengths_route.txt", "drt:")
    tree = read_spef(f"{folder}/tree.spef")
    extracted = read_spef(f"{folder}/extracted.spef")
    names = [name for name in routed if name in extracted and name in kinds and sum(routed[name]) > 0]
    missing = len(routed) - len(names)
    if missing > 0.01 * len(routed):
        sys.exit(f"FAIL {missing} of {len(routed)} routed nets lack an extraction or a via count")

    signal = [name for name in names if kinds[name][0] == "SIGNAL"]
    clock = [name for name in names if kinds[name][0] == "CLOCK"]
    lengths = np.array([routed[name] for name in signal])
    vias = np.array([kinds[name][1] for name in signal], dtype=float)
    cap = np.array([extracted[name][0] for name in signal])
    res = np.array([extracted[name][1] for name in signal])

    # PER LAYER
    # Capacitance on the routed length of each layer, resistance on the same
    # lengths and on the vias of each cut layer.
    layer_cap, *_ = np.linalg.lstsq(lengths, cap, rcond=None)
    terms = np.column_stack([lengths, vias])
    fitted, *_ = np.linalg.lstsq(terms, res, rcond=None)
    layer_res, cut_res = fitted[: len(LAYERS)], fitted[len(LAYERS):]
    if (layer_cap <= 0).any() or (fitted <= 0).any():
        sys.exit(f"FAIL a fitted value is not positive: C {layer_cap}, R {fitted}")
    long_nets = lengths.sum(axis=1) >= LONG_NET_UM
    # Clock nets alone, for comparison: the tree's upper levels are spaced wider.
    clock_cap, *_ = np.linalg.lstsq(np.array([routed[name] for name in clock]),
                                    np.array([extracted[name][0] for name in clock]), rcond=None)

    print(f"nets fitted: {len(signal)} signal, {len(clock)} clock")
    print(f"{'layer':6} {'ohm/um':>8} {'fF/um':>8} {'share %':>8} {'clock fF/um':>12}")
    for layer, r, c, share, clock_c in zip(LAYERS, layer_res, layer_cap, 100 * lengths.sum(axis=0) / lengths.sum(), clock_cap):
        print(f"{layer:6} {r:8.2f} {c:8.4f} {share:8.1f} {clock_c:12.4f}")
    print("via ohm: " + "  ".join(f"{cut} {value:.1f}" for cut, value in zip(CUTS, cut_res)))
    for label, chosen in [("all signal nets", slice(None)), (f"signal nets of {LONG_NET_UM:.0f} um and more", long_nets)]:
        cap_error = spread((lengths @ layer_cap)[chosen], cap[chosen])
        res_error = spread((terms @ fitted)[chosen], res[chosen])
        print(f"per-layer fit on {label}: C {cap_error[1]:+.1f} % ({cap_error[0]:+.0f} to {cap_error[2]:+.0f}), "
              f"R {res_error[1]:+.1f} % ({res_error[0]:+.1f} to {res_error[2]:+.1f}), median (5th to 95th percentile)")

    # PER UM OF TREE
    # What the placement estimate should give a net for each um of its tree.
    def per_tree_um(group):
        span = np.array([tree[name][0] for name in group])
        group_cap = np.array([extracted[name][0] for name in group])
        group_res = np.array([extracted[name][1] for name in group])
        chosen = span >= LONG_NET_UM
        return (through_origin(span[chosen], group_res[chosen]), through_origin(span[chosen], group_cap[chosen]),
                int(chosen.sum()), span, group_res, group_cap)

    signal_r, signal_c, signal_count, span, span_res, span_cap = per_tree_um([n for n in signal if n in tree])
    clock_r, clock_c, clock_count, *_ = per_tree_um([n for n in clock if n in tree])
    print(f"per um of tree, {signal_count} signal nets of {LONG_NET_UM:.0f} um and more: "
          f"{signal_r:.2f} ohm/um {signal_c:.4f} fF/um")
    print(f"per um of tree, {clock_count} clock nets of {LONG_NET_UM:.0f} um and more: "
          f"{clock_r:.2f} ohm/um {clock_c:.4f} fF/um")
    print(f"{'tree um':>12} {'nets':>6} {'ohm/um':>8} {'fF/um':>8}")
    for low, high in [(0, 5), (5, 10), (10, 20), (20, 40), (40, 80), (80, 160), (160, np.inf)]:
        chosen = (span >= low) & (span < high)
        if chosen.any():
            label = f"{low} to {high}" if high < np.inf else f"{low} and more"
            print(f"{label:>12} {chosen.sum():6d} {span_res[chosen].sum() / span[chosen].sum():8.2f} "
                  f"{span_cap[chosen].sum() / span[chosen].sum():8.4f}")

    # Values in the session's units: kohm and fF, per um.
    values = {}
    for layer, r, c in zip(LAYERS, layer_res, layer_cap):
        values[f"{layer} resistance"] = r * 1e-3
        values[f"{layer} capacitance"] = c
    for cut, r in zip(CUTS, cut_res):
        values[f"{cut} resistance"] = r * 1e-3
    values["signal resistance"] = signal_r * 1e-3
    values["signal capacitance"] = signal_c
    values["clock resistance"] = clock_r * 1e-3
    values["clock capacitance"] = clock_c
    counts = {"signal": len(signal), "long": signal_count, "clock": clock_count,
              "routed": lengths.sum(axis=0), "vias": vias.sum(axis=0)}
    return values, counts


def write_values(path, run, values, counts):
    with open(path, "w") as out:
        out.write(f"# Written by flow/wire_rc_fit.py from the extraction of run {run} (make wire-rc).\n")
        out.write("# Resistance in kohm and capacitance in fF, per um where the value is per length.\n")
        out.write("\n# ROUTING LAYERS\n")
        out.write(f"# Least squares over {counts['signal']} signal nets: resistance on each layer's routed\n")
        out.write("# length and each cut layer's vias, capacitance on the lengths alone.\n")
        out.write("set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10 ;# platform's, M1 is not routed\n")
        for layer, um in zip(LAYERS, counts["routed"]):
            out.write(f"set_layer_rc -layer {layer} -resistance {values[f'{layer} resistance']:.5E} "
                      f"-capacitance {values[f'{layer} capacitance']:.5E} ;# {um:.0f} um routed\n")
        out.write("\n# VIAS\n")
        for cut, count in zip(CUTS, counts["vias"]):
            out.write(f"set_layer_rc -via {cut} -resistance {values[f'{cut} resistance']:.3E} ;# {count:.0f} vias\n")
        out.write("set_layer_rc -via V7 -resistance 8.20E-03 ;# platform's, nothing is routed above M7\n")
        out.write("set_layer_rc -via V8 -resistance 6.30E-03 ;# platform's, nothing is routed above M7\n")
        out.write("\n# PLACEMENT ESTIMATE\n")
        out.write(f"# Per um of the estimate's tree, through the origin over nets with {LONG_NET_UM:.0f} um of\n")
        out.write("# tree or more. Shorter nets have more resistance per um (vias and pin\n")
        out.write("# access) but little wire delay.\n")
        for kind, count in [("signal", counts["long"]), ("clock", counts["clock"])]:
            out.write(f"set_wire_rc -{kind} -resistance {values[f'{kind} resistance']:.5E} "
                      f"-capacitance {values[f'{kind} capacitance']:.5E} ;# {count} nets\n")


def read_values(path):
    """The fitted values that a wire values file sets; lines marked as the platform's are skipped."""
    values = {}
    with open(path) as source:
        for line in source:
            command = line.split(";#")[0].strip()
            if not command.startswith(("set_layer_rc", "set_wire_rc")) or "platform's" in line:
                continue
            options = dict(re.findall(r"-(\w+)\s+([^-\s]\S*)", command))
            if command.startswith("set_layer_rc") and "layer" in options and {"resistance", "capacitance"} <= options.keys():
                values[f"{options['layer']} resistance"] = float(options["resistance"])
                values[f"{options['layer']} capacitance"] = float(options["capacitance"])
            elif command.startswith("set_layer_rc") and "via" in options and "resistance" in options:
                values[f"{options['via']} resistance"] = float(options["resistance"])
            elif re.match(r"set_wire_rc -(signal|clock) ", command) and {"resistance", "capacitance"} <= options.keys():
                kind = command.split()[1][1:]
                values[f"{kind} resistance"] = float(options["resistance"])
                values[f"{kind} capacitance"] = float(options["capacitance"])
            else:
                sys.exit(f"FAIL {path}: unparsed line {line.strip()!r}")
    return values


def check_values(path, fitted, tolerance):
    used = read_values(path)
    failures = [name for name in fitted if name not in used]
    for name in failures:
        print(f"FAIL {path} sets no {name}")
    for name, value in used.items():
        if name not in fitted:
            print(f"FAIL {path} sets {name}, which the fit does not give")
            failures.append(name)
            continue
        step = 100.0 * (value - fitted[name]) / fitted[name]
        print(f"{name:22} {value:.4E}  fit {fitted[name]:.4E}  {step:+6.1f} %")
        if abs(step) > tolerance:
            print(f"FAIL {name} of {path} is {step:+.1f} % off the fit")
            failures.append(name)
    if failures:
        sys.exit(1)
    print(f"PASS every wire value of {path} within {tolerance:.0f} % of the fit")


def compare(folder, chosen_nets):
    """The estimates with the values in use against the extraction, in total and for chosen nets."""
    kinds = read_nets(f"{folder}/nets.txt")
    routed = read_lengths(f"{folder}/lengths_route.txt", "drt:")
    guides = read_lengths(f"{folder}/lengths_guide.txt", "grt:")
    extracted = read_spef(f"{folder}/extracted.spef")
    estimates = {"placement": read_spef(f"{folder}/placement.spef"), "global route": read_spef(f"{folder}/guide.spef")}
    signal = [name for name in routed if kinds.get(name, ("",))[0] == "SIGNAL" and name in extracted
              and all(name in estimate for estimate in estimates.values())]
    length = np.array([sum(routed[name]) for name in signal])
    print("\nestimate over extraction, sums over signal nets by routed length")
    print(f"{'routed um':>12} {'nets':>6}" + "".join(f" {label + ' R':>15} {label + ' C':>15}" for label in estimates))
    for low, high in [(0, 10), (10, 20), (20, 40), (40, 80), (80, 160), (160, np.inf), (0, np.inf)]:
        chosen = [name for name, um in zip(signal, length) if low <= um < high]
        if not chosen:
            continue
        line = f"{f'{low} to {high}' if high < np.inf else f'{low} and more':>12} {len(chosen):6d}"
        for estimate in estimates.values():
            for column in (1, 0):
                line += f" {sum(estimate[n][column] for n in chosen) / sum(extracted[n][column] for n in chosen):15.2f}"
        print(line)
    for name in chosen_nets:
        if name not in extracted or name not in routed:
            sys.exit(f"FAIL no net {name} in the measurement")
        print(f"\nnet {name}")
        print("  routed um by layer: " + " ".join(f"{layer} {um:.1f}" for layer, um in zip(LAYERS, routed[name]) if um > 0.05))
        print("  guide um by layer:  " + " ".join(f"{layer} {um:.1f}" for layer, um in zip(LAYERS, guides.get(name, [])) if um > 0.05))
        for label, source in [("extraction", extracted)] + list(estimates.items()):
            print(f"  {label:13} R {source[name][1]:8.0f} ohm  C {source[name][0]:6.1f} fF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measure_dir")
    parser.add_argument("--run", help="name of the layout run, written into the values file")
    parser.add_argument("--output", help="values file to write")
    parser.add_argument("--check", help="values file to hold to the fit")
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest step from the fit, in percent")
    parser.add_argument("--nets", nargs="*", help="compare the estimates in use with the extraction, for these nets too")
    args = parser.parse_args()
    values, counts = fit(args.measure_dir)
    if args.output:
        write_values(args.output, args.run, values, counts)
    if args.nets is not None:
        compare(args.measure_dir, args.nets)
    if args.check:
        check_values(args.check, values, args.tolerance)


if __name__ == "__main__":
    main()
