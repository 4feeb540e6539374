#!/usr/bin/env python3
"""Differences between two timing models of the block, arc by arc.

Each arc (pin, related pin, timing type, table) is read as the largest value
of its table. The report gives, for each timing type, the number of arcs
compared and the largest changes with their pins, and it fails if an arc of
one model is missing from the other or a file has no arc.
"""

import argparse
import collections
import re
import sys


def read_arcs(path):
    arcs = {}
    pin = related = kind = table = None
    reading = False
    for line in open(path):
        if reading:
            for row in re.findall(r'"([^"]*)"', line):
                values.extend(float(value) for value in row.split(',') if value.strip())
            if ');' in line:
                reading = False
                key = (pin, related or '', kind or '', table)
                arcs[key] = max(arcs.get(key, float('-inf')), max(values))
            continue
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_type\s*:\s*"?([^";]+)"?;', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(', line)
        if match:
            table = match.group(1)
            continue
        if re.match(r'\s*(rise_transition|fall_transition)\s*\(', line):
            table = None
            continue
        if re.match(r'\s*values\s*\(', line) and table and pin:
            values = []
            for row in re.findall(r'"([^"]*)"', line):
                values.extend(float(value) for value in row.split(',') if value.strip())
            if ');' in line:
                key = (pin, related or '', kind or '', table)
                arcs[key] = max(arcs.get(key, float('-inf')), max(values))
            else:
                reading = True
            continue
        if re.match(r'\s*timing\s*\(\s*\)', line):
            related = kind = table = None
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--top', type=int, default=3)
    parser.add_argument('--by-group', action='store_true', help='also the changes by port group and check')
    args = parser.parse_args()

    before = read_arcs(args.before)
    after = read_arcs(args.after)
    if not before or not after:
        print(f'FAIL no timing arc read from {args.before if not before else args.after}')
        return 1
    missing = sorted(set(before) ^ set(after))
    by_kind = collections.defaultdict(list)
    for key in sorted(set(before) & set(after)):
        by_kind[(key[2], key[3])].append((after[key] - before[key], key))
    print(f'{len(before)} arcs before, {len(after)} after')
    for (kind, table), changes in sorted(by_kind.items()):
        changes.sort()
        largest = max(changes, key=lambda change: abs(change[0]))
        print(f'{kind} {table}: {len(changes)} arcs, change {changes[0][0]:+.2f} to {changes[-1][0]:+.2f} ps, '
              f'largest at {largest[1][0]} from {largest[1][1]}')
    if args.by_group:
        by_group = collections.defaultdict(list)
        for key in set(before) & set(after):
            group = re.sub(r'\[\d+\]$', '', key[0])
            check = 'clock to output' if key[2] == 'rising_edge' else key[2].split('_')[0]
            by_group[(group, check)].append(after[key] - before[key])
        for (group, check), changes in sorted(by_group.items()):
            print(f'  {group} {check}: {len(changes)} arcs, change {min(changes):+.2f} to {max(changes):+.2f} ps')
    for key in missing[:20]:
        side = 'before' if key in before else 'after'
        print(f'FAIL arc only {side}: {key[0]} from {key[1]}, {key[2]} {key[3]}')
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
