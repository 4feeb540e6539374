#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

ROW_HEIGHT = 0.27  # um
ROW_PITCH_NM = 270
FANOUT_LIMIT = 32
FLOP_REACH = 30.0  # um
CRITICAL_REACH = 15.0  # um
LEAF_REACH = 15.0  # um
# A register far from every ungated leaf is measured against that leaf's
# distance, since a spare flop must stay within LEAF_REACH of a leaf.
FLOP_ALLOWANCE = 20.0  # um
CRITICAL_ALLOWANCE = 10.0  # um
CELL_BOUNDS = (400, 2000)
LISTED = 10  # faults listed one by one for each rule

# Kind: master, input pins, cells in every island (flops and tie-lows by role)
KINDS = {
    "nand2": ("NAND2x1p5_ASAP7_75t_L", 2, 4),
    "nor2": ("NOR2x1p5_ASAP7_75t_L", 2, 4),
    "inv": ("INVx2_ASAP7_75t_L", 1, 2),
    "buf": ("BUFx4_ASAP7_75t_L", 1, 2),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 4, 2),
    "oai22": ("OAI22x1_ASAP7_75t_L", 4, 2),
    "xor2": ("XOR2x1_ASAP7_75t_L", 2, 1),
    "xnor2": ("XNOR2x1_ASAP7_75t_L", 2, 1),
    "flop": ("SDFHx1_ASAP7_75t_L", 4, None),
    "tielo": ("TIELOx1_ASAP7_75t_L", 0, None),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 0, 1),
}
TIE_OUTPUT = "L"
UNITS = ("u_tcp_state", "u_sched", "u_rtx_store", "u_task_in", "u_segmenter", "u_dma_req", "u_framer", "u_axi_ctl")
CONTROL_ROLE = "unit u_axi_ctl"
FLOP_HEAVY = {"unit u_sched": 8, "unit u_segmenter": 8, "unit u_framer": 8}
FLOPS_ELSEWHERE = 2
EDGES = ("north", "south", "east", "west")
ROLES = {f"unit {unit}" for unit in UNITS} | {f"edge {edge}" for edge in EDGES} | {"grid"}
CRITICAL = ("tx_ready into the framer", "CRC32C", "TCP state row merge", "free-descriptor search",
            "segmenter boundary arithmetic")
CLOCKS = ("clk", "clk_ctl")
ORIENTS = {"R0": "N", "MX": "FS"}

TABLE_COLUMNS = ("island", "role", "cell", "master", "x_um", "y_um", "width_um", "orient")
TARGET_COLUMNS = ("kind", "name", "unit", "class", "x_um", "y_um")
ISLAND_PATTERN = re.compile(r"i\d{2,}")
CELL_PATTERN = re.compile(r"spare_(i\d{2,})_([a-z0-9]+)_(\d+)")
DEFAULT_LEF = "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"


class InputError(Exception):
    pass


class Cell:
    def __init__(self, row):
        self.island = row["island"]
        self.role = row["role"]
        self.name = row["cell"]
        self.master = row["master"]
        self.x = number(row, "x_um")
        self.y = number(row, "y_um")
        self.width = number(row, "width_um")
        self.orient = row["orient"]
        if not ISLAND_PATTERN.fullmatch(self.island):
            raise ValueError(f"island {self.island!r} is not i<number>")
        if self.role not in ROLES:
            raise ValueError(f"unknown role {self.role!r}")
        match = CELL_PATTERN.fullmatch(self.name)
        if not match:
            raise ValueError(f"cell {self.name!r} is not spare_<island>_<kind>_<number>")
        self.name_island, self.kind, self.index = match.group(1), match.group(2), int(match.group(3))
        if self.x < 0 or self.y < 0 or self.width <= 0:
            raise ValueError(f"{self.name} has a negative position or no width")
        if self.orient not in ORIENTS:
            raise ValueError(f"orient {self.orient!r} is neither R0 nor MX")
        self.centre = (self.x + self.width / 2, self.y + ROW_HEIGHT / 2)


class Target:
    def __init__(self, row):
        self.kind = row["kind"]
        self.name = row["name"]
        self.group = row["class"]
        self.point = (number(row, "x_um"), number(row, "y_um"))
        if not self.name:
            raise ValueError("no name")
        if self.kind == "register":
            if self.group and self.group not in CRITICAL:
                raise ValueError(f"register {self.name} has the unknown class {self.group!r}")
        elif self.kind == "leaf":
            if self.group not in CLOCKS:
                raise ValueError(f"leaf {self.name} has the clock {self.group!r}, not clk or clk_ctl")
        elif self.kind == "die":
            if self.name != "core":
                raise ValueError(f"die row named {self.name!r}, not core")
        else:
            raise ValueError(f"unknown kind {self.kind!r}")


def number(row, column):
    try:
        value = float(row[column])
    except ValueError:
        raise ValueError(f"{column} {row[column]!r} is no number") from None
    if not math.isfinite(value):
        raise ValueError(f"{column} {row[column]!r} is no number")
    return value


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(point, candidates):
    return min((distance(point, centre), label) for centre, label in candidates)


# CSV FILES
def read_rows(path, columns, label, build):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"no {label} {path}: {error.strerror}") from None
    lines = [(number, line) for number, line in enumerate(text.splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines:
        raise InputError(f"{label} {path} is empty")
    header = [name.strip() for name in next(csv.reader([lines[0][1]]))]
    missing = [column for column in columns if column not in header]
    if missing:
        raise InputError(f"{label} {path} has no column {', '.join(missing)}")
    repeated = sorted(name for name, count in Counter(header).items() if count > 1)
    if repeated:
        raise InputError(f"{label} {path} repeats the column {', '.join(repeated)}")
    if len(lines) == 1:
        raise InputError(f"{label} {path} has a header and no rows")

    items = []
    faults = []
    for line_number, line in lines[1:]:
        fields = [field.strip() for field in next(csv.reader([line]))]
        if len(fields) != len(header):
            faults.append(f"{path} line {line_number}: unparsed, {len(fields)} fields for {len(header)} columns: {line}")
            continue
        try:
            items.append(build(dict(zip(header, fields))))
        except ValueError as error:
            faults.append(f"{path} line {line_number}: unparsed, {error}: {line}")
    return items, faults


# COMPOSITION
def expected_counts(role):
    counts = {kind: count for kind, (_, _, count) in KINDS.items() if count}
    counts["flop"] = FLOP_HEAVY.get(role, FLOPS_ELSEWHERE)
    inputs = sum(KINDS[kind][1] * count for kind, count in counts.items())
    counts["tielo"] = math.ceil(inputs / FANOUT_LIMIT)
    return counts


def check_composition(islands, roles, cells, fail):
    for name, count in sorted(Counter(cell.name for cell in cells).items()):
        if count > 1:
            fail(f"{name} is listed {count} times")

    for island, members in sorted(islands.items()):
        found = sorted({cell.role for cell in members})
        if len(found) > 1:
            fail(f"{island} has cells of the roles {', '.join(found)}")
        counts = expected_counts(roles[island])
        for cell in members:
            if cell.name_island != island:
                fail(f"{cell.name} is listed in island {island}")
            if cell.kind not in KINDS:
                fail(f"{cell.name} is of no spare kind")
                continue
            master = KINDS[cell.kind][0]
            if cell.master != master:
                fail(f"{cell.name} is {cell.master}, {cell.kind} spares are {master}")
            if cell.index >= counts[cell.kind]:
                fail(f"{cell.name} is numbered past the {counts[cell.kind]} {cell.kind} cells of {island}")
        present = Counter(cell.kind for cell in members)
        for kind, count in counts.items():
            if present[kind] != count:
                fail(f"{island} ({roles[island]}) has {present[kind]} {kind}, {count} expected")

    for unit in UNITS:
        holders = sorted(island for island, role in roles.items() if role == f"unit {unit}")
        if not holders:
            fail(f"no island has the role unit {unit}")
        elif len(holders) > 1:
            fail(f"the role unit {unit} is held by {len(holders)} islands ({', '.join(holders)})")
    for edge in EDGES:
        if f"edge {edge}" not in roles.values():
            fail(f"no island has the role edge {edge}")

    low, high = CELL_BOUNDS
    if not low <= len(cells) <= high:
        fail(f"the table lists {len(cells)} cells, {low} to {high} expected")


# ROWS AND OVERLAPS
def check_rows(cells, fail):
    rows = {}
    for cell in cells:
        bottom = round(cell.y * 1000)
        if bottom % ROW_PITCH_NM:
            fail(f"{cell.name} at y {cell.y:.3f} um is off the {ROW_HEIGHT} um row pitch")
        rows.setdefault(bottom, []).append(cell)
    for bottom, members in sorted(rows.items()):
        members.sort(key=lambda cell: cell.x)
        for left, right in zip(members, members[1:]):
            if left.x + left.width > right.x + 1e-6:
                fail(f"{left.name} and {right.name} overlap in the row at y {bottom / 1000:.3f} um")


# CORE
def check_core(die, islands, roles, fail):
    if die is None:
        print("no die row in the targets: core bounds are not checked")
        return
    top_x, top_y = die.point
    for island, members in sorted(islands.items()):
        for cell in members:
            if cell.x + cell.width > top_x + 1e-6 or cell.y + ROW_HEIGHT > top_y + 1e-6:
                fail(f"{cell.name} reaches past the core's upper-right corner ({top_x:.3f}, {top_y:.3f})")



# DISTANCES
class Rule:
    def __init__(self, label, limit):
        self.label = label
        self.limit = limit
        self.worst = None  # distance, subject, reference
        self.count = 0
        self.widened = 0
        self.beyond = []

    def measure(self, subject, point, candidates, limit=None):
        if not candidates:
            return
        limit = self.limit if limit is None else limit
        value, reference = nearest(point, candidates)
        self.count += 1
        if limit > self.limit:
            self.widened += 1
        if self.worst is None or value > self.worst[0]:
            self.worst = (value, subject, reference)
        if value > limit:
            self.beyond.append((value, subject, f"{reference}, its limit {limit:.2f} um"))

    def report(self, fail, noun):
        if not self.count:
            fail(f"{self.label}: nothing to measure")
            return
        for value, subject, reference in sorted(self.beyond, reverse=True)[:LISTED]:
            fail(f"{self.label}: {subject} is {value:.2f} um from {reference}, the limit is {self.limit:g} um")
        if len(self.beyond) > LISTED:
            fail(f"{self.label}: {len(self.beyond) - LISTED} more {noun} beyond {self.limit:g} um")


def check_distances(islands, roles, targets, fail):
    registers = [target for target in targets if target.kind == "register"]
    leaves = {clock: [(leaf.point, leaf.name) for leaf in targets if leaf.kind == "leaf" and leaf.group == clock]
              for clock in CLOCKS}
    flops = [(cell.centre, cell.name) for members in islands.values() for cell in members if cell.kind == "flop"]
    cells = [(cell.centre, f"{cell.island} ({cell.name})") for members in islands.values() for cell in members]
    if not registers:
        fail("the targets list no register")
    for clock in CLOCKS:
        if not leaves[clock]:
            fail(f"the targets list no {clock} leaf")
    for group in CRITICAL:
        if not any(register.group == group for register in registers):
            fail(f"the targets list no register of the class {group}")

    def widened(register, plan, allowance):
        if not leaves["clk"]:
            return plan
        leaf, _name = nearest(register.point, leaves["clk"])
        return max(plan, leaf - LEAF_REACH + allowance)

    rules = []
    reach = Rule("register to spare flop", FLOP_REACH)
    for register in registers:
        reach.measure(register.name, register.point, flops, widened(register, FLOP_REACH, FLOP_ALLOWANCE))
    rules.append((reach, "registers"))

    for group in CRITICAL:
        rule = Rule(f"{group} register to island", CRITICAL_REACH)
        for register in registers:
            if register.group == group:
                rule.measure(register.name, register.point, cells,
                             widened(register, CRITICAL_REACH, CRITICAL_ALLOWANCE))
        rules.append((rule, "registers"))

    clocked = Rule("spare flop to clk leaf", LEAF_REACH)
    control = Rule("u_axi_ctl spare flop to clk_ctl leaf", LEAF_REACH)
    for island, members in sorted(islands.items()):
        for cell in members:
            if cell.kind != "flop":
                continue
            clocked.measure(f"{cell.name} ({island})", cell.centre, leaves["clk"])
            if roles[island] == CONTROL_ROLE:
                control.measure(f"{cell.name} ({island})", cell.centre, leaves["clk_ctl"])
    rules.append((clocked, "spare flops"))
    rules.append((control, "spare flops"))

    print(f"{'rule':<48}{'measured':>9}{'limit um':>10}{'widened':>8}{'worst um':>10}  set by")
    for rule, noun in rules:
        if rule.worst:
            value, subject, reference = rule.worst
            print(f"{rule.label:<48}{rule.count:>9}{rule.limit:>10g}{rule.widened:>8}{value:>10.2f}  {subject} to {reference}")
        rule.report(fail, noun)
    return {rule.label: rule for rule, _ in rules}


# LEF MACROS
def read_lef(path, masters):
    macros = {}
    macro = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"no LEF {path}: {error.strerror}") from None
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "pins": {}} if words[1] in masters else None
                if macro:
                    macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (ValueError, IndexError):
                    raise InputError(f"{path} line {line_number}: unparsed SIZE: {line.strip()}") from None
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == macro["name"]:
                    macro = None
                pin = None
    for name in masters:
        if name not in macros:
            raise InputError(f"{path} has no macro {name}")
        if macros[name]["size"] is None:
            raise InputError(f"{path}: {name} has no SIZE")
        for pin_name, pin in macros[name]["pins"].items():
            if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                raise InputError(f"{path}: pin {pin_name} of {name} has no direction")
    return macros


# DEF READING
class DefError(Exception):
    pass


def read_def(path, spares):
    units = None
    rows = []
    components = {}
    declared = {}
    counted = Counter()
    nets = {}  # net: connections, for the nets that reach a spare
    special = []  # net, instance, pin for spare pins on special nets
    ended = set()
    section = None
    statement = None  # tokens of a spare's component statement
    net = None
    connections = None
    connecting = False

    def close_net():
        if net is not None and any(instance in spares for instance, _ in connections):
            if section == "NETS":
                nets[net] = connections
            else:
                special.extend((net, instance, pin) for instance, pin in connections if instance in spares)

    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"no DEF {path}: {error.strerror}") from None
    with handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.lstrip()
            if section in ("NETS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    close_net()
                    words = stripped.split()
                    net = words[1]
                    connections = []
                    connecting = True
                    tokens = words[2:]
                    counted[section] += 1
                elif connecting:
                    tokens = stripped.split()
                elif stripped.startswith("END "):
                    close_net()
                    net = None
                    ended.add(section)
                    section = None
                    continue
                else:
                    continue
                position = 0
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        end = position + 3
                        if end < len(tokens) and tokens[end] == "+" and tokens[end + 1:end + 2] == ["SYNTHESIZED"]:
                            end += 2
                        if end >= len(tokens) or tokens[end] != ")":
                            raise DefError(f"{path} line {line_number}: unparsed connection: {line.strip()}")
                        connections.append((tokens[position + 1], tokens[position + 2]))
                        position = end + 1
                    elif token in ("+", ";"):
                        connecting = False
                        break
                    else:
                        raise DefError(f"{path} line {line_number}: unparsed connection: {line.strip()}")
                continue

            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    counted[section] += 1
                    words = stripped.split()
                    statement = words if words[1] in spares else None
                elif stripped.startswith("END "):
                    ended.add(section)
                    section = None
                    statement = None
                    continue
                elif statement is not None:
                    statement.extend(stripped.split())
                if statement is not None and statement[-1] == ";":
                    components[statement[1]] = component(path, line_number, statement)
                    statement = None
                continue

            if section == "PINS":
                if stripped.startswith("END PINS"):
                    ended.add(section)
                    section = None
                continue

            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                if not words[1].isdigit():
                    raise DefError(f"{path} line {line_number}: unparsed {section} count: {line.strip()}")
                declared[section] = int(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    raise DefError(f"{path} line {line_number}: unparsed UNITS: {line.strip()}")
                units = int(words[3])
            elif words[0] == "ROW":
                try:
                    if words[9] != "1":
                        raise ValueError
                    rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                except (ValueError, IndexError):
                    raise DefError(f"{path} line {line_number}: unparsed ROW: {line.strip()}") from None
            elif words[:2] == ["END", "DESIGN"]:
                ended.add("DESIGN")

    if units is None:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "DESIGN"):
        if name not in ended:
            raise DefError(f"{path} ends without END {name}")
    for name, count in declared.items():
        if name != "PINS" and counted[name] != count:
            raise DefError(f"{path} declares {count} {name}, {counted[name]} read")
    return {"units": units, "rows": rows, "components": components, "nets": nets, "special": special,
            "counts": counted}


def component(path, line_number, words):
    master = words[2]
    placement = None
    position = 3
    while position < len(words):
        if words[position] == "+" and position + 1 < len(words):
            keyword = words[position + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[position + 2] != "(" or words[position + 5] != ")":
                        raise ValueError
                    placement = (keyword, int(words[position + 3]), int(words[position + 4]), words[position + 6])
                except (ValueError, IndexError):
                    raise DefError(f"{path} line {line_number}: unparsed placement of {words[1]}") from None
            elif keyword == "UNPLACED":
                placement = (keyword, None, None, None)
        position += 1
    return master, placement


# PLACED MODE
def check_placed(cells, layout, macros, fail):
    units = layout["units"]
    rows = {}
    for row in layout["rows"]:
        rows.setdefault(row[1], []).append(row)
    components = layout["components"]
    by_name = {cell.name: cell for cell in cells}

    for kind, (master, inputs, _) in KINDS.items():
        found = sum(1 for pin in macros[master]["pins"].values() if pin["direction"] == "INPUT")
        if found != inputs:
            fail(f"{master} has {found} inputs, the tie-low count assumes {inputs}")

    missing = []
    for cell in cells:
        macro = macros[cell.master]
        if abs(macro["size"][0] - cell.width) > 0.0005:
            fail(f"{cell.name} is listed {cell.width:.3f} um wide, {cell.master} is {macro['size'][0]:.3f} um")
        if cell.name not in components:
            missing.append(cell.name)
            continue
        master, placement = components[cell.name]
        if master != cell.master:
            fail(f"{cell.name} is {master} in the DEF, {cell.master} in the table")
        if placement is None or placement[0] not in ("PLACED", "FIXED"):
            fail(f"{cell.name} is {placement[0] if placement else 'without placement'} in the DEF, not PLACED or FIXED")
            continue
        _, x, y, orient = placement
        expected = (round(cell.x * units), round(cell.y * units), ORIENTS[cell.orient])
        if (x, y, orient) != expected:
            fail(f"{cell.name} is at ({x / units:.3f}, {y / units:.3f}) {orient} in the DEF, "
                 f"({cell.x:.3f}, {cell.y:.3f}) {ORIENTS[cell.orient]} in the table")
            continue
        on_site = any(row_y == y and row_orient == orient and row_x <= x
                      and (x - row_x) % step == 0 and x + round(cell.width * units) <= row_x + sites * step
                      for row_x, row_y, row_orient, sites, step in rows.get(y, []))
        if not on_site:
            fail(f"{cell.name} at ({cell.x:.3f}, {cell.y:.3f}) {orient} is on no site of a DEF row of that orientation")

    for name in missing[:LISTED]:
        fail(f"{name} is no component of the DEF")
    if len(missing) > LISTED:
        fail(f"{len(missing) - LISTED} more table cells are no components of the DEF")

    # Pin connections of the spares
    pins = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in by_name:
                pins.setdefault((instance, pin), []).append(net)
    for net, instance, pin in layout["special"]:
        if macros[by_name[instance].master]["pins"].get(pin, {}).get("use") not in ("POWER", "GROUND"):
            fail(f"{instance} {pin} is on the special net {net}")
    for (instance, pin), found in sorted(pins.items()):
        if pin not in macros[by_name[instance].master]["pins"]:
            fail(f"the DEF connects the pin {pin} of {instance}, which {by_name[instance].master} lacks")
        if len(found) > 1:
            fail(f"{instance} {pin} is on {len(found)} nets ({', '.join(found)})")

    # Tie nets
    tie_nets = {}
    for cell in cells:
        if cell.kind == "tielo":
            found = pins.get((cell.name, TIE_OUTPUT), [])
            if found:
                tie_nets[found[0]] = cell
    fanouts = Counter()
    tied = 0
    for cell in cells:
        if cell.name not in components:
            continue
        macro = macros[cell.master]
        for pin_name, pin in sorted(macro["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            found = pins.get((cell.name, pin_name), [])
            if pin["direction"] == "INPUT":
                if not found:
                    fail(f"{cell.name} {pin_name} is on no net")
                    continue
                tie = tie_nets.get(found[0])
                if tie is None:
                    fail(f"{cell.name} {pin_name} is on the net {found[0]}, which no spare tie-low drives")
                elif tie.island != cell.island:
                    fail(f"{cell.name} {pin_name} is tied by {tie.name} of {tie.island}, not by its own island")
                else:
                    tied += 1
            elif cell.kind == "tielo" and pin_name == TIE_OUTPUT:
                if not found:
                    fail(f"{cell.name} {pin_name} drives no net")
            elif found:
                others = [connection for connection in layout["nets"][found[0]] if connection != (cell.name, pin_name)]
                if others:
                    fail(f"{cell.name} {pin_name} drives the net {found[0]} ({len(others)} other pins)")

    for net, tie in sorted(tie_nets.items()):
        for instance, pin in layout["nets"][net]:
            if (instance, pin) == (tie.name, TIE_OUTPUT):
                continue
            if instance not in by_name or by_name[instance].island != tie.island:
                fail(f"the tie net {net} of {tie.name} reaches {instance} {pin}, outside {tie.island}")
            elif macros[by_name[instance].master]["pins"].get(pin, {}).get("direction") != "INPUT":
                fail(f"the tie net {net} of {tie.name} reaches {instance} {pin}, which is no input")
            else:
                fanouts[net] += 1
        if fanouts[net] > FANOUT_LIMIT:
            fail(f"the tie net {net} of {tie.name} has {fanouts[net]} loads, the limit is {FANOUT_LIMIT}")
    return tied, len(tie_nets), max(fanouts.values(), default=0)


def main():
    parser = argparse.ArgumentParser(description="Spare cell islands against their rules, and optionally a placed DEF.")
    parser.add_argument("--table", default="flow/spare_islands.csv", help="island table")
    parser.add_argument("--targets", default="flow/spare_targets.csv", help="registers, clock leaves and core")
    parser.add_argument("--def", dest="def_file", help="placed layout that holds the spares")
    parser.add_argument("--lef", help="standard cell LEF for the pin directions (default: the LVT LEF under FLOW_HOME)")
    args = parser.parse_args()

    faults = []

    def fail(message):
        faults.append(message)
        print(f"FAIL {message}")

    # INPUTS
    try:
        cells, table_faults = read_rows(args.table, TABLE_COLUMNS, "island table", Cell)
        targets, target_faults = read_rows(args.targets, TARGET_COLUMNS, "target table", Target)
    except InputError as error:
        fail(error)
        return 1
    for fault in table_faults + target_faults:
        fail(fault)
    dies = [target for target in targets if target.kind == "die"]
    if len(dies) > 1:
        fail(f"{args.targets} has {len(dies)} die rows, at most one expected")
    names = Counter((target.kind, target.name) for target in targets if target.kind != "die")
    for (kind, name), count in sorted(names.items()):
        if count > 1:
            fail(f"{args.targets} lists the {kind} {name} {count} times")
    if faults:
        return 1

    # ISLANDS
    islands = {}
    for cell in cells:
        islands.setdefault(cell.island, []).append(cell)
    roles = {island: members[0].role for island, members in islands.items()}
    check_composition(islands, roles, cells, fail)
    check_rows(cells, fail)
    check_core(dies[0] if dies else None, islands, roles, fail)

    # SUMMARY
    flops = [cell for cell in cells if cell.kind == "flop"]
    area = sum(cell.width * ROW_HEIGHT for cell in cells)
    print(f"{'island':<8}{'role':<20}{'cells':>6}{'flops':>6}{'tie-low':>8}{'area um2':>10}{'centre x':>10}{'centre y':>10}")
    for island, members in sorted(islands.items()):
        x = sum(cell.centre[0] for cell in members) / len(members)
        y = sum(cell.centre[1] for cell in members) / len(members)
        count = Counter(cell.kind for cell in members)
        print(f"{island:<8}{roles[island]:<20}{len(members):>6}{count['flop']:>6}{count['tielo']:>8}"
              f"{sum(cell.width for cell in members) * ROW_HEIGHT:>10.2f}{x:>10.2f}{y:>10.2f}")
    print(f"{len(islands)} islands, {len(cells)} cells, {len(flops)} spare flops, {area:.2f} um2")
    by_unit = []
    for unit in UNITS:
        holders = [island for island, role in roles.items() if role == f"unit {unit}"]
        count = sum(1 for island in holders for cell in islands[island] if cell.kind == "flop")
        by_unit.append(f"{unit} {count}")
    print(f"spare flops by unit: {', '.join(by_unit)}")

    # DISTANCE RULES
    rules = check_distances(islands, roles, targets, fail)

    # PLACED LAYOUT
    placed = ""
    if args.def_file:
        lef = args.lef
        if lef is None:
            if "FLOW_HOME" not in os.environ:
                fail("FLOW_HOME is not set and no --lef is given")
                return 1
            lef = os.path.join(os.environ["FLOW_HOME"], DEFAULT_LEF)
        # Cells of an unknown kind or master have failed above
        known = [cell for cell in cells if cell.kind in KINDS and cell.master == KINDS[cell.kind][0]]
        start = time.monotonic()
        try:
            macros = read_lef(lef, {master for master, _, _ in KINDS.values()})
            layout = read_def(args.def_file, {cell.name for cell in known})
        except (InputError, DefError) as error:
            fail(error)
            return 1
        tied, tie_count, fanout = check_placed(known, layout, macros, fail)
        counts = layout["counts"]
        print(f"{args.def_file}: {counts['COMPONENTS']} components, {counts['NETS']} nets, "
              f"{len(layout['components'])} spares found, read in {time.monotonic() - start:.1f} s")
        print(f"{tied} spare inputs on {tie_count} tie nets, at most {fanout} loads a net")
        placed = f"; placed, tied and unloaded in {Path(args.def_file).name}"

    if faults:
        return 1
    print(f"PASS spare islands: {len(islands)} islands, {len(cells)} cells, {len(flops)} spare flops, {area:.2f} um2; "
          f"registers within {rules['register to spare flop'].worst[0]:.2f} um of a spare flop, spare flops within "
          f"{rules['spare flop to clk leaf'].worst[0]:.2f} um of a clk leaf{placed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
