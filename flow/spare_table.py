"""Island table of the spare cells, from a routed DEF of release 2.0.

Writes the islands' cells with their sites (flow/spare_islands.csv) and the
registers and ungated clock leaves that the island check measures against
(flow/spare_targets.csv).
"""
import argparse
import collections
import math
import re
import sys

SITE = 54
ROW_HEIGHT = 270
FILL_MASTERS = ('FILLER', 'DECAP')
SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ICG|fakeram)')
REGISTER = re.compile(r'^(SDF|DFF)')

# ISLAND CONTENTS
# Kind, master and count of every island; flops as the role asks.
LOGIC = [('nand2', 'NAND2x1p5', 4), ('nor2', 'NOR2x1p5', 4), ('inv', 'INVx2', 2), ('buf', 'BUFx4', 2),
         ('aoi22', 'AOI22x1', 2), ('oai22', 'OAI22x1', 2), ('xor2', 'XOR2x1', 1), ('xnor2', 'XNOR2x1', 1)]
LOGIC_INPUTS = {'nand2': 2, 'nor2': 2, 'inv': 1, 'buf': 1, 'aoi22': 4, 'oai22': 4, 'xor2': 2, 'xnor2': 2}
FLOP_INPUTS = 4
FANOUT_LIMIT = 32
WIDE_UNITS = ('u_sched', 'u_segmenter', 'u_framer')

# UNIT CLUSTERS
# The register clusters that get an island of their own, by instance prefix.
UNITS = [('u_tcp_state', ('u_tcp_state.',)), ('u_sched', ('u_sched.', 'u_elig.')),
         ('u_rtx_store', ('u_rtx_store.',)), ('u_task_in', ('u_task_in.',)),
         ('u_segmenter', ('u_segmenter.',)), ('u_dma_req', ('u_dma_req.', 'u_staging.')),
         ('u_framer', ('u_framer.',)), ('u_axi_ctl', ('u_axi_ctl.', 'u_clk_rst.'))]

# CRITICAL CLASSES
# The known classes of critical paths at 1 GHz, by the register that ends them.
# tx_ready's class is found by tracing the port into the framer.
CLASSES = [('CRC32C', ('u_framer.u_crc.',)),
           ('TCP state row merge', ('u_tcp_state.',)),
           ('free-descriptor search', ('u_rtx_store.used', 'u_rtx_store.group_free', 'u_rtx_store.offer_')),
           ('segmenter boundary arithmetic', ('u_segmenter.',))]

# DISTANCES (um, Manhattan)
REGISTER_REACH = 30.0
CRITICAL_REACH = 15.0
LEAF_REACH = 15.0
MACRO_HALO = 1.08
MACRO_PIN_BAND = 2.0
PLAN_MARGIN = 0.5
REGISTER_ALLOWANCE = 20.0
CRITICAL_ALLOWANCE = 10.0
ISLAND_SPREAD = 10.0
AVOID_REACH = 3.0


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def unescape(name):
    return name.replace('\\', '')


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'width': 0, 'height': 0, 'pins': {}, 'm2': []}
                layer = None
            elif name and words[0] == 'SIZE':
                masters[name]['width'] = round(float(words[1]) * 1000)
                masters[name]['height'] = round(float(words[3]) * 1000)
            elif name and words[0] == 'PIN':
                pin = words[1]
                masters[name]['pins'][pin] = 'INPUT'
            elif name and words[0] == 'LAYER':
                layer = words[1]
            elif name and words[0] == 'RECT' and layer == 'M2':
                box = [round(float(v) * 1000) for v in words[1:5]]
                masters[name]['m2'].append(box)
            elif name and pin and words[0] == 'DIRECTION':
                masters[name]['pins'][pin] = words[1]
            elif name and pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
def read_def(path):
    design = {'rows': [], 'components': {}, 'pins': {}, 'nets': {}, 'obstacles': [], 'power_vias': [], 'die': None}
    section = None
    net = None
    point = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
    pin_name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == 'ROW':
                    design['rows'].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif head == 'DIEAREA':
                    design['die'] = (int(words[6]), int(words[7]))
                elif head in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
                    section = head
                elif head == 'UNITS' and words[3] != '1000':
                    fail(f'{path}: DEF units {words[3]}, expected 1000')
                continue
            if head == 'END' and len(words) > 1 and words[1] == section:
                section = None
                net = None
                continue
            if section == 'COMPONENTS':
                if head == '-':
                    status = next((w for w in ('PLACED', 'FIXED') if w in words), None)
                    if status is None:
                        fail(f'{path}: unplaced component {words[1]}')
                    at = words.index(status)
                    design['components'][words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            elif section == 'PINS':
                if head == '-':
                    pin_name = words[1]
                if 'PLACED' in words or 'FIXED' in words:
                    status = 'PLACED' if 'PLACED' in words else 'FIXED'
                    at = words.index(status)
                    design['pins'][pin_name] = (int(words[at + 2]), int(words[at + 3]))
            elif section == 'SPECIALNETS':
                if words[-1].startswith(('VIA23', 'VIA34', 'VIA45')) and '(' in words:
                    at = words.index('(')
                    design['power_vias'].append((int(words[at + 1]), int(words[at + 2])))
            elif section == 'NETS':
                if head == '-':
                    net = words[1]
                    design['nets'][net] = []
                if net is None:
                    continue
                if '+' not in words[:2] and head not in ('NEW',) and 'ROUTED' not in words:
                    design['nets'][net].extend(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line))
                    continue
                if head == '-' and 'ROUTED' not in words:
                    design['nets'][net].extend(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line))
                    continue
                routed = [w for w in words if re.fullmatch(r'M\d', w)]
                if not routed:
                    continue
                layer = routed[0]
                points = point.findall(line)
                if not points:
                    continue
                via = words[-1] if words[-1] != ';' else words[-2]
                x0, y0 = int(points[0][0]), int(points[0][1])
                if len(points) > 1:
                    x1 = x0 if points[1][0] == '*' else int(points[1][0])
                    y1 = y0 if points[1][1] == '*' else int(points[1][1])
                    if layer in ('M1', 'M2'):
                        design['obstacles'].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    x0, y0 = x1, y1
                if via.upper().startswith('VIA12'):
                    design['obstacles'].append(('V1', x0 - 45, y0 - 9, x0 + 45, y0 + 9))
                elif via.upper().startswith('VIA23'):
                    design['obstacles'].append(('M2', x0 - 36, y0, x0 + 36, y0))
                if 'RECT' in words:
                    design['obstacles'].append((layer, x0 - 100, y0 - 100, x0 + 100, y0 + 100))
    return design


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Grid:
    """Points bucketed by 10 um squares, for nearest-point queries."""

    def __init__(self, points, bucket=10000):
        self.bucket = bucket
        self.cells = collections.defaultdict(list)
        for point in points:
            self.cells[(point[0] // bucket, point[1] // bucket)].append(point)

    def nearest(self, where, reach):
        best = None
        span = int(reach // self.bucket) + 1
        bx, by = where[0] // self.bucket, where[1] // self.bucket
        for i in range(bx - span, bx + span + 1):
            for j in range(by - span, by + span + 1):
                for point in self.cells.get((i, j), ()):
                    distance = manhattan(point, where)
                    if best is None or distance < best[0]:
                        best = (distance, point)
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--islands', required=True)
    parser.add_argument('--targets', required=True)
    parser.add_argument('--avoid', help='release nets that an earlier stage run reshaped (flow/route_changes.py)')
    parser.add_argument('--source', required=True, help='the release and commit of the DEF, for the header')
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design['components']
    if not components or not design['nets'] or not design['rows']:
        fail(f'{args.def_file}: no components, nets or rows')
    for name, (master, *_rest) in components.items():
        if master not in masters:
            fail(f'master {master} of {name} is in no LEF given')

    def centre(name):
        master, x, y, _orient = components[name]
        return (x + masters[master]['width'] // 2, y + masters[master]['height'] // 2)

    # CONNECTIVITY
    driver = {}
    sinks = collections.defaultdict(list)
    pins_of = collections.defaultdict(dict)
    for net, pins in design['nets'].items():
        for instance, pin in pins:
            if instance == 'PIN':
                if pin in design['pins']:
                    driver.setdefault(net, ('PIN', pin))
                continue
            master = components[instance][0]
            pins_of[instance][pin] = net
            if masters[master]['pins'].get(pin) == 'OUTPUT':
                driver[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
    port_net = {pin: net for net, pins in design['nets'].items() for instance, pin in pins if instance == 'PIN'}

    # UNGATED CLOCK LEAVES
    # From each clock's root through buffers and inverters only; a clock gate
    # ends the walk, so leaves behind a gate are not counted.
    def ungated_leaves(root_net):
        leaves = set()
        queue = [root_net]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for instance, pin in sinks[net]:
                master = components[instance][0]
                if REGISTER.match(master) and pin == 'CLK':
                    holder = driver.get(net)
                    if holder and holder[0] != 'PIN':
                        leaves.add(holder[0])
                elif re.match(r'^(BUF|INV|HB)', master):
                    out = pins_of[instance].get('Y')
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        return leaves

    mux = [name for name in components if unescape(name).startswith('u_clk_rst.u_ctl_mux')
           and not components[name][0].startswith('INV')]
    if len(mux) != 1 or 'clk' not in port_net:
        fail('clock roots not found (port clk, the control clock mux)')
    mux_out = next(net for pin, net in pins_of[mux[0]].items()
                   if masters[components[mux[0]][0]]['pins'].get(pin) == 'OUTPUT')
    leaves = {'clk': ungated_leaves(port_net['clk']), 'clk_ctl': ungated_leaves(mux_out)}
    for clock, found in leaves.items():
        if not found:
            fail(f'no ungated leaf found for {clock}')
    leaf_grids = {clock: Grid([centre(name) for name in found]) for clock, found in leaves.items()}

    # REGISTERS AND CLASSES
    registers = {name: centre(name) for name, (master, *_r) in components.items() if REGISTER.match(master)}
    classes = {}
    for name in registers:
        plain = unescape(name)
        for label, prefixes in CLASSES:
            if plain.startswith(prefixes):
                classes[name] = label
                break
    # tx_ready forward through logic to the framer's registers
    queue = [port_net['tx_ready']]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for instance, pin in sinks[net]:
            master = components[instance][0]
            if REGISTER.match(master):
                if unescape(instance).startswith('u_framer.') and pin in ('D', 'SE', 'SI'):
                    classes.setdefault(instance, 'tx_ready into the framer')
                continue
            if SEQUENTIAL.match(master):
                continue
            for out_pin, out_net in pins_of[instance].items():
                if masters[master]['pins'].get(out_pin) == 'OUTPUT' and out_net not in seen:
                    seen.add(out_net)
                    queue.append(out_net)

    # FREE SITES
    # Runs of fill in each row, less every signal shape on M1 and M2 and every
    # via onto M2 (bloated by the M2 spacing), the power straps' via stacks and
    # a band around each macro for its halo and pin channel.
    rows = {}
    for x, y, orient, count, step in design['rows']:
        rows.setdefault(y, (orient, []))[1].append((x, x + count * step))
    fill = collections.defaultdict(list)
    for name, (master, x, y, _orient) in components.items():
        if master.startswith(FILL_MASTERS):
            fill[y].append((x, x + masters[master]['width']))
    runs = {}
    for y, pieces in fill.items():
        pieces.sort()
        merged = [list(pieces[0])]
        for x0, x1 in pieces[1:]:
            if x0 == merged[-1][1]:
                merged[-1][1] = x1
            else:
                merged.append([x0, x1])
        runs[y] = merged
    blocked = collections.defaultdict(list)
    row_ys = sorted(rows)
    base = row_ys[0]

    def block(x0, y0, x1, y1):
        first = max(0, (y0 - base) // ROW_HEIGHT - 1)
        for k in range(first, first + (y1 - y0) // ROW_HEIGHT + 3):
            y = base + k * ROW_HEIGHT
            if y < y1 and y + ROW_HEIGHT > y0:
                blocked[y].append((x0, x1))

    for x, y in design['power_vias']:
        block(x - 100, y - 20, x + 100, y + 20)
    # Places where the tie wires of an earlier stage run reshaped a release
    # net: no spare within AVOID_REACH of them, so that no tie wire is drawn
    # there again.
    if args.avoid:
        reach_nm = int(AVOID_REACH * 1000)
        count = 0
        with open(args.avoid) as handle:
            for line in handle:
                if line.startswith('#') or line.startswith('net,') or not line.strip():
                    continue
                fields = line.strip().split(',')
                if len(fields) != 4:
                    fail(f'unparsed line in {args.avoid}: {line.strip()}')
                if fields[1] in ('None', ''):
                    continue
                x, y = int(float(fields[1]) * 1000), int(float(fields[2]) * 1000)
                block(x - reach_nm, y - reach_nm, x + reach_nm, y + reach_nm)
                count += 1
        print(f'avoided places: {count}')
    # Macros: the row halo all round, and a band in front of the pin edge
    # (west for N, east for FN) where the pins' wires leave the macro.
    halo = int(MACRO_HALO * 1000)
    band = int(MACRO_PIN_BAND * 1000)
    for name, (master, x, y, orient) in components.items():
        if not master.startswith('fakeram'):
            continue
        width, height = masters[master]['width'], masters[master]['height']
        west = orient in ('N', 'FS')
        block(x - halo - (band if west else 0), y - halo, x + width + halo + (0 if west else band), y + height + halo)

    # M2 TRACKS
    # Occupied stretches of each signal track of M2 in each row, with the
    # spacing to a new wire, and the places of every via onto M1.
    track_offsets = (45, 81, 117, 153, 189, 225)
    spacing = 27
    occupied = collections.defaultdict(list)
    cuts_m1 = collections.defaultdict(list)
    for layer, x0, y0, x1, y1 in design['obstacles']:
        first = max(0, (y0 - base) // ROW_HEIGHT - 1)
        for k in range(first, first + (y1 - y0) // ROW_HEIGHT + 3):
            y = base + k * ROW_HEIGHT
            if layer == 'V1' or layer == 'M1':
                if y < y1 + 9 and y + ROW_HEIGHT > y0 - 9:
                    cuts_m1[y].append((x0 - spacing, x1 + spacing))
                continue
            for track, offset in enumerate(track_offsets):
                if y0 - 35 <= y + offset <= y1 + 35:
                    occupied[(y, track)].append((x0 - spacing, x1 + spacing))

    def merged(intervals):
        out = []
        for x0, x1 in sorted(intervals):
            if out and x0 <= out[-1][1]:
                out[-1][1] = max(out[-1][1], x1)
            else:
                out.append([x0, x1])
        return [tuple(i) for i in out]

    occupied = {key: merged(value) for key, value in occupied.items()}
    cuts_m1 = {key: merged(value) for key, value in cuts_m1.items()}
    starts = {key: [i[0] for i in value] for key, value in occupied.items()}
    cut_starts = {key: [i[0] for i in value] for key, value in cuts_m1.items()}

    import bisect

    def busy(intervals, firsts, x0, x1):
        index = bisect.bisect_left(firsts, x1)
        return index > 0 and intervals[index - 1][1] > x0

    def fits(full, x, y):
        """No wire or via on the cell's M2 shapes, none onto M1 under it, and a free track over it."""
        width = masters[full]['width']
        key = (y, None)
        if y in cuts_m1 and busy(cuts_m1[y], cut_starts[y], x, x + width):
            return False
        flipped = rows[y][0] == 'FS'
        own = set()
        for bx0, by0, bx1, by1 in masters[full]['m2']:
            if flipped:
                by0, by1 = ROW_HEIGHT - by1, ROW_HEIGHT - by0
            for track, offset in enumerate(track_offsets):
                if by0 <= offset <= by1:
                    own.add(track)
                    key = (y, track)
                    if key in occupied and busy(occupied[key], starts[key], x + bx0 - 18, x + bx1 + 18):
                        return False
        for track in range(len(track_offsets)):
            key = (y, track)
            if track not in own and not (key in occupied and busy(occupied[key], starts[key], x, x + width)):
                return True
        return False

    free = {}
    for y, merged_runs in runs.items():
        cuts = sorted(blocked.get(y, []))
        pieces = []
        for x0, x1 in merged_runs:
            start = x0
            for c0, c1 in cuts:
                if c1 <= start or c0 >= x1:
                    continue
                if c0 > start:
                    pieces.append([start, c0])
                start = max(start, c1)
            if start < x1:
                pieces.append([start, x1])
        origin = min(x for x, _ in rows[y][1])
        snapped = []
        for x0, x1 in pieces:
            x0 = origin + -(-(x0 - origin) // SITE) * SITE
            x1 = origin + ((x1 - origin) // SITE) * SITE
            if x1 - x0 >= SITE:
                snapped.append([x0, x1])
        free[y] = snapped
    free_total = sum(x1 - x0 for pieces in free.values() for x0, x1 in pieces) * ROW_HEIGHT / 1e6
    fill_total = sum(x1 - x0 for pieces in runs.values() for x0, x1 in pieces) * ROW_HEIGHT / 1e6
    print(f'fill {fill_total:.0f} um2, of it free of signal shapes and keep-outs {free_total:.0f} um2')
    print(f'registers {len(registers)}, in critical classes {len(classes)}, ungated leaves: '
          f'clk {len(leaves["clk"])}, clk_ctl {len(leaves["clk_ctl"])}')

    # ISLAND BUILDING
    # Cells go largest first into the free sites nearest the centre; a flop
    # only where an ungated leaf of each clock the island serves is in reach.
    spread = int(ISLAND_SPREAD * 1000)
    leaf_reach = int((LEAF_REACH - PLAN_MARGIN) * 1000)

    def contents(flops):
        cells = [('flop', 'SDFHx1', k) for k in range(flops)]
        for kind, master, count in sorted(LOGIC, key=lambda item: -masters[item[1] + '_ASAP7_75t_L']['width']):
            cells += [(kind, master, k) for k in range(count)]
        inputs = sum(LOGIC_INPUTS[kind] * count for kind, _m, count in LOGIC) + FLOP_INPUTS * flops
        cells += [('tielo', 'TIELOx1', k) for k in range(math.ceil(inputs / FANOUT_LIMIT))]
        cells += [('tiehi', 'TIEHIx1', 0)]
        return cells

    def build(where, flops, clocks, commit, toward=None):
        cx, cy = where
        aim = toward or where
        taken = []
        trial = {}
        for kind, master, k in contents(flops):
            full = master + '_ASAP7_75t_L'
            width = masters[full]['width']
            best = None
            for y in row_ys:
                if abs(y + ROW_HEIGHT // 2 - cy) > spread:
                    continue
                pieces = trial.get(y, free.get(y, []))
                room = spread - abs(y + ROW_HEIGHT // 2 - cy)
                aim_x = min(max(aim[0], cx - room), cx + room)
                for index, (x0, x1) in enumerate(pieces):
                    if x1 - x0 < width or x1 < cx - spread or x0 > cx + spread:
                        continue
                    ideal = min(max(aim_x - width // 2, x0), x1 - width)
                    ideal = x0 + ((ideal - x0) // SITE) * SITE
                    offsets = sorted(range(x0 - ideal, x1 - width - ideal + 1, SITE), key=abs)
                    for shift in offsets[:80]:
                        x = ideal + shift
                        spot = (x + width // 2, y + ROW_HEIGHT // 2)
                        distance = manhattan(spot, aim)
                        if best and distance >= best[0]:
                            break
                        if manhattan(spot, where) > spread:
                            if toward is None:
                                break
                            continue
                        if kind == 'flop' and any((clock_hit := leaf_grids[c].nearest(spot, leaf_reach)) is None
                                                  or clock_hit[0] > leaf_reach for c in clocks):
                            continue
                        if fits(full, x, y):
                            best = (distance, y, index, x)
                            break
            if best is None:
                return None
            _d, y, index, x = best
            pieces = list(trial.get(y, free.get(y, [])))
            x0, x1 = pieces.pop(index)
            if x - x0 >= SITE:
                pieces.append([x0, x])
            if x1 - (x + width) >= SITE:
                pieces.append([x + width, x1])
            trial[y] = sorted(pieces)
            taken.append((kind, full, k, x, y, width))
        if commit:
            free.update(trial)
        return taken

    # CANDIDATE CENTRES
    core = (min(x for pieces in rows.values() for x, _ in pieces[1]), row_ys[0],
            max(x for pieces in rows.values() for _, x in pieces[1]), row_ys[-1] + ROW_HEIGHT)
    step = 3000
    candidates = [(x, y) for x in range(core[0] + step, core[2], step) for y in range(core[1] + step, core[3], step)]
    register_grid = Grid([(p[0], p[1], name) for name, p in registers.items()])

    def near(where, reach, critical_only):
        found = []
        span = int(reach // register_grid.bucket) + 1
        bx, by = where[0] // register_grid.bucket, where[1] // register_grid.bucket
        for i in range(bx - span, bx + span + 1):
            for j in range(by - span, by + span + 1):
                for x, y, name in register_grid.cells.get((i, j), ()):
                    if (not critical_only or name in classes) and abs(x - where[0]) + abs(y - where[1]) <= reach:
                        found.append(name)
        return found

    islands = []
    flop_points = []
    island_cells = []

    def add(role, where, flops, clocks, toward=None):
        cells = build(where, flops, clocks, True, toward)
        number = len(islands)
        islands.append((f'i{number:02d}', role, cells))
        for kind, _full, _k, x, y, width in cells:
            point = (x + width // 2, y + ROW_HEIGHT // 2)
            island_cells.append((number, point))
            if kind == 'flop':
                flop_points.append(point)

    def place_near(role, target, flops, clocks):
        order = sorted(candidates, key=lambda c: manhattan(c, target))
        for where in order[:1500]:
            if build(where, flops, clocks, False):
                add(role, where, flops, clocks)
                return
        fail(f'no site for the island of {role} near ({target[0] / 1000:.1f}, {target[1] / 1000:.1f})')

    # UNIT AND EDGE ISLANDS
    for unit, prefixes in UNITS:
        points = sorted(p for name, p in registers.items() if unescape(name).startswith(prefixes))
        if not points:
            fail(f'no register of {unit}')
        target = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
        clocks = ('clk', 'clk_ctl') if unit == 'u_axi_ctl' else ('clk',)
        place_near(f'unit {unit}', target, 8 if unit in WIDE_UNITS else 2, clocks)
    width_die, height_die = design['die']
    edge_registers = collections.defaultdict(list)
    for port, net in port_net.items():
        if port not in design['pins'] or port in ('clk', 'VDD', 'VSS'):
            continue
        x, y = design['pins'][port]
        edge = min((('west', x), ('east', width_die - x), ('south', y), ('north', height_die - y)), key=lambda e: e[1])[0]
        touching = []
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            holder = driver.get(current)
            ends = list(sinks[current]) + ([holder] if holder and holder[0] != 'PIN' else [])
            for instance, _pin in ends:
                if instance in registers:
                    touching.append(instance)
                elif re.match(r'^(BUF|INV|HB)', components[instance][0]):
                    for through in pins_of[instance].values():
                        if through not in seen:
                            seen.add(through)
                            queue.append(through)
        edge_registers[edge] += [registers[i] for i in touching]
    for edge in ('north', 'south', 'east', 'west'):
        points = edge_registers.get(edge)
        if not points:
            fail(f'no port register on the {edge} edge')
        target = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
        place_near(f'edge {edge}', target, 2, ('clk',))

    # REACH OF EACH REGISTER
    # A spare flop must lie within 15 um of an ungated leaf, and free sites
    # near a leaf are few, so where a register's nearest ungated leaf is far
    # its reach grows with that distance: to the leaf's distance plus 5 um for
    # a spare flop, less 5 um for an island of a critical register.
    clk_leaves = leaf_grids['clk']
    leaf_distance = {}
    for name, point in registers.items():
        hit = clk_leaves.nearest(point, 80000)
        leaf_distance[name] = hit[0] if hit else 10 ** 9

    def reach(name, plan, allowance):
        return max(int(plan * 1000), leaf_distance[name] - int((LEAF_REACH - allowance) * 1000))

    register_reach = {name: reach(name, REGISTER_REACH, REGISTER_ALLOWANCE) for name in registers}
    critical_reach = {name: reach(name, CRITICAL_REACH, CRITICAL_ALLOWANCE) for name in classes}
    margin = int(PLAN_MARGIN * 1000)

    # GRID ISLANDS
    # Greedy cover: the next island goes where it brings the most open
    # registers into reach, a critical one counting as ten. Scores are kept
    # per candidate and lowered as registers are served.
    open_registers = set(registers)
    open_critical = set(classes)

    def serve(cells, dry=False):
        points = [(x + width // 2, y + ROW_HEIGHT // 2, kind) for kind, _f, _k, x, y, width in cells]
        by_flop = []
        by_island = []
        for x, y, name in near_any(points[0], 60000):
            if name in open_registers and any(kind == 'flop' and abs(px - x) + abs(py - y) <= register_reach[name] - margin
                                              for px, py, kind in points):
                by_flop.append(name)
            if name in open_critical and any(abs(px - x) + abs(py - y) <= critical_reach[name] - margin
                                             for px, py, _kind in points):
                by_island.append(name)
        if not dry:
            open_registers.difference_update(by_flop)
            open_critical.difference_update(by_island)
        return by_flop + by_island

    def near_any(where, reach_nm):
        span = int(reach_nm // register_grid.bucket) + 1
        bx, by = where[0] // register_grid.bucket, where[1] // register_grid.bucket
        for i in range(bx - span, bx + span + 1):
            for j in range(by - span, by + span + 1):
                for x, y, name in register_grid.cells.get((i, j), ()):
                    if abs(x - where[0]) + abs(y - where[1]) <= reach_nm:
                        yield x, y, name

    for _island, _role, cells in islands:
        serve(cells)
    covers = {}
    users = collections.defaultdict(list)
    inner = 2000
    for index, where in enumerate(candidates):
        regs = []
        crit = []
        for x, y, name in near_any(where, 60000):
            distance = abs(x - where[0]) + abs(y - where[1])
            if distance <= register_reach[name] - inner:
                regs.append(name)
            if name in classes and distance <= critical_reach[name] - inner:
                crit.append(name)
        covers[index] = (regs, crit)
        for name in set(regs) | set(crit):
            users[name].append(index)
    score = {index: sum(1 for n in regs if n in open_registers) + 10 * sum(1 for n in crit if n in open_critical)
             for index, (regs, crit) in covers.items()}
    while open_registers or open_critical:
        index = max(score, key=score.get) if score else None
        if index is None or score[index] == 0:
            print(f'cover ends with {len(open_registers)} registers and {len(open_critical)} critical ones '
                  f'open inside its margins')
            break
        where = candidates[index]
        cells = build(where, 2, ('clk',), False)
        if not cells or not serve(cells, dry=True):
            del score[index]
            continue
        add('grid', where, 2, ('clk',))
        for name in serve(cells):
            for user in users[name]:
                if user in score:
                    regs, crit = covers[user]
                    score[user] = (sum(1 for n in regs if n in open_registers)
                                   + 10 * sum(1 for n in crit if n in open_critical))

    # REGISTERS SHORT OF REACH
    # The cover scores island centres and keeps a margin inside each reach, so
    # it can stop with registers that the island check fails. Here each one is
    # measured as the check measures it: from the nearest spare flop, or for a
    # critical register the nearest island cell, against its widened reach.
    def within(grid, where, limit):
        hit = grid.nearest(where, limit)
        return hit is not None and hit[0] <= limit

    def short_of_reach():
        flop_grid = Grid(flop_points)
        cell_grid = Grid([point for _number, point in island_cells])
        return ([name for name in sorted(registers) if not within(flop_grid, registers[name], register_reach[name])],
                [name for name in sorted(classes) if not within(cell_grid, registers[name], critical_reach[name])])

    # RESCUE ISLANDS
    # Centres on a grid of 20 sites by 2 rows near the short registers, where a
    # spare flop can still reach an ungated leaf. A trial island draws its cells
    # towards the nearest short register, within ISLAND_SPREAD of its centre,
    # because its flops must stay on the leaf's side. The island that brings in
    # the most short registers goes first, a critical one counting ten.
    flop_short, island_short = short_of_reach()
    fine = set()
    for name in flop_short + island_short:
        limit = max(register_reach[name] if name in flop_short else 0,
                    critical_reach[name] if name in island_short else 0) + spread
        x, y = registers[name]
        for column in range((x - limit - core[0]) // (20 * SITE), (x + limit - core[0]) // (20 * SITE) + 1):
            for row in range((y - limit - base) // (2 * ROW_HEIGHT), (y + limit - base) // (2 * ROW_HEIGHT) + 1):
                where = (core[0] + column * 20 * SITE, base + row * 2 * ROW_HEIGHT + ROW_HEIGHT // 2)
                if manhattan(where, (x, y)) <= limit and within(clk_leaves, where, leaf_reach + spread):
                    fine.add(where)
    fine = sorted(fine)

    def aim_of(where):
        return min((manhattan(registers[name], where), registers[name]) for name in flop_short + island_short)[1]

    def rescue_score(cells):
        points = [(x + width // 2, y + ROW_HEIGHT // 2, kind) for kind, _f, _k, x, y, width in cells]
        by_flop = sum(1 for name in flop_short if any(kind == 'flop' and manhattan((px, py), registers[name])
                                                      <= register_reach[name] for px, py, kind in points))
        by_island = sum(1 for name in island_short if any(manhattan((px, py), registers[name]) <= critical_reach[name]
                                                          for px, py, _kind in points))
        return by_flop + 10 * by_island

    aims = {where: aim_of(where) for where in fine}
    trials = {where: build(where, 2, ('clk',), False, aims[where]) for where in fine}
    rescued = 0
    while flop_short or island_short:
        scores = {where: rescue_score(cells) for where, cells in trials.items() if cells}
        best = max(fine, key=lambda where: scores.get(where, 0)) if fine else None
        if best is None or scores.get(best, 0) == 0:
            break
        add('grid', best, 2, ('clk',), aims[best])
        rescued += 1
        flop_short, island_short = short_of_reach()
        if not (flop_short or island_short):
            break
        # Trials near the new island lost sites, and others lost their aim
        for where in fine:
            aim = aim_of(where)
            if aim != aims[where] or manhattan(where, best) <= 3 * spread:
                aims[where] = aim
                trials[where] = build(where, 2, ('clk',), False, aim)
    if fine:
        print(f'rescue islands {rescued}, from {len(fine)} centres near registers short of reach')
    print(f'short of the island check\'s reach: {len(flop_short)} registers from a spare flop, '
          f'{len(island_short)} critical ones from an island')
    for name in flop_short:
        x, y = registers[name]
        nearest_flop = min(manhattan(point, (x, y)) for point in flop_points)
        print(f'  {unescape(name)} at ({x / 1000:.3f}, {y / 1000:.3f}): spare flop {nearest_flop / 1000:.2f} um, '
              f'reach {register_reach[name] / 1000:.2f} um, nearest ungated leaf {leaf_distance[name] / 1000:.2f} um')
    for name in island_short:
        x, y = registers[name]
        nearest_cell = min(manhattan(point, (x, y)) for _number, point in island_cells)
        print(f'  {unescape(name)} ({classes[name]}) at ({x / 1000:.3f}, {y / 1000:.3f}): island cell '
              f'{nearest_cell / 1000:.2f} um, reach {critical_reach[name] / 1000:.2f} um, '
              f'nearest ungated leaf {leaf_distance[name] / 1000:.2f} um')

    # TABLES
    with open(args.islands, 'w') as out:
        out.write(f'# Generated by flow/spare_table.py from {args.source}; do not edit.\n')
        out.write('island,role,cell,master,x_um,y_um,width_um,orient\n')
        for island, role, cells in islands:
            for kind, full, k, x, y, width in cells:
                orient = 'R0' if rows[y][0] == 'N' else 'MX'
                out.write(f'{island},{role},spare_{island}_{kind}_{k},{full},{x / 1000:.3f},{y / 1000:.3f},'
                          f'{width / 1000:.3f},{orient}\n')
    with open(args.targets, 'w') as out:
        out.write(f'# Generated by flow/spare_table.py from {args.source}; do not edit.\n')
        out.write('kind,name,unit,class,x_um,y_um\n')
        for name in sorted(registers):
            plain = unescape(name)
            x, y = registers[name]
            out.write(f'register,{plain},{plain.split(".")[0]},{classes.get(name, "")},{x / 1000:.3f},{y / 1000:.3f}\n')
        for clock, found in leaves.items():
            for name in sorted(found):
                x, y = centre(name)
                out.write(f'leaf,{unescape(name)},,{clock},{x / 1000:.3f},{y / 1000:.3f}\n')
        out.write(f'die,core,,,{core[2] / 1000:.3f},{core[3] / 1000:.3f}\n')
    count = sum(len(cells) for _i, _r, cells in islands)
    area = sum(width for _i, _r, cells in islands for *_x, width in cells) * ROW_HEIGHT / 1e6
    print(f'islands {len(islands)}, cells {count}, spare flops {len(flop_points)}, area {area:.1f} um2')

if __name__ == '__main__':
    main()
