#!/usr/bin/env python3
"""Functional patch of a routed design from the netlist of its changed RTL.

The new netlist is synthesized from the RTL after a change. Both it and the
routed design are simulated on the same random values of their registers,
macro outputs and input ports. An endpoint (a register, clock gate or macro
input, or an output port) whose value differs, or that the equivalence
checker named, gets the new netlist's logic cone in the routed design: a net
of the cone whose values the routed design already has, or has inverted,
is taken from there, and the other cells are copied. New registers are
created as scan flops. The output is a Tcl file of patch commands for
flow/functional_eco.tcl and a summary. Values agreeing on random patterns
are no proof: the equivalence checker judges the patched design.
"""

import argparse
import collections
import gzip
import json
import random
import re
import sys

sys.setrecursionlimit(200000)

# CELL LIBRARY
SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC)')
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^INV')
TIE = re.compile(r'^TIE(HI|LO)')
SYMMETRIC = re.compile(r'^(N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA)$')
GROUPED = re.compile(r'^(AOI?|OAI?)\d+$')


def function_of(master):
    base = re.sub(r'_ASAP7_75t_[A-Z]+$', '', master)
    return re.sub(r'(x\d+(p\d+)?|xp\d+)$', '', base)


def read_lef(files):
    directions = collections.defaultdict(dict)
    for name in files:
        macro = pin = None
        for line in open(name):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


class Design:
    """A flat gate-level design: cells, their pin nets, and ports."""

    def __init__(self):
        self.cells = {}        # name -> master
        self.pins = {}         # name -> {pin: net}
        self.inputs = set()    # input port bits
        self.outputs = {}      # output port bit -> net
        self.ports = {}        # port bit -> net
        self.places = {}       # name -> (x, y)
        self.driver = {}       # net -> (cell, pin) or ('PORT', bit)
        self.loads = collections.defaultdict(list)

    def link(self, directions):
        for port in self.inputs:
            self.driver[self.ports[port]] = ('PORT', port)
        for cell, master in self.cells.items():
            table = directions.get(master)
            if table is None:
                raise SystemExit(f'no LEF view of {master} ({cell})')
            for pin, net in self.pins[cell].items():
                direction = table.get(pin)
                if direction is None:
                    raise SystemExit(f'{master} has no pin {pin} ({cell})')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'net {net} has two drivers')
                    self.driver[net] = (cell, pin)
                elif direction == 'INPUT':
                    self.loads[net].append((cell, pin))


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def bits_of(declaration):
    match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', declaration.strip())
    if not match:
        return [unescape(name) for name in declaration.split(',')]
    high, low = int(match.group(1)), int(match.group(2))
    names = [unescape(name) for name in match.group(3).split(',')]
    step = -1 if high >= low else 1
    return [f'{name}[{i}]' for name in names for i in range(high, low + step, step)]


TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|[(){},.;\[\]:]|\d+\'[bh][0-9a-fA-F]+|\d+')


def read_verilog(path):
    """Reads a flat netlist as synthesis or the router writes it."""
    design = Design()
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(';', text.index('module')) + 1:text.rindex('endmodule')]
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ('input', 'output', 'inout'):
            for bit in bits_of(statement[len(keyword):]):
                design.ports[bit] = bit
                if keyword == 'input':
                    design.inputs.add(bit)
                else:
                    design.outputs[bit] = bit
            continue
        if keyword in ('wire', 'reg'):
            continue
        if keyword == 'assign':
            raise SystemExit(f'assign statements are not read: {statement[:80]}')
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f'unparsed statement: {statement[:120]}')
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith('{'):
                nets = [unescape(net) for net in value.strip('{}').split(',')]
                width = len(nets)
                for i, net in enumerate(nets):
                    pins[f'{pin}[{width - 1 - i}]'] = net
            else:
                pins[pin] = unescape(value)
        design.cells[name] = master
        design.pins[name] = pins
    for net in list(design.outputs):
        design.outputs[net] = net
    return design


def read_connectivity(path):
    """Reads the routed design as flow/dump_connectivity.tcl writes it."""
    design = Design()
    for line in open(path):
        words = line.rstrip('\n').split('\t')
        kind = words[0]
        if kind == 'I':
            name = words[1].replace('\\[', '[').replace('\\]', ']')
            design.cells[name] = words[2]
            design.pins[name] = {}
            design.places[name] = (int(words[3]), int(words[4]))
        elif kind == 'P':
            name = words[1].replace('\\[', '[').replace('\\]', ']')
            design.pins[name][words[2]] = words[3]
        elif kind == 'B':
            bit, net, direction = words[1], words[2], words[3]
            design.ports[bit] = net
            if direction == 'INPUT':
                design.inputs.add(bit)
            elif direction == 'OUTPUT':
                design.outputs[bit] = net
    return design


def register_key(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return name.split('$', 1)[0]


def read_functions(files):
    """Output functions of combinational cells, from Liberty."""
    functions = collections.defaultdict(dict)
    for name in files:
        opener = gzip.open if name.endswith('.gz') else open
        cell = pin = None
        with opener(name, 'rt') as text:
            for line in text:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text, inputs):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r'[^A-Za-z0-9_~&|^() ]', expression):
        raise SystemExit(f'function not read: {text}')
    names = set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression))
    if not names <= set(inputs):
        raise SystemExit(f'function {text} reads pins other than {sorted(inputs)}')
    return compile(expression, text, 'eval')


# WORD PATTERNS
# A register or port bus takes, in each pattern, a fair random word, a word
# whose high bits are all 0 or all 1 above a random bit (a small count, or a
# small stored count behind an inverting output), all zeros or all ones, or
# bits that are mostly 0 or mostly 1. Comparisons such as a 24-bit count
# against a 14-bit length then come out both ways, which fair random words
# almost never do. Bit i of a bus is drawn after bits 0 to i - 1, so that a
# bus that a change widens keeps the values of its old bits.
WORD_CUTS = (1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 20)
word_cache = {}


def bus_of(key):
    if key[0] == 'LEAF':
        _, cell, pin = key
        match = re.match(r'(.*)\[(\d+)\]$', pin)
        if match:
            return f'{cell}/{match.group(1)}', int(match.group(2))
        match = re.match(r'(.*)\[(\d+)\]$', cell)
        if match:
            return f'{match.group(1)}/{pin}', int(match.group(2))
        return f'{cell}/{pin}', 0
    name = key[1]
    match = re.match(r'(.*)\[(\d+)\]$', name)
    if match:
        return f'{key[0]}:{match.group(1)}', int(match.group(2))
    return f'{key[0]}:{name}', 0


def word_bit(seed, width, bus, index):
    entry = word_cache.get((seed, width, bus))
    if entry is None:
        generator = random.Random(f'{seed}:{bus}')
        modes = {'fair': 0, 'sparse': 0, 'dense': 0, 'zero': 0, 'one': 0}
        low = {cut: 0 for cut in WORD_CUTS}
        high = {cut: 0 for cut in WORD_CUTS}
        for pattern in range(width):
            bit = 1 << pattern
            draw = generator.random()
            if draw < 0.30:
                modes['fair'] |= bit
            elif draw < 0.45:
                low[generator.choice(WORD_CUTS)] |= bit
            elif draw < 0.60:
                high[generator.choice(WORD_CUTS)] |= bit
            elif draw < 0.68:
                modes['zero'] |= bit
            elif draw < 0.76:
                modes['one'] |= bit
            elif draw < 0.88:
                modes['sparse'] |= bit
            else:
                modes['dense'] |= bit
        entry = {'generator': generator, 'modes': modes, 'low': low, 'high': high, 'bits': []}
        word_cache[(seed, width, bus)] = entry
    mask = (1 << width) - 1
    while len(entry['bits']) <= index:
        i = len(entry['bits'])
        generator, modes = entry['generator'], entry['modes']
        fair = generator.getrandbits(width)
        sparse = generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width)
        dense = generator.getrandbits(width) | generator.getrandbits(width) | generator.getrandbits(width)
        random_patterns = modes['fair']
        cleared = modes['zero']
        forced = modes['one']
        for cut in WORD_CUTS:
            if i < cut:
                random_patterns |= entry['low'][cut] | entry['high'][cut]
            else:
                cleared |= entry['low'][cut]
                forced |= entry['high'][cut]
        value = (fair & random_patterns) | (sparse & modes['sparse']) | (dense & modes['dense']) | forced
        entry['bits'].append(value & ~cleared & mask)
    return entry['bits'][index]


class Simulation:
    """Values of every net on the same random patterns of the leaves.

    Leaves are registers, clock gates and macros by name, and input ports.
    Each leaf takes the same values in every design simulated with the same
    seed. Leaves are drawn a word at a time (word_bit), so that comparisons
    of counts and lengths come out both ways.
    """

    def __init__(self, design, functions, width, seed):
        self.design = design
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.codes = {}

    def leaf(self, key):
        bus, index = bus_of(key)
        return word_bit(self.seed, self.width, bus, index)

    def of(self, net):
        if net in self.values:
            value = self.values[net]
            if value is None:
                raise SystemExit(f'combinational loop at net {net}')
            return value
        self.values[net] = None
        value = self.compute(net)
        self.values[net] = value
        return value

    def compute(self, net):
        design = self.design
        driver = design.driver.get(net)
        if driver is None:
            return self.leaf(('UNDRIVEN', net))
        cell, pin = driver
        if cell == 'PORT':
            return self.leaf(('IN', pin))
        master = design.cells[cell]
        if master.startswith('fakeram') or SEQUENTIAL.match(master):
            return self.leaf(('LEAF', register_key(cell), pin))
        text = self.functions.get(master, {}).get(pin)
        if text is None:
            raise SystemExit(f'no function for {master}/{pin}')
        inputs = {p: n for p, n in design.pins[cell].items() if (cell, p) in design.loads.get(n, ())}
        key = (master, pin)
        if key not in self.codes:
            self.codes[key] = compile_function(text, inputs)
        names = {p: self.of(n) for p, n in inputs.items()}
        if text.strip() == '1':
            return self.mask
        return eval(self.codes[key], {}, names) & self.mask


def endpoints(design):
    """Input pins of registers, clock gates and macros, and output ports."""
    ends = {}
    for cell, master in design.cells.items():
        if master.startswith('fakeram') or SEQUENTIAL.match(master):
            for pin, net in design.pins[cell].items():
                if (cell, pin) in design.loads.get(net, ()):
                    ends[(register_key(cell), pin)] = net
    for bit, net in design.outputs.items():
        ends[('PORT', bit)] = net
    return ends


def tcl_word(text):
    if re.search(r'[{}\s]|\\(?![\[\]])', text):
        raise SystemExit(f'name not quotable: {text}')
    return '{' + text + '}'


def escape_db(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--layout', required=True, help='connectivity of the routed design')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--prefix', required=True, help='prefix of new cell and net names')
    parser.add_argument('--scan-flop', required=True, help='master of new registers')
    parser.add_argument('--force', help='endpoints (CELL/PIN a line) to patch with their whole cone copied')
    parser.add_argument('--skip-port', action='append', default=[],
                        help='output ports (a pattern with *) that layout drives and synthesis ties, as scan outputs')
    parser.add_argument('--width', type=int, default=3072, help='random patterns')
    parser.add_argument('--seed', default='1')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    directions = read_lef(args.lef)
    functions = read_functions(args.liberty)
    new = read_verilog(args.new)
    layout = read_connectivity(args.layout)
    for design in (new, layout):
        design.link(directions)
    new_sim = Simulation(new, functions, args.width, args.seed)
    layout_sim = Simulation(layout, functions, args.width, args.seed)
    mask = new_sim.mask

    forced = set()
    if args.force:
        for line in open(args.force):
            line = line.strip()
            if line and not line.startswith('#'):
                cell, pin = line.rsplit('/', 1)
                forced.add((register_key(cell), pin))

    # REGISTERS, CLOCK GATES AND MACROS BY NAME
    def stateful(design):
        return {register_key(name): name for name, master in design.cells.items()
                if master.startswith('fakeram') or SEQUENTIAL.match(master)}
    layout_cells = stateful(layout)
    new_cells = stateful(new)
    # The tree step copies clock gates, and those copies are not in synthesis.
    dropped = sorted(key for key in layout_cells if key not in new_cells and not re.search(r'_copy\d+$', key))

    # CHANGED ENDPOINTS
    # Clock pins are left to the tree, which the patch does not change.
    new_ends = endpoints(new)
    layout_ends = endpoints(layout)
    changed = []
    skipped = [re.compile(re.escape(pattern).replace('\\*', '.*') + '$') for pattern in args.skip_port]
    for end, net in sorted(new_ends.items()):
        key, pin = end
        if pin.lower() == 'clk' and key in layout_cells:
            continue
        if key == 'PORT' and any(pattern.match(pin) for pattern in skipped):
            continue
        if end in forced or end not in layout_ends:
            changed.append(end)
        elif new_sim.of(net) != layout_sim.of(layout_ends[end]):
            changed.append(end)
    unknown = forced - set(new_ends)
    if unknown:
        raise SystemExit(f'forced endpoints not in the new netlist: {sorted(unknown)[:5]}')

    # NETS OF THE ROUTED DESIGN BY VALUE
    # Where several nets carry the same values, the one with most loads is
    # taken. Values that are almost constant on the patterns say too little
    # to stand for a match.
    least = max(8, args.width // 100)

    def telling(value):
        ones = bin(value).count('1')
        return least <= ones <= args.width - least

    by_value = {}
    for net, driver in layout.driver.items():
        if driver[0] != 'PORT' and PHYSICAL.match(layout.cells[driver[0]]):
            continue
        if not layout.loads.get(net) and driver[0] != 'PORT':
            continue
        value = layout_sim.of(net)
        if not telling(value):
            continue
        best = by_value.get(value)
        if best is None or (len(layout.loads[net]), net) > (len(layout.loads[best]), best):
            by_value[value] = net
    for bit in layout.inputs:
        # An input port's net is left to its port buffer where there is one.
        net = layout.ports[bit]
        value = layout_sim.of(net)
        if by_value.get(value) == net and len(layout.loads[net]) == 1:
            cell, _ = layout.loads[net][0]
            if BUFFER.match(function_of(layout.cells[cell])):
                (out,) = [n for p, n in layout.pins[cell].items() if layout.driver.get(n) == (cell, p)]
                by_value[value] = out

    commands = []
    created_cells = []
    created_functions = []
    created_flops = []
    created_nets = set()
    reused = set()
    mapped = {}
    copied = {}

    def new_name(name):
        return args.prefix + re.sub(r'[^A-Za-z0-9_]', '_', name)

    def leaf_net(cell, pin):
        key = register_key(cell)
        if key not in layout_cells:
            return create_flop(cell, pin)
        name = layout_cells[key]
        net = layout.pins[name].get(pin)
        if net is None:
            raise SystemExit(f'{name}/{pin} is not connected in the layout')
        return net

    def resolve(net, reuse):
        """The routed design's net that carries the new netlist's net."""
        value = new_sim.of(net)
        memo = mapped if reuse else copied
        memo_key = value if reuse else net
        if memo_key in memo:
            return memo[memo_key]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f'net {net} of the new netlist has no driver')
        cell, pin = driver
        if cell == 'PORT':
            bit_net = layout.ports[pin]
            result = by_value.get(value, bit_net) if telling(value) else bit_net
        elif new.cells[cell].startswith('fakeram') or SEQUENTIAL.match(new.cells[cell]):
            result = leaf_net(cell, pin)
        elif reuse and telling(value) and value in by_value:
            result = by_value[value]
            reused.add(result)
        elif reuse and telling(value) and (~value & mask) in by_value:
            source = by_value[~value & mask]
            reused.add(source)
            result = new_name(net) + '_inverted'
            name = new_name(cell) + '_inverter'
            commands.append(f'patch_cell {tcl_word(name)} INVx1_ASAP7_75t_R')
            commands.append(f'patch_net {tcl_word(result)}')
            commands.append(f'patch_connect {tcl_word(name)} Y {tcl_word(result)}')
            commands.append(f'patch_connect {tcl_word(name)} A {tcl_word(source)}')
            created_cells.append(name)
            created_functions.append('INV')
            created_nets.add(result)
        else:
            result = copy_cell(cell, pin, reuse)
        memo[memo_key] = result
        return result

    def copy_cell(cell, pin, reuse):
        master = new.cells[cell]
        function = function_of(master)
        inputs = {p: n for p, n in new.pins[cell].items() if (cell, p) in new.loads.get(n, ())}
        if BUFFER.match(function):
            (source,) = inputs.values()
            return resolve(source, reuse)
        name = new_name(cell) + ('' if reuse else '_copy')
        outputs = {p: n for p, n in new.pins[cell].items() if new.driver.get(n) == (cell, p)}
        commands.append(f'patch_cell {tcl_word(name)} {master}')
        created_cells.append(name)
        created_functions.append(function)
        result = None
        for out_pin, out_net in outputs.items():
            db_net = new_name(out_net) + ('' if reuse else '_copy')
            commands.append(f'patch_net {tcl_word(db_net)}')
            created_nets.add(db_net)
            commands.append(f'patch_connect {tcl_word(name)} {out_pin} {tcl_word(db_net)}')
            if reuse:
                mapped[new_sim.of(out_net)] = db_net
            else:
                copied[out_net] = db_net
            if out_pin == pin:
                result = db_net
        for in_pin, in_net in inputs.items():
            commands.append(f'patch_connect {tcl_word(name)} {in_pin} {tcl_word(resolve(in_net, reuse))}')
        return result

    def create_flop(cell, pin):
        master = new.cells[cell]
        if not master.startswith('DFFHQN') or pin != 'QN':
            raise SystemExit(f'new register {cell} ({master}) is not a plain flop')
        db_net = new_name(new.pins[cell]['QN'])
        commands.append(f'patch_net {tcl_word(db_net)}')
        created_nets.add(db_net)
        commands.append(f'patch_cell {tcl_word(escape_db(cell))} {args.scan_flop}')
        commands.append(f'patch_connect {tcl_word(escape_db(cell))} QN {tcl_word(db_net)}')
        created_cells.append(cell)
        created_functions.append('register')
        created_flops.append(cell)
        layout_cells[register_key(cell)] = cell
        layout.pins[cell] = {'QN': db_net}
        return db_net

    # REWIRED ENDPOINTS
    # New registers exist before any cone is copied, so that a register that
    # reads itself finds its output net.
    for key, pin in changed:
        if key == 'PORT':
            continue
        if key in layout_cells and layout.cells.get(layout_cells[key], '').startswith('ICG'):
            raise SystemExit(f'the enable of clock gate {key} changes, and its copies in the tree would not follow')
        if key not in layout_cells:
            cell = new_cells[key]
            if not new.cells[cell].startswith('DFFHQN'):
                raise SystemExit(f'new endpoint {cell} ({new.cells[cell]}) is not a plain flop')
            create_flop(cell, 'QN')
    rewired = []
    clocks = {}
    for end in changed:
        key, pin = end
        net = new_ends[end]
        reuse = end not in forced
        if key == 'PORT':
            port_net = layout.ports[pin]
            cell, out_pin = layout.driver[port_net]
            if not BUFFER.match(function_of(layout.cells[cell])):
                raise SystemExit(f'output port {pin} has no port buffer to rewire')
            (in_pin,) = [p for p, n in layout.pins[cell].items() if (cell, p) in layout.loads.get(n, ())]
            target = resolve(net, reuse)
            commands.append(f'patch_rewire {tcl_word(escape_db(cell))} {in_pin} {tcl_word(target)}')
            rewired.append((cell, in_pin))
            continue
        cell = layout_cells[key]
        if pin.lower() == 'clk':
            clocks[cell] = new_sim.of(net)
            continue
        target = resolve(net, reuse)
        if cell in created_flops:
            commands.append(f'patch_connect {tcl_word(escape_db(cell))} {pin} {tcl_word(target)}')
        else:
            commands.append(f'patch_rewire {tcl_word(escape_db(cell))} {pin} {tcl_word(target)}')
            rewired.append((cell, pin))

    # CLOCKS AND SCAN OF NEW REGISTERS
    # A new register takes the leaf clock net of a nearby register on the
    # same clock or clock gate, and goes into that register's scan chain.
    clock_peers = collections.defaultdict(list)
    for cell, master in new.cells.items():
        key = register_key(cell)
        if SEQUENTIAL.match(master) and 'CLK' in new.pins[cell] and key in layout_cells:
            name = layout_cells[key]
            if name not in created_flops and layout.cells[name].startswith('SDF'):
                clock_peers[new_sim.of(new.pins[cell]['CLK'])].append(name)
    groups = {}
    for cell in created_flops:
        clock = clocks.get(cell)
        peers = clock_peers.get(clock)
        if not peers:
            raise SystemExit(f'no register of the layout shares the clock of {cell}')
        if clock not in groups:
            groups[clock] = len(groups)
            names = ' '.join(tcl_word(escape_db(peer)) for peer in sorted(peers))
            commands.append(f'patch_clock_group {groups[clock]} {{{names}}}')
        commands.append(f'patch_flop {tcl_word(escape_db(cell))} {groups[clock]}')

    with open(args.tcl, 'w') as out:
        out.write('# Generated by flow/functional_patch.py; rebuilt by make, not edited.\n')
        out.write('\n'.join(commands) + '\n')

    summary = {
        'endpoints_changed': len(changed),
        'endpoints_forced': len(forced),
        'registers_dropped': dropped,
        'registers_added': created_flops,
        'cells_added': len(created_cells),
        'cells_added_by_function': dict(sorted(collections.Counter(created_functions).items())),
        'pins_rewired': len(rewired),
        'nets_created': len(created_nets),
        'nets_reused': len(reused),
        'changed': [f'{key}/{pin}' for key, pin in changed],
    }
    with open(args.summary, 'w') as out:
        json.dump(summary, out, indent=1)
    print(f'patch: {len(changed)} endpoints change ({len(forced)} forced), {len(created_cells)} cells and '
          f'{len(created_nets)} nets added, {len(created_flops)} of them registers, {len(reused)} nets reused, '
          f'{len(rewired)} pins rewired')
    for key in dropped:
        print(f'patch: register {key} of the layout is not in the new netlist')


if __name__ == '__main__':
    main()
