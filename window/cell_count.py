"""Logic cells of two flat synthesized netlists, by unit.

Logic cells are the netlist's cells less macros, buffers and tie cells, as
sign-off's size check counts them. A cell that synthesis named keeps its
unit (u_framer.record_itt...); an unnamed cell belongs to the units of the
named cells, registers or macros that its output reaches, or to "shared"
where it reaches more than one.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L', 'rd_out'}
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$')
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def read(path):
    """Cells as name -> (master, {pin: [nets]})."""
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    current = None
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
            current = match.group(2).lstrip('\\')
            cells[current] = (match.group(1), {})
            continue
        if current is None:
            continue
        for pin, nets in CONNECTION.findall(line):
            cells[current][1][pin] = [net.strip().lstrip('\\') for net in nets.strip('{} ').split(',') if net.strip()]
        if line.strip() == ');':
            current = None
    if not cells:
        fail(f'{path} holds no cell')
    return cells


def is_logic(master):
    return not master.startswith(('fakeram', 'BUF', 'TIE'))


def unit_of(name):
    return name.split('.', 1)[0] if '.' in name else None


def units(cells):
    """Logic cells and registers of each unit."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        found = set()
        for pin, nets in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load in loads[net]:
                    unit = unit_of(load)
                    found |= {unit} if unit else reach(load)
        reached[name] = found
        return found

    sys.setrecursionlimit(100000)
    logic = Counter()
    registers = Counter()
    for name, (master, pins) in cells.items():
        if not is_logic(master):
            continue
        unit = unit_of(name)
        if unit is None:
            found = reach(name)
            unit = next(iter(found)) if len(found) == 1 else 'shared'
        logic[unit] += 1
        if master.startswith(('DFF', 'SDF')):
            registers[unit] += 1
    return logic, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('base', help='netlist to compare against')
    parser.add_argument('netlist')
    args = parser.parse_args()
    base_logic, base_registers = units(read(args.base))
    logic, registers = units(read(args.netlist))
    names = sorted(set(base_logic) | set(logic), key=lambda unit: -(logic[unit] - base_logic[unit]))
    print(f'{"unit":14s} {"base":>8s} {"cells":>8s} {"growth":>8s} {"base regs":>10s} {"regs":>8s}')
    for unit in names:
        print(f'{unit:14s} {base_logic[unit]:8d} {logic[unit]:8d} {logic[unit] - base_logic[unit]:+8d} '
              f'{base_registers[unit]:10d} {registers[unit]:8d}')
    base_total = sum(base_logic.values())
    total = sum(logic.values())
    print(f'{"total":14s} {base_total:8d} {total:8d} {total - base_total:+8d} '
          f'{sum(base_registers.values()):10d} {sum(registers.values()):8d}')
    print(f'logic cells {total} against {base_total}, {100.0 * (total - base_total) / base_total:+.1f}%')


if __name__ == '__main__':
    main()
