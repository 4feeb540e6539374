#!/usr/bin/env python3
"""Power of a routed database by unit, leakage, threshold voltage mix, clock gating and SRAM access."""

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import tomllib

FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}
CORNERS = ('TT', 'SS')
CLASSES = ('logic', 'registers', 'clock gates', 'clock tree', 'hold buffers')
LIBRARY_RELEASES = ('211120', '220122', '220123')
POWER_UNITS = {'1pW': 1e-12, '1nW': 1e-9, '1uW': 1e-6, '1mW': 1e-3, '1W': 1.0}
CELL_COLUMNS = ['instance', 'cell', 'area_um2', 'kind', 'gate', 'gate_instance', 'clock_root', 'gate_depth',
                'fan_out_unit']
KINDS = ('register', 'clock_gate', 'clock_tree', 'macro', 'cell', 'filler', 'tap')
# Values of fan_out_unit other than a unit name, for cells of kind cell.
FAN_OUT_PLACES = ('several', 'ports', 'none')
TABLE_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

# The table's sum is compared with report.json to half the last digit that
# sign-off prints (0.1 mW), and every row's total with its parts to 1 ppm.
SUM_TOLERANCE_MW = 0.05
ROW_TOLERANCE = 1e-6


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f'no {what}: {path or "not given"}')
    return path


# INPUTS
def read_cells(path):
    cells = {}
    with open(need_file(path, 'cell table')) as source:
        header = source.readline().rstrip('\n').split('\t')
        if 'fan_out_unit' not in header:
            fail(f'{path} has no column fan_out_unit, so it was written before checks/power_cells.tcl gave each '
                 f'cell the unit of its fan-out; write it again (make power-cells)')
        if header != CELL_COLUMNS:
            fail(f'{path} has the header {header}, not {CELL_COLUMNS}')
        for number, line in enumerate(source, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                name, cell, area, kind, gate, gate_instance, root, depth, fan_out = fields
                record = dict(cell=cell, area=float(area), kind=kind, gate=gate, gate_instance=gate_instance,
                              root=root, depth=int(depth), fan_out=fan_out, line=number)
            except ValueError:
                fail(f'{path} line {number} is unparsed: {line.rstrip()}')
            if kind not in KINDS:
                fail(f'{path} line {number} has the unknown kind {kind}')
            if name in cells:
                fail(f'{path} names {name} twice')
            cells[name] = record
    if not cells:
        fail(f'{path} holds no cells')
    check_fan_out(cells, path)
    return cells


def check_fan_out(cells, path):
    """fan_out_unit is a unit of the table's registers, clock gates or macros, or several, ports or none, for
    cells of kind cell, and - for every other kind."""
    units = {unit_of(name) or ('spare' if name.startswith('spare_') else None) for name, record in cells.items()
             if record['kind'] in ('register', 'clock_gate', 'macro')} - {None}
    for name, record in cells.items():
        value = record['fan_out']
        if record['kind'] != 'cell':
            if value != '-':
                fail(f'{path} line {record["line"]} gives {name}, of kind {record["kind"]}, the fan_out_unit {value}, '
                     f'not -')
        elif value not in FAN_OUT_PLACES and value not in units:
            fail(f'{path} line {record["line"]} gives {name} the unknown fan_out_unit {value}: not '
                 f'{", ".join(FAN_OUT_PLACES)} or the unit of a register, clock gate or macro in the table')


def read_instances(path):
    rows = {}
    with open(need_file(path, 'instance table')) as source:
        header = source.readline().rstrip('\n').split('\t')
        if header != TABLE_COLUMNS:
            fail(f'{path} has the header {header}, not {TABLE_COLUMNS}')
        for number, line in enumerate(source, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                name, cell = fields[:2]
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f'{path} line {number} is unparsed: {line.rstrip()}')
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * max(abs(total), 1e-9):
                fail(f'{path} line {number}: total_w of {name} is not the sum of its internal, switching and leakage')
            if name in rows:
                fail(f'{path} names {name} twice')
            rows[name] = dict(cell=cell, internal=internal, switching=switching, leakage=leakage, total=total)
    if not rows:
        fail(f'{path} holds no instances')
    return rows


def match_tables(cells, rows, path):
    missing = sorted(set(cells) - set(rows))
    if missing:
        names = ', '.join(f'{name} ({cells[name]["cell"]})' for name in missing[:5])
        fail(f'the instance table {path} misses {len(missing)} of the database instances: {names}')
    extra = sorted(set(rows) - set(cells))
    if extra:
        fail(f'the instance table {path} has {len(extra)} instances that the database lacks: {", ".join(extra[:5])}')
    changed = [name for name in cells if cells[name]['cell'] != rows[name]['cell']]
    if changed:
        name = changed[0]
        fail(f'{len(changed)} of the instances have another cell in the instance table, for example {name}: '
             f'{cells[name]["cell"]} in the database, {rows[name]["cell"]} in the table')


FIGURES = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
           'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw', 'pad_power_mw', 'workload_ns',
           'workload_energy_nj')


def read_figures(path):
    with open(need_file(path, 'sign-off report')) as source:
        report = json.load(source)
    figures = report.get('figures', {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f'{path} has no figure {", ".join(missing)}')
    return {name: float(figures[name]) for name in FIGURES}


# The annotation loop that follows the settings in sign-off's activity file.
ACTIVITY_LOOP = {
    'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] '
    'sta::set_power_input_port_activity] {',
    'foreach object $objects {',
    'set name [string map {\\\\ {} / .} [get_full_name $object]]',
    'if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }',
    '}',
}
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need_file(path, 'activity file')) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            match = ACTIVITY_LINE.match(text)
            if match:
                name = re.sub(r'\\(.)', r'\1', match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f'{path} line {number} is unparsed: {text}')
            elif text and text not in ACTIVITY_LOOP:
                fail(f'{path} line {number} is unparsed: {text}')
    if not activity:
        fail(f'{path} sets no activity')
    return activity


def pin_activity(activity, instance, pin):
    name = f'{instance}.{pin}'
    if name not in activity:
        fail(f'no activity for {name}')
    return activity[name]


def read_budgets(path):
    """Macro budgets of [power] macro_mw in the configuration and the files it includes."""
    budgets = {}
    seen = set()

    def visit(file_path):
        if file_path in seen:
            return
        seen.add(file_path)
        with open(need_file(file_path, 'sign-off configuration'), 'rb') as source:
            config = tomllib.load(source)
        for macro, value in config.get('power', {}).get('macro_mw', {}).items():
            if macro in budgets and budgets[macro][0] != float(value):
                fail(f'{file_path} gives {macro} {value} mW, {budgets[macro][1]} gave {budgets[macro][0]} mW')
            budgets[macro] = (float(value), file_path)
        for included in config.get('include', []):
            visit(included)

    visit(path)
    return budgets


# LIBERTY
def open_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as source:
        return source.read()


def library_attribute(text, name, path):
    match = re.search(rf'^\s*{name}\s*:\s*"?([^";]+)"?\s*;', text, re.M)
    if not match:
        fail(f'{path} has no {name}')
    return match.group(1).strip()


def group_body(text, start):
    """Text of the group whose opening brace is the first one at or after start."""
    opening = text.index('{', start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail(f'unbalanced braces after offset {start}')


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
LEAKAGE_GROUP = re.compile(r'leakage_power\s*\(\s*\)\s*\{([^{}]*)\}')
PIN_START = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', re.M)


def cell_leakage(body, scale):
    """State-independent leakage in W and how it was found.

    The kit gives a leakage_power group without a when condition for each
    supply pin, which is its own average over the states. Where a cell has
    none, cell_leakage_power is taken, and failing that the plain mean of the
    listed states.
    """
    unconditioned = 0.0
    found = False
    states = collections.defaultdict(float)
    for group in LEAKAGE_GROUP.finditer(body):
        value = re.search(r'value\s*:\s*([-0-9.eE+]+)', group.group(1))
        if not value:
            fail('a leakage_power group without a value')
        when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
        if when:
            states[when.group(1)] += float(value.group(1))
        else:
            unconditioned += float(value.group(1))
            found = True
    if found:
        return unconditioned * scale, 'unconditioned'
    single = re.search(r'^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)', body, re.M)
    if single:
        return float(single.group(1)) * scale, 'cell_leakage_power'
    if states:
        return sum(states.values()) / len(states) * scale, 'mean of states'
    return None, None


def read_library(path):
    text = open_text(path)
    scale = POWER_UNITS.get(library_attribute(text, 'leakage_power_unit', path))
    if scale is None:
        fail(f'{path} has an unknown leakage_power_unit')
    header = dict(voltage=float(library_attribute(text, 'nom_voltage', path)),
                  temperature=float(library_attribute(text, 'nom_temperature', path)))
    starts = list(CELL_START.finditer(text))
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        leakage, method = cell_leakage(body, scale)
        if re.search(r'^\s*clock_gating_integrated_cell\s*:', body, re.M):
            storage = 'clock_gate'
        elif re.search(r'^\s*(ff|ff_bank|latch|latch_bank)\s*\(', body, re.M):
            storage = 'register'
        else:
            storage = None
        outputs = [pin for pin, direction in PIN_START.findall(body) if direction == 'output']
        cells[match.group(1)] = dict(leakage=leakage, method=method, storage=storage, outputs=outputs,
                                     file=os.path.basename(path))
    if not cells:
        fail(f'{path} holds no cells')
    return header, cells


def flavour_of(cell):
    match = re.search(r'_ASAP7_75t_(SRAM|SL|L|R)$', cell)
    return match.group(1) if match else None


def read_liberty(directory, corner, flavours):
    """Cells of the kit at one corner for the given flavours, with the libraries' conditions."""
    cells = {}
    headers = {}
    for flavour in sorted(flavours):
        tag = FLAVOURS[flavour]
        paths = sorted(path for release in LIBRARY_RELEASES
                       for path in glob.glob(os.path.join(directory, f'asap7sc7p5t_*_{tag}_{corner}_nldm_{release}.lib*')))
        if len(paths) != 5:
            fail(f'{len(paths)} libraries of {tag} at {corner} in {directory}, not 5')
        for path in paths:
            header, found = read_library(path)
            headers[os.path.basename(path)] = header
            for name, cell in found.items():
                if name in cells:
                    fail(f'{name} is in both {cells[name]["file"]} and {cell["file"]}')
                cells[name] = cell
    conditions = {(header['voltage'], header['temperature']) for header in headers.values()}
    if len(conditions) != 1:
        fail(f'the {corner} libraries disagree on voltage and temperature: {sorted(conditions)}')
    voltage, temperature = conditions.pop()
    return dict(cells=cells, files=sorted(headers), voltage=voltage, temperature=temperature)


def liberty_cell(liberty, cell, corner):
    if cell not in liberty['cells']:
        fail(f'no Liberty cell {cell} at {corner}')
    found = liberty['cells'][cell]
    if found['leakage'] is None:
        fail(f'{cell} has no leakage in {found["file"]}')
    return found


def read_macro_view(directory, macro):
    path = os.path.join(directory, f'{macro}.lib')
    text = open_text(need_file(path, f'view of {macro}'))
    scale = POWER_UNITS.get(library_attribute(text, 'leakage_power_unit', path))
    if scale is None:
        fail(f'{path} has an unknown leakage_power_unit')
    if library_attribute(text, 'voltage_unit', path) != '1V' or not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text):
        fail(f'{path} is not in V and pF, so its internal energy is not in pJ')
    match = re.search(rf'^\s*cell\s*\(\s*"?{macro}"?\s*\)\s*\{{', text, re.M)
    if not match:
        fail(f'{path} has no cell {macro}')
    body = group_body(text, match.start())
    leakage = re.search(r'^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)', body, re.M)
    if not leakage:
        fail(f'{path} gives {macro} no cell_leakage_power')
    pins = {}
    for pin in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M):
        pins[pin.group(2)] = group_body(body, pin.start())
    clocks = [name for name, pin_body in pins.items() if re.search(r'^\s*clock\s*:\s*true', pin_body, re.M)]
    if len(clocks) != 1:
        fail(f'{path} gives {macro} {len(clocks)} clock pins')
    energies = []
    for table in re.finditer(r'(rise|fall)_power\s*\([^)]*\)\s*\{', pins[clocks[0]]):
        values = re.search(r'values\s*\(\s*"([^"]*)"', group_body(pins[clocks[0]], table.start()))
        if not values:
            fail(f'{path}: a power table of {macro}/{clocks[0]} without values')
        energies.extend(float(value) for value in values.group(1).split(','))
    if not energies:
        fail(f'{path} gives {macro}/{clocks[0]} no internal power')
    return dict(path=path, leakage=float(leakage.group(1)) * scale, pins=sorted(pins), clock=clocks[0],
                edge_energy_pj=sum(energies) / len(energies), energy_spread=max(energies) - min(energies),
                temperature=float(library_attribute(text, 'nom_temperature', path)),
                voltage=float(library_attribute(text, 'nom_voltage', path)))


# CLASSES AND GROUPS
def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def unit_of(name):
    head = name.split('.', 1)[0]
    return head if '.' in name and head.startswith('u_') else None


def cell_class(name, record):
    """Class of a standard cell for leakage and threshold voltage tables."""
    kind = record['kind']
    if kind == 'register':
        return 'registers'
    if kind == 'clock_gate':
        return 'clock gates'
    if kind == 'clock_tree':
        return 'clock tree'
    if re.fullmatch(r'hold\d+', name):
        # Hold repair names its buffers hold<N>. Anything else under that
        # name would mean the naming has changed.
        if not re.match(r'(BUF|HB)', record['cell']):
            fail(f'{name} is a {record["cell"]}, not a buffer')
        return 'hold buffers'
    return 'logic'


def repair_stem(name):
    return re.sub(r'_?\d+(_\d+)*$', '', name) or name


# Rows of synthesized logic whose fan-out gives it no single unit.
FAN_OUT_ROWS = {'several': 'synthesized logic feeding several units',
                'ports': 'synthesized logic feeding output ports only',
                'none': 'synthesized logic reaching no register'}


def power_group(name, record):
    """Row of the power table, and how a cell came into a unit's row.

    The row is a unit, or a kind of cell outside the units. A unit is taken
    from the instance name ('name') or, for synthesized logic whose name
    gives none, from the fan-out column of the cell table ('fan-out').
    """
    kind = record['kind']
    if kind in ('filler', 'tap'):
        return 'fillers and taps', None
    if kind == 'macro':
        return 'macros, views', None
    if kind == 'clock_tree':
        return 'clock tree', None
    if cell_class(name, record) == 'hold buffers':
        return 'hold buffers', None
    if name.startswith('spare_'):
        return 'spare cells', None
    unit = unit_of(name)
    if unit:
        return unit, 'name'
    if name.startswith('burst_'):
        return 'burst length ECO', None
    if re.fullmatch(r'_\d+_(_copy\d+)?', name):
        fan_out = record['fan_out']
        if fan_out in FAN_OUT_ROWS:
            return FAN_OUT_ROWS[fan_out], None
        if fan_out != '-':
            return fan_out, 'fan-out'
        return 'synthesized logic, no unit name', None
    return 'other repair and port cells', None


def standard_cells(cells):
    for name, record in cells.items():
        if record['kind'] in ('filler', 'tap', 'macro'):
            continue
        if flavour_of(record['cell']) is None:
            fail(f'{name} is a {record["cell"]}, which has no flavour suffix (_R, _L, _SL or _SRAM)')
        yield name, record


def check_storage(cells, liberty, corner):
    """The database's register and gate kinds against the Liberty's ff, latch and gate groups."""
    for name, record in standard_cells(cells):
        storage = liberty_cell(liberty, record['cell'], corner)['storage']
        if storage != (record['kind'] if record['kind'] in ('register', 'clock_gate') else None):
            fail(f'{name} is a {record["cell"]}, a {storage or "combinational"} cell in the Liberty, '
                 f'but of kind {record["kind"]} in the cell table')


# OUTPUT
def table(header, rows, aligns=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header[index])), *(len(row[index]) for row in rows)) if rows else len(str(header[index]))
              for index in range(len(header))]
    aligns = aligns or ['<'] + ['>'] * (len(header) - 1)
    lines = ['  '.join(f'{str(cell):{align}{width}}' for cell, align, width in zip(header, aligns, widths)).rstrip(),
             '  '.join('-' * width for width in widths)]
    for row in rows:
        lines.append('  '.join(f'{cell:{align}{width}}' for cell, align, width in zip(row, aligns, widths)).rstrip())
    return '\n'.join(lines) + '\n'


def write_outputs(directory, name, text, summary, short):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, f'{name}.txt'), 'w') as out:
        out.write(text)
    with open(os.path.join(directory, f'{name}.json'), 'w') as out:
        json.dump(summary, out, indent=1, sort_keys=True)
        out.write('\n')
    print(short, end='')
    print(f'report in {os.path.join(directory, name + ".txt")}, summary in {os.path.join(directory, name + ".json")}')


def mw(value_w):
    return f'{value_w * 1e3:.3f}'


def share(part, whole):
    return f'{100.0 * part / whole:.1f}%' if whole else '-'


# POWER BY PART
def power_parts(args):
    figures = read_figures(args.report)
    cells = read_cells(args.cells)
    rows = read_instances(args.instances)
    match_tables(cells, rows, args.instances)
    budgets = read_budgets(args.config)

    groups = collections.OrderedDict()
    repair = collections.defaultdict(lambda: [0, 0.0])
    # Cells and power of each unit row by how they came there, and the
    # synthesized logic that its name alone leaves outside the units.
    attributed = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    unnamed = [0, 0.0]
    for name, row in rows.items():
        group, how = power_group(name, cells[name])
        totals = groups.setdefault(group, dict(cells=0, internal=0.0, switching=0.0, leakage=0.0, total=0.0))
        totals['cells'] += 1
        for part in ('internal', 'switching', 'leakage', 'total'):
            totals[part] += row[part]
        if how:
            attributed[group][how][0] += 1
            attributed[group][how][1] += row['total']
        if how == 'fan-out' or group in FAN_OUT_ROWS.values() or group == 'synthesized logic, no unit name':
            unnamed[0] += 1
            unnamed[1] += row['total']
        if group == 'other repair and port cells':
            repair[repair_stem(name)][0] += 1
            repair[repair_stem(name)][1] += row['total']

    physical = groups.get('fillers and taps', dict(total=0.0))
    if physical['total'] != 0.0:
        fail(f'fillers and taps draw {mw(physical["total"])} mW in the instance table')

    macro_counts = collections.Counter(record['cell'] for record in cells.values() if record['kind'] == 'macro')
    budget_w = 0.0
    budget_sources = set()
    for macro, count in macro_counts.items():
        if macro not in budgets:
            fail(f'{args.config} and its includes give no [power] macro_mw.{macro}')
        budget_w += count * budgets[macro][0] * 1e-3
        budget_sources.add(budgets[macro][1])

    table_w = sum(row['total'] for row in rows.values())
    checks = [
        ('power_mw', (table_w + budget_w) * 1e3, 'instance table with the budgets'),
        ('internal_power_mw', sum(row['internal'] for row in rows.values()) * 1e3, 'internal power of the table'),
        ('switching_power_mw', sum(row['switching'] for row in rows.values()) * 1e3, 'switching power of the table'),
        ('leakage_power_mw', sum(row['leakage'] for row in rows.values()) * 1e3, 'leakage of the table'),
        ('macro_power_mw', (groups.get('macros, views', dict(total=0.0))['total'] + budget_w) * 1e3,
         'macro rows of the table with the budgets'),
    ]
    for figure, value, what in checks:
        if abs(value - figures[figure]) > SUM_TOLERANCE_MW:
            fail(f'the {what} sums to {value:.3f} mW, report.json gives {figure} {figures[figure]:.3f} mW')

    order = sorted(name for name in groups if name.startswith('u_'))
    unattributed = ['synthesized logic, no unit name'] + list(FAN_OUT_ROWS.values())
    order += [name for name in ['burst length ECO', 'spare cells'] + unattributed + ['clock tree', 'hold buffers',
                                'other repair and port cells', 'fillers and taps', 'macros, views'] if name in groups]
    power_w = figures['power_mw'] * 1e-3
    lines = []
    for name in order:
        totals = groups[name]
        by_name, by_fan_out = (attributed[name][how][0] if name in attributed else '' for how in ('name', 'fan-out'))
        lines.append([name, totals['cells'], by_name, by_fan_out, mw(totals['internal']), mw(totals['switching']),
                      mw(totals['leakage']), mw(totals['total']), share(totals['total'], power_w)])
    lines.append(['macros, budgets', sum(macro_counts.values()), '', '', '', '', '', mw(budget_w),
                  share(budget_w, power_w)])
    lines.append(['total', len(rows), sum(entry['name'][0] for entry in attributed.values()),
                  sum(entry['fan-out'][0] for entry in attributed.values()),
                  mw(sum(row['internal'] for row in rows.values())),
                  mw(sum(row['switching'] for row in rows.values())), mw(sum(row['leakage'] for row in rows.values())),
                  mw(table_w + budget_w), share(table_w + budget_w, power_w)])
    main_table = table(['part', 'cells', 'by name', 'by fan-out', 'internal mW', 'switching mW', 'leakage mW',
                        'total mW', 'share'], lines)

    # Synthesized logic outside the units, by its name alone and after the
    # fan-out, against the standard cells (without fillers, taps and macros).
    standard = [name for name in rows if cells[name]['kind'] not in ('filler', 'tap', 'macro')]
    standard_w = sum(rows[name]['total'] for name in standard)
    left = [sum(groups[name][key] for name in unattributed if name in groups) for key in ('cells', 'total')]
    attribution = dict(standard_cells=len(standard), standard_cells_mw=standard_w * 1e3,
                       by_name_alone=dict(cells=unnamed[0], mw=unnamed[1] * 1e3),
                       after_fan_out=dict(cells=left[0], mw=left[1] * 1e3))
    attribution_lines = ''.join(
        f'{label}: {count} of the {len(standard)} standard cells ({share(count, len(standard))}), '
        f'{mw(power)} mW ({share(power, standard_w)} of their {mw(standard_w)} mW, {share(power, power_w)} of power_mw)\n'
        for label, count, power in (('by name alone', unnamed[0], unnamed[1]), ('after the fan-out', left[0], left[1])))
    fan_out_rows = [[name, entry['name'][0], mw(entry['name'][1]), entry['fan-out'][0], mw(entry['fan-out'][1]),
                     share(entry['fan-out'][1], entry['name'][1] + entry['fan-out'][1])]
                    for name, entry in sorted(attributed.items())]

    figure_rows = [[name, f'{figures[name]:.3f}'] for name in FIGURES]
    macro_views_w = groups.get('macros, views', dict(total=0.0))['total']
    split_rows = [
        ['macro_power_mw of report.json', f'{figures["macro_power_mw"]:.3f}'],
        ['budgets, ' + ', '.join(f'{count} x {macro} at {budgets[macro][0]:g} mW' for macro, count in sorted(macro_counts.items())),
         mw(budget_w)],
        ['views, macro_power_mw less the budgets', f'{figures["macro_power_mw"] - budget_w * 1e3:.3f}'],
        ['views, macro rows of the instance table', mw(macro_views_w)],
    ]
    repair_rows = [[stem, count, mw(total)] for stem, (count, total) in sorted(repair.items(), key=lambda item: -item[1][1])]

    text = 'Power by part\n=============\n\n'
    text += (f'Database {args.cells_source}, cells read by checks/power_cells.tcl.\n'
             f'Sign-off figures from {args.report}, instance table {args.instances}.\n'
             f'Macro budgets from {", ".join(sorted(budget_sources))} ([power] macro_mw, through {args.config}).\n'
             'The instance table is sign-off\'s own: TT at 25 C, activity of the workload without cell delays.\n'
             'Its rows hold the macros as their views give them, and the budgets come on top of it.\n'
             'The macro views are typical only, so every macro figure is an estimate.\n\n')
    text += 'Sign-off figures (mW, workload in ns, energy in nJ)\n\n' + table(['figure', 'value'], figure_rows) + '\n'
    text += ('Power by part (mW, share of power_mw). A unit\'s row holds the cells whose instance name starts\n'
             'with the unit (by name) and the synthesized logic (_<N>_) whose fan-out lies in that unit only\n'
             '(by fan-out): checks/power_cells.tcl walks forward from each combinational cell through other\n'
             'combinational cells to the pins of registers, clock gates and macros other than the clock, and\n'
             'to output ports, and gives the unit of the endpoints it reaches. Synthesized logic that reaches\n'
             'more than one unit, or a unit and output ports, is in the row feeding several units; logic that\n'
             'reaches output ports only, or nothing (a cell that feeds only the clock tree, for example), has a\n'
             'row of its own. The walk does not pass through the clock tree. Hold buffers and other repair and\n'
             'port cells keep their rows whatever their fan-out, and a cell is counted once, in one row, however\n'
             'its fan-out is shared.\n\n'
             + main_table + '\n')
    text += ('Synthesized logic outside the units, against the standard cells (without fillers, taps and macros)\n\n'
             + attribution_lines + '\n')
    text += ('Unit rows by how their cells came there (mW; share is the fan-out\'s part of the row\'s power)\n\n'
             + table(['unit', 'by name', 'mW', 'by fan-out', 'mW', 'share'], fan_out_rows) + '\n')
    text += 'Macros, views and budgets (mW)\n\n' + table(['part', 'mW'], split_rows) + '\n'
    text += 'Other repair and port cells by name (mW)\n\n' + table(['name', 'cells', 'total mW'], repair_rows) + '\n'
    kind_w = collections.defaultdict(float)
    for name, row in rows.items():
        kind_w[cells[name]['kind']] += row['total']
    combinational_w = kind_w['cell']
    group_rows = [
        ['clock_power_mw', f'{figures["clock_power_mw"]:.3f}', 'clock tree and clock gates',
         mw(kind_w['clock_tree'] + kind_w['clock_gate'])],
        ['sequential_power_mw', f'{figures["sequential_power_mw"]:.3f}', 'registers', mw(kind_w['register'])],
        ['combinational_power_mw', f'{figures["combinational_power_mw"]:.3f}', 'other standard cells', mw(combinational_w)],
        ['macro_power_mw', f'{figures["macro_power_mw"]:.3f}', 'macro rows and budgets', mw(kind_w['macro'] + budget_w)],
    ]
    text += ('Sign-off\'s groups beside the same cells of the instance table (mW). Registers and clock gates\n'
             'are counted in their units in the table above.\n\n'
             + table(['figure', 'mW', 'cells of the table', 'mW'], group_rows, ['<', '>', '<', '>']) + '\n')
    text += (f'The table with the budgets sums to {(table_w + budget_w) * 1e3:.3f} mW against power_mw '
             f'{figures["power_mw"]:.3f} mW (tolerance {SUM_TOLERANCE_MW} mW).\n')

    summary = dict(database=args.cells_source, instance_table=args.instances, report=args.report,
                   figures=figures, budget_mw=budget_w * 1e3, macro_views_mw=macro_views_w * 1e3,
                   table_mw=table_w * 1e3, estimate='macro figures rest on typical-only views and budgets',
                   parts={name: {key: (value * 1e3 if key != 'cells' else value) for key, value in groups[name].items()}
                          for name in order},
                   attribution=attribution)
    for name, entry in attributed.items():
        summary['parts'][name].update(cells_by_name=entry['name'][0], cells_by_fan_out=entry['fan-out'][0],
                                      by_name_mw=entry['name'][1] * 1e3, by_fan_out_mw=entry['fan-out'][1] * 1e3)
    summary['parts']['macros, budgets'] = dict(cells=sum(macro_counts.values()), total=budget_w * 1e3)
    short = main_table + attribution_lines + (f'sums to {(table_w + budget_w) * 1e3:.3f} mW with the budgets, '
                                              f'power_mw {figures["power_mw"]:.3f} mW: PASS\n')
    write_outputs(args.out, 'power_parts', text, summary, short)


# LEAKAGE AND THRESHOLD VOLTAGES
def leakage_by_cell(cells, liberty_dir):
    """Each standard cell's leakage at TT and SS, and the libraries read."""
    flavours = {flavour_of(record['cell']) for _, record in standard_cells(cells)}
    libraries = {}
    for corner in CORNERS:
        libraries[corner] = read_liberty(liberty_dir, corner, flavours)
        check_storage(cells, libraries[corner], corner)
    leakage = {}
    methods = collections.Counter()
    for name, record in standard_cells(cells):
        values = {}
        for corner in CORNERS:
            found = liberty_cell(libraries[corner], record['cell'], corner)
            values[corner] = found['leakage']
            methods[(corner, found['method'])] += 1
        leakage[name] = values
    return leakage, libraries, methods


def macro_leakage(cells, liberty_dir):
    views = {}
    total = 0.0
    for record in cells.values():
        if record['kind'] == 'macro':
            if record['cell'] not in views:
                views[record['cell']] = read_macro_view(liberty_dir, record['cell'])
            total += views[record['cell']]['leakage']
    return views, total


def library_lines(libraries):
    lines = ''
    for corner in CORNERS:
        library = libraries[corner]
        lines += f'{corner}, {library["voltage"]:g} V and {library["temperature"]:g} C, {len(library["files"])} libraries:\n'
        lines += ''.join(f'  {name}\n' for name in library['files'])
    return lines


def method_lines(methods):
    return ''.join(f'{corner}: {count} cells from {method}\n' for (corner, method), count in sorted(methods.items()))


def power_leakage(args):
    cells = read_cells(args.cells)
    leakage, libraries, methods = leakage_by_cell(cells, args.liberty)
    rows = read_instances(args.instances)
    match_tables(cells, rows, args.instances)
    views, macro_w = macro_leakage(cells, args.liberty)

    by_class = {corner: collections.defaultdict(float) for corner in CORNERS}
    by_flavour = {corner: collections.defaultdict(float) for corner in CORNERS}
    counts = collections.Counter()
    for name, values in leakage.items():
        record = cells[name]
        group = cell_class(name, record)
        counts[group] += 1
        for corner in CORNERS:
            by_class[corner][group] += values[corner]
            by_flavour[corner][flavour_of(record['cell'])] += values[corner]
    totals = {corner: sum(by_class[corner].values()) for corner in CORNERS}
    signoff_w = sum(rows[name]['leakage'] for name in leakage)

    class_rows = [[group, counts[group], f'{by_class["TT"][group] * 1e6:.3f}', f'{by_class["SS"][group] * 1e6:.3f}',
                   share(by_class['SS'][group], totals['SS'])] for group in CLASSES]
    class_rows.append(['standard cells', sum(counts.values()), f'{totals["TT"] * 1e6:.3f}', f'{totals["SS"] * 1e6:.3f}',
                       '100.0%'])
    class_table = table(['class', 'cells', 'TT uW', 'SS uW', 'SS share'], class_rows)
    flavour_rows = [[FLAVOURS[flavour], sum(1 for name in leakage if flavour_of(cells[name]['cell']) == flavour),
                     f'{by_flavour["TT"][flavour] * 1e6:.3f}', f'{by_flavour["SS"][flavour] * 1e6:.3f}',
                     share(by_flavour['SS'][flavour], totals['SS'])] for flavour in FLAVOURS]
    flavour_table = table(['flavour', 'cells', 'TT uW', 'SS uW', 'SS share'], flavour_rows)
    macro_rows = [[macro, sum(1 for record in cells.values() if record['cell'] == macro),
                   f'{view["leakage"] * 1e6:.1f}', f'{view["temperature"]:g} C, {view["voltage"]:g} V', 'estimate']
                  for macro, view in sorted(views.items())]
    macro_rows.append(['macros', sum(row[1] for row in macro_rows), f'{macro_w * 1e6:.1f}', 'typical only', 'estimate'])
    macro_table = table(['macro', 'count', 'uW each, total', 'view', ''], macro_rows)

    text = 'Leakage\n=======\n\n'
    text += (f'Database {args.cells_source}, cells read by checks/power_cells.tcl.\n'
             'Leakage is computed here from the kit\'s Liberty, not by a power run: each standard cell is\n'
             'charged its state-independent leakage, the leakage_power group without a when condition\n'
             '(the library\'s own average over the states), summed over its supply pins.\n'
             'Fillers and taps have no Liberty view and are left out.\n\n')
    text += library_lines(libraries) + method_lines(methods) + '\n'
    text += 'Standard cells by class (uW)\n\n' + class_table + '\n'
    text += 'Standard cells by flavour (uW)\n\n' + flavour_table + '\n'
    text += ('Macros (uW), from the typical views at 25 C, the only ones the kit has, so they are estimates\n'
             'and no SS figure exists for them.\n\n' + macro_table + '\n')
    text += (f'Sign-off\'s instance table charges the standard cells {signoff_w * 1e6:.3f} uW of leakage at TT, with\n'
             f'the states of the workload, against {totals["TT"] * 1e6:.3f} uW state-independent here.\n')

    summary = dict(database=args.cells_source, method='state-independent leakage_power of the Liberty, summed over supply pins',
                   libraries={corner: dict(files=libraries[corner]['files'], voltage=libraries[corner]['voltage'],
                                           temperature=libraries[corner]['temperature']) for corner in CORNERS},
                   methods={f'{corner} {method}': count for (corner, method), count in methods.items()},
                   standard_cells_uw={corner: totals[corner] * 1e6 for corner in CORNERS},
                   by_class_uw={corner: {group: by_class[corner][group] * 1e6 for group in CLASSES} for corner in CORNERS},
                   by_flavour_uw={corner: {FLAVOURS[flavour]: by_flavour[corner][flavour] * 1e6 for flavour in FLAVOURS}
                                  for corner in CORNERS},
                   class_cells=dict(counts),
                   macros_uw=dict(total=macro_w * 1e6, estimate=True, corner='TT 25 C typical views only',
                                  each={macro: view['leakage'] * 1e6 for macro, view in views.items()}),
                   signoff_table_tt_uw=signoff_w * 1e6)
    short = class_table + '\n' + flavour_table + (f'macros {macro_w * 1e6:.1f} uW at TT 25 C (estimate, typical views '
                                                  f'only)\n')
    write_outputs(args.out, 'power_leakage', text, summary, short)


def power_vt_mix(args):
    cells = read_cells(args.cells)
    leakage, libraries, methods = leakage_by_cell(cells, args.liberty)
    mix = {group: {flavour: collections.Counter() for flavour in FLAVOURS} for group in CLASSES + ('all',)}
    for name, values in leakage.items():
        record = cells[name]
        flavour = flavour_of(record['cell'])
        for group in (cell_class(name, record), 'all'):
            entry = mix[group][flavour]
            entry['count'] += 1
            entry['area'] += record['area']
            entry['TT'] += values['TT']
            entry['SS'] += values['SS']

    measures = (('count', 'cells'), ('area', 'area'), ('TT', 'TT leakage'), ('SS', 'SS leakage'))
    lines = []
    summary_mix = {}
    for group in CLASSES + ('all',):
        whole = {measure: sum(mix[group][flavour][measure] for flavour in FLAVOURS) for measure, _ in measures}
        for measure, label in measures:
            lines.append([group if measure == 'count' else '', label]
                         + [share(mix[group][flavour][measure], whole[measure]) for flavour in FLAVOURS]
                         + [f'{whole[measure]:.0f}' if measure == 'count' else
                            f'{whole[measure]:.1f} um2' if measure == 'area' else f'{whole[measure] * 1e6:.3f} uW'])
        summary_mix[group] = {FLAVOURS[flavour]: dict(cells=mix[group][flavour]['count'],
                                                      area_um2=mix[group][flavour]['area'],
                                                      tt_leakage_uw=mix[group][flavour]['TT'] * 1e6,
                                                      ss_leakage_uw=mix[group][flavour]['SS'] * 1e6)
                              for flavour in FLAVOURS}
    mix_table = table(['class', 'measure'] + [FLAVOURS[flavour] for flavour in FLAVOURS] + ['whole'], lines,
                      ['<', '<'] + ['>'] * (len(FLAVOURS) + 1))

    text = 'Threshold voltage mix\n=====================\n\n'
    text += (f'Database {args.cells_source}, cells read by checks/power_cells.tcl. Standard cells only,\n'
             'without fillers and taps. Area is the cells\' own, leakage is state-independent from the\n'
             'kit\'s Liberty as in the leakage report.\n\n')
    text += library_lines(libraries) + method_lines(methods) + '\n'
    text += 'Share of each flavour by class\n\n' + mix_table
    summary = dict(database=args.cells_source, mix=summary_mix)
    write_outputs(args.out, 'power_vt_mix', text, summary, mix_table)


# CLOCK GATING
def power_clock_gating(args):
    cells = read_cells(args.cells)
    rows = read_instances(args.instances)
    match_tables(cells, rows, args.instances)
    activity = read_activity(args.activity)
    flavours = {flavour_of(record['cell']) for _, record in standard_cells(cells)}
    liberty = read_liberty(args.liberty, 'TT', flavours)
    check_storage(cells, liberty, 'TT')

    registers = {name: record for name, record in cells.items() if record['kind'] == 'register'}
    gates = collections.defaultdict(list)
    for name, record in cells.items():
        if record['kind'] == 'clock_gate':
            gates[re.sub(r'_copy\d+$', '', name)].append(name)
    for name, record in registers.items():
        if record['gate'] != '-' and record['gate'] not in gates:
            fail(f'{name} is traced to the gate {record["gate"]}, which is not in the cell table')

    # UNITS
    by_unit = collections.defaultdict(collections.Counter)
    for name, record in registers.items():
        unit = unit_of(name) or 'outside the units'
        by_unit[unit]['registers'] += 1
        by_unit[unit]['gated'] += record['gate'] != '-'
    unit_rows = [[unit, counts['registers'], counts['gated'], share(counts['gated'], counts['registers'])]
                 for unit, counts in sorted(by_unit.items())]
    gated = sum(counts['gated'] for counts in by_unit.values())
    unit_rows.append(['all', len(registers), gated, share(gated, len(registers))])
    unit_table = table(['unit', 'registers', 'behind a gate', 'share'], unit_rows)

    # GATES
    gate_rows = []
    gate_summary = {}
    register_counts = collections.Counter(record['gate'] for record in registers.values() if record['gate'] != '-')
    for gate, copies in sorted(gates.items(), key=lambda item: natural_key(item[0])):
        enable = []
        passed = []
        for copy in copies:
            enable.append(pin_activity(activity, copy, 'ENA')[1])
            clock_rate = pin_activity(activity, copy, 'CLK')[0]
            gated_rate = pin_activity(activity, copy, 'GCLK')[0]
            if clock_rate <= 0.0:
                fail(f'the clock of {copy} never toggles in the workload')
            passed.append(gated_rate / clock_rate)
        enable_mean = sum(enable) / len(enable)
        passed_mean = sum(passed) / len(passed)
        spread = max(passed) - min(passed)
        gate_rows.append([gate, len(copies), register_counts[gate], f'{100 * enable_mean:.2f}%', f'{100 * passed_mean:.2f}%',
                          f'{100 * spread:.2f}'])
        gate_summary[gate] = dict(copies=len(copies), registers=register_counts[gate], enable_duty=enable_mean,
                                  clock_passed=passed_mean, clock_passed_spread=spread)
    gate_table = table(['gate', 'copies', 'registers', 'ENA duty', 'GCLK/CLK', 'spread'], gate_rows)
    weighted = sum(gate_summary[gate]['clock_passed'] * gate_summary[gate]['registers'] for gate in gate_summary)
    weighted /= max(1, sum(gate_summary[gate]['registers'] for gate in gate_summary))

    # UNGATED REGISTERS THAT HOLD
    # A register without a gate sees every edge of its own clock, and its
    # output toggles once for each change of value.
    holding = collections.defaultdict(lambda: collections.defaultdict(float))
    idle = collections.Counter()
    for name, record in registers.items():
        if record['gate'] != '-':
            continue
        unit = unit_of(name) or 'outside the units'
        cycle_rate = pin_activity(activity, name, 'CLK')[0] / 2.0
        outputs = liberty['cells'][record['cell']]['outputs']
        if not outputs:
            fail(f'{record["cell"]} has no output pin in the Liberty')
        toggle_rate = max(pin_activity(activity, name, pin)[0] for pin in outputs)
        entry = holding[unit]
        entry['ungated'] += 1
        if cycle_rate <= 0.0:
            idle[unit] += 1
            continue
        changes = toggle_rate / cycle_rate
        for limit, label in ((0.05, '5%'), (0.01, '1%')):
            if changes < limit:
                entry[f'below {label}'] += 1
                entry[f'internal {label}'] += rows[name]['internal']
        if toggle_rate == 0.0:
            entry['never'] += 1
    hold_rows = []
    totals = collections.defaultdict(float)
    for unit, entry in sorted(holding.items()):
        hold_rows.append([unit, int(entry['ungated']), int(entry['below 5%']), mw(entry['internal 5%']),
                          int(entry['below 1%']), mw(entry['internal 1%']), int(entry['never']), idle[unit]])
        for key, value in entry.items():
            totals[key] += value
    hold_rows.append(['all', int(totals['ungated']), int(totals['below 5%']), mw(totals['internal 5%']),
                      int(totals['below 1%']), mw(totals['internal 1%']), int(totals['never']), sum(idle.values())])
    hold_table = table(['unit', 'ungated', '<5%', 'mW', '<1%', 'mW', 'never', 'clock idle'], hold_rows)

    roots = collections.Counter((record['root'], record['gate'] != '-') for record in registers.values())
    root_lines = ''.join(f'{root}: {count} registers {"behind a gate" if behind else "without a gate"}\n'
                         for (root, behind), count in sorted(roots.items()))

    text = 'Clock gating\n============\n\n'
    text += (f'Database {args.cells_source}, cells read by checks/power_cells.tcl, which traces each register\'s\n'
             'clock pin back through buffers and inverters to the nearest gate (ICG) and on to a port or the\n'
             f'first cell with more than one input. Activity from {args.activity}, power from {args.instances}.\n'
             'Copies of a gate made by the tree builder (_copy<N>) are counted with their gate.\n\n')
    text += 'Clock roots\n\n' + root_lines + '\n'
    text += 'Registers behind a gate, by unit\n\n' + unit_table + '\n'
    text += ('Gates: ENA duty is the share of time the enable is high, GCLK/CLK the share of clock edges that\n'
             'pass, both as the mean over the copies, and spread the largest difference of GCLK/CLK between\n'
             'copies in points.\n\n' + gate_table + '\n')
    text += (f'Registers behind a gate see {100 * weighted:.2f}% of the clock edges, weighted by register.\n\n')
    text += ('Registers without a gate whose output changes in fewer than 5% and 1% of their clock\'s cycles\n'
             '(output toggles against clock cycles), by unit, with the internal power of those registers from\n'
             'the instance table. A register that holds spends nearly all of its internal power at its clock\n'
             'pin. "never" counts outputs that did not toggle in the workload, "clock idle" registers whose\n'
             'clock did not run in it.\n\n' + hold_table)

    summary = dict(database=args.cells_source, activity=args.activity, registers=len(registers), gated=gated,
                   gated_share=gated / len(registers), gates=gate_summary, clock_edges_passed_weighted=weighted,
                   units={unit: dict(counts) for unit, counts in by_unit.items()},
                   ungated_holding={unit: dict(entry, clock_idle=idle[unit]) for unit, entry in holding.items()})
    short = unit_table + '\n' + hold_table
    write_outputs(args.out, 'power_clock_gating', text, summary, short)


# MACROS
def power_macros(args):
    figures = read_figures(args.report)
    cells = read_cells(args.cells)
    rows = read_instances(args.instances)
    match_tables(cells, rows, args.instances)
    activity = read_activity(args.activity)
    budgets = read_budgets(args.config)
    views, _ = macro_leakage(cells, args.liberty)
    workload_s = figures['workload_ns'] * 1e-9

    # The kit's macros read or write only in a cycle with ce_in high, and
    # write when we_in is high as well (its behavioural model), so both
    # pins are active high.
    for macro, view in views.items():
        for pin in ('ce_in', 'we_in'):
            if pin not in view['pins']:
                fail(f'{view["path"]} gives {macro} no pin {pin}')

    lines = []
    summary_macros = {}
    totals = collections.Counter()
    for name in sorted(name for name, record in cells.items() if record['kind'] == 'macro'):
        record = cells[name]
        view = views[record['cell']]
        if record['cell'] not in budgets:
            fail(f'{args.config} and its includes give no [power] macro_mw.{record["cell"]}')
        if record['gate'] != '-':
            fail(f'{name} is already behind the gate {record["gate"]}')
        clock_rate = pin_activity(activity, name, view['clock'])[0]
        cycles = clock_rate / 2.0 * workload_s
        accesses = pin_activity(activity, name, 'ce_in')[1] * cycles
        writes = min(pin_activity(activity, name, 'we_in')[1] * cycles, accesses)
        idle_edges = 2.0 * (cycles - accesses)
        saving_w = view['edge_energy_pj'] * 1e-12 * idle_edges / workload_s
        clock_w = view['edge_energy_pj'] * 1e-12 * clock_rate
        budget_w = budgets[record['cell']][0] * 1e-3
        row = rows[name]
        lines.append([name.replace('.u_macro', ''), record['cell'].replace('fakeram_', ''), f'{cycles:.0f}',
                      f'{accesses:.0f}', f'{writes:.0f}', f'{100 * accesses / cycles:.1f}%', mw(row['total']),
                      mw(budget_w), mw(clock_w), mw(saving_w)])
        summary_macros[name] = dict(cell=record['cell'], cycles=cycles, accesses=accesses, writes_we_high=writes,
                                    idle_edges=idle_edges, views_mw=row['total'] * 1e3, budget_mw=budget_w * 1e3,
                                    views_clock_mw=clock_w * 1e3, gating_saving_mw=saving_w * 1e3)
        totals['views'] += row['total']
        totals['budget'] += budget_w
        totals['clock'] += clock_w
        totals['saving'] += saving_w
        totals['accesses'] += accesses
        totals['cycles'] += cycles
    lines.append(['all', '', '', f'{totals["accesses"]:.0f}', '', share(totals['accesses'], totals['cycles']),
                  mw(totals['views']), mw(totals['budget']), mw(totals['clock']), mw(totals['saving'])])
    macro_table = table(['macro', 'size', 'cycles', 'accesses', 'writes', 'busy', 'views mW', 'budget mW',
                         'clock mW', 'saving mW'], lines)
    view_lines = ''.join(f'{macro}: {view["edge_energy_pj"]:g} pJ an edge at {view["clock"]}, leakage '
                         f'{view["leakage"] * 1e6:g} uW, {view["temperature"]:g} C {view["voltage"]:g} V ({view["path"]})\n'
                         for macro, view in sorted(views.items()))

    text = 'SRAM macros\n===========\n\n'
    text += (f'Activity from {args.activity}, power from {args.instances}, workload of '
             f'{figures["workload_ns"]:.1f} ns from {args.report}.\n'
             'Cycles are the clock pin\'s toggles over two, accesses the duty of ce_in times the cycles, and\n'
             'writes the duty of we_in times the cycles, at most the accesses. These are duties, not a count\n'
             'of edges, so they are figures of the workload on average.\n'
             '"views" is what the macro rows of the instance table hold, "budget" what the configuration adds,\n'
             '"clock" the views\' clock energy at every edge of the clock pin, and "saving" that energy at the\n'
             'edges of cycles with ce_in low, which gating each macro\'s clock when deselected would save.\n'
             'All of it rests on the typical-only views and the budgets, so it is an estimate for a later\n'
             'derivative. Nothing in the design is changed.\n\n')
    text += view_lines + '\n' + macro_table
    text += (f'\nGating would save {totals["saving"] * 1e3:.3f} mW of the {figures["power_mw"]:.3f} mW of power_mw '
             f'(estimate).\n')
    summary = dict(database=args.cells_source, activity=args.activity, workload_ns=figures['workload_ns'],
                   estimate=True, macros=summary_macros,
                   totals=dict(views_mw=totals['views'] * 1e3, budget_mw=totals['budget'] * 1e3,
                               views_clock_mw=totals['clock'] * 1e3, gating_saving_mw=totals['saving'] * 1e3))
    short = macro_table + f'gating saves {totals["saving"] * 1e3:.3f} mW (estimate, typical-only views)\n'
    write_outputs(args.out, 'power_macros', text, summary, short)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report_kind', choices=['parts', 'leakage', 'vt-mix', 'clock-gating', 'macros'])
    parser.add_argument('--cells', required=True)
    parser.add_argument('--cells-source', default='', help='database that the cell table was read from')
    parser.add_argument('--instances')
    parser.add_argument('--report')
    parser.add_argument('--activity')
    parser.add_argument('--config')
    parser.add_argument('--liberty')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    actions = {'parts': power_parts, 'leakage': power_leakage, 'vt-mix': power_vt_mix,
               'clock-gating': power_clock_gating, 'macros': power_macros}
    try:
        actions[args.report_kind](args)
    except Failure as failure:
        print(f'FAIL {failure}')
        return 1
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f'FAIL {type(error).__name__}: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
