#!/usr/bin/env python3
"""The [frozen] exceptions of the power ECO's sign-off configuration.

flow/power_frozen.py CHANGES CONFIG [--check]

Reads the stage's list of changes (changes.tsv of make power) and writes
the block between the BEGIN and END marks of the configuration: one entry
for each removed dead cell and each resized leaf buffer, grouped by reason.
With --check, nothing is written and the exit status is 1 if the
configuration's block differs from what the list gives, so that a stale
list fails before sign-off reads it.
"""
import argparse
import csv
import sys

BEGIN = "# BEGIN exceptions written by flow/power_frozen.py from the stage's changes.tsv; do not edit"
END = "# END exceptions"

REASONS = {
    "removed": "removed as dead logic: its outputs reached no register, macro, output port or live cell",
    "leaf_resized": "leaf buffer of the burst ECO's registers, resized in place on its own origin to bring "
                    "their clock slew back",
}


def block(changes_path):
    groups = {kind: [] for kind in REASONS}
    with open(changes_path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {changes_path} lists no change")
    for row in rows:
        kind = row.get("change")
        if kind is None or row.get("instance") in (None, ""):
            sys.exit(f"FAIL unparsed row of {changes_path}: {row}")
        if kind in groups:
            groups[kind].append(row["instance"])
        elif kind not in ("threshold", "kept_scan_only"):
            sys.exit(f"FAIL unknown change {kind!r} in {changes_path}")
    lines = [BEGIN, "except = ["]
    for kind, names in groups.items():
        lines.append(f"  # {len(names)} {REASONS[kind]}")
        for name in sorted(names):
            quoted = name.replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f'  "{quoted}",')
    lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n", {kind: len(names) for kind, names in groups.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    text = open(args.config).read()
    start = text.find(BEGIN)
    end = text.find(END)
    if start < 0 or end < start:
        sys.exit(f"FAIL {args.config} has no block between the BEGIN and END marks")
    end += len(END) + 1
    new_block, counts = block(args.changes)
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    if args.check:
        if text[start:end] != new_block:
            print(f"FAIL the exceptions in {args.config} differ from {args.changes} ({summary}): "
                  f"run make power-frozen and commit the configuration")
            sys.exit(1)
        print(f"PASS the exceptions in {args.config} are those of {args.changes} ({summary})")
        return
    with open(args.config, "w") as handle:
        handle.write(text[:start] + new_block + text[end:])
    print(f"wrote {summary} into {args.config}")


if __name__ == "__main__":
    main()
