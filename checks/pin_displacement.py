#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

EDGES = {"bottom": "south", "top": "north", "left": "west", "right": "east"}
TOLERANCE = 1e-6  # um, far below the 0.001 um grid of both files

# DEF orientations as maps of a shape's corner relative to the placed point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name, layer, rect):
        self.name = name
        self.layer = layer
        self.rect = rect  # x_min, y_min, x_max, y_max in um

    @property
    def centre(self):
        x_min, y_min, x_max, y_max = self.rect
        return ((x_min + x_max) / 2, (y_min + y_max) / 2)


# EDGE GROUPS
def read_groups(path):
    text = Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    calls = re.findall(r"(?m)^pin_group\b", text)
    groups = []
    pattern = re.compile(r"(?m)^pin_group\s+(\w+)\s+\[[^\]]*\]\s+\[[^\]]*\]\s+\{([^}]*)\}")
    for edge, body in pattern.findall(text):
        if edge not in EDGES:
            raise ParseError(f"{path}: pin group on unknown edge {edge}")
        patterns = body.split()
        name = patterns[0].split("_")[0]
        groups.append((f"{EDGES[edge]} {name}", EDGES[edge], patterns))
    if not groups or len(groups) != len(calls):
        raise ParseError(f"{path}: {len(calls)} pin_group calls, {len(groups)} parsed")
    return groups


# DEF PINS
def read_def(path):
    lines = Path(path).read_text().splitlines()
    units = None
    die = None
    start = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif words[:1] == ["PINS"]:
            start = number
            break
    if units is None or die is None or start is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS, DIEAREA or PINS section")
    declared = int(lines[start].split()[1])

    # One token stream with the line each token came from
    tokens = []
    end = None
    for number in range(start + 1, len(lines)):
        if lines[number].split()[:2] == ["END", "PINS"]:
            end = number
            break
        tokens += [(word, number) for word in lines[number].split()]
    if end is None:
        raise ParseError(f"{path}: PINS section has no end")

    def unparsed(number):
        return ParseError(f"{path}: unparsed PINS line {number + 1}: {lines[number].strip()}")

    def point(position):
        words = [word for word, _ in tokens[position:position + 4]]
        if len(words) < 4 or words[0] != "(" or words[3] != ")":
            raise unparsed(tokens[min(position, len(tokens) - 1)][1])
        try:
            return int(words[1]), int(words[2])
        except ValueError:
            raise unparsed(tokens[position][1]) from None

    pins = {}
    count = 0
    position = 0
    while position < len(tokens):
        word, number = tokens[position]
        if word != "-" or position + 1 >= len(tokens):
            raise unparsed(number)
        name = tokens[position + 1][0]
        position += 2
        use = "SIGNAL"
        ports = []  # [shapes, placement]
        while True:
            if position >= len(tokens):
                raise unparsed(number)
            word, number = tokens[position]
            if word == ";":
                position += 1
                break
            if word != "+" or position + 1 >= len(tokens):
                raise unparsed(number)
            keyword = tokens[position + 1][0]
            position += 2
            if keyword in ("NET", "DIRECTION") and position < len(tokens):
                position += 1
            elif keyword == "USE" and position < len(tokens):
                use = tokens[position][0]
                position += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                ports.append([[], None])
            elif keyword == "LAYER" and position < len(tokens):
                layer = tokens[position][0]
                position += 1
                while position < len(tokens) and tokens[position][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                lower = point(position)
                upper = point(position + 4)
                position += 8
                if not ports:
                    ports.append([[], None])
                ports[-1][0].append((layer, lower, upper))
            elif keyword in ("PLACED", "FIXED", "COVER") and position + 4 < len(tokens):
                origin = point(position)
                orientation = tokens[position + 4][0]
                if orientation not in ORIENTATIONS:
                    raise unparsed(tokens[position + 4][1])
                position += 5
                if not ports:
                    ports.append([[], None])
                ports[-1][1] = (origin, orientation)
            else:
                raise unparsed(number)
        count += 1
        if use in ("POWER", "GROUND"):
            continue

        # Signal pins carry exactly one placed shape
        shapes = [(shape, port[1]) for port in ports for shape in port[0]]
        if len(shapes) != 1:
            raise ParseError(f"{path}: {name} has {len(shapes)} shapes, one expected")
        (layer, lower, upper), placement = shapes[0]
        if placement is None:
            raise ParseError(f"{path}: {name} is not placed")
        (origin_x, origin_y), orientation = placement
        corners = [ORIENTATIONS[orientation](*corner) for corner in (lower, upper)]
        xs = [(origin_x + x) / units for x, _ in corners]
        ys = [(origin_y + y) / units for _, y in corners]
        pins[name] = Pin(name, layer, (min(xs), min(ys), max(xs), max(ys)))

    if count != declared:
        raise ParseError(f"{path}: PINS declares {declared} pins, {count} read")
    return pins, tuple(value / units for value in die)


# LEF PINS
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "LAYER", "RECT", "END")


def read_lef(path):
    lines = Path(path).read_text().splitlines()
    macros = 0
    size = None
    pins = {}
    pin = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if pin is None:
            if words[0] == "MACRO":
                macros += 1
            elif words[0] == "SIZE" and macros == 1:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and [float(word) for word in words[1:3]] != [0.0, 0.0]:
                raise ParseError(f"{path}: line {number + 1}: an ORIGIN other than 0 0 is not supported")
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "layer": None, "shapes": []}
            continue
        if words[0] not in PIN_STATEMENTS:
            raise ParseError(f"{path}: unparsed PIN line {number + 1}: {line.strip()}")
        if words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            pin["layer"] = words[1]
        elif words[0] == "RECT":
            try:
                values = [float(word) for word in words[1:5]]
            except ValueError:
                raise ParseError(f"{path}: unparsed PIN line {number + 1}: {line.strip()}") from None
            if len(values) != 4 or words[-1] != ";" or pin["layer"] is None:
                raise ParseError(f"{path}: unparsed PIN line {number + 1}: {line.strip()}")
            pin["shapes"].append((pin["layer"], values))
        elif words[0] == "END" and words[1:] == [pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                if len(pin["shapes"]) != 1:
                    raise ParseError(f"{path}: {pin['name']} has {len(pin['shapes'])} shapes, one expected")
                layer, (x_a, y_a, x_b, y_b) = pin["shapes"][0]
                rect = (min(x_a, x_b), min(y_a, y_b), max(x_a, x_b), max(y_a, y_b))
                pins[pin["name"]] = Pin(pin["name"], layer, rect)
            pin = None
    if macros != 1 or size is None:
        raise ParseError(f"{path}: {macros} macros, one with a SIZE expected")
    if pin is not None:
        raise ParseError(f"{path}: PIN {pin['name']} has no END")
    return pins, (0.0, 0.0) + size


# GEOMETRY
def edge_of(pin, die):
    x_min, y_min, x_max, y_max = pin.rect
    touches = []
    if abs(x_min - die[0]) < TOLERANCE:
        touches.append("west")
    if abs(x_max - die[2]) < TOLERANCE:
        touches.append("east")
    if abs(y_min - die[1]) < TOLERANCE:
        touches.append("south")
    if abs(y_max - die[3]) < TOLERANCE:
        touches.append("north")
    return touches[0] if len(touches) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Displacement of the signal pins between a DEF and a LEF, by edge group.")
    parser.add_argument("--def", dest="def_file", required=True, help="earlier layout")
    parser.add_argument("--lef", required=True, help="later abstract")
    parser.add_argument("--groups", default="flow/pins.tcl", help="pin script with the pin_group calls")
    args = parser.parse_args()

    try:
        groups = read_groups(args.groups)
        def_pins, def_die = read_def(args.def_file)
        lef_pins, lef_die = read_lef(args.lef)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    # MATCHING
    faults = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name} is in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name} is in the LEF only")
    names = sorted(set(def_pins) & set(lef_pins))

    members = {group: [] for group, _, _ in groups}
    for name in names:
        found = [group for group, _, patterns in groups
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not found:
            faults.append(f"{name} is in no group")
        elif len(found) > 1:
            faults.append(f"{name} is in {len(found)} groups ({', '.join(found)})")
        else:
            members[found[0]].append(name)
    for group, _, patterns in groups:
        for pattern in patterns:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
                faults.append(f"no pin matches {pattern} of group {group}")

    for name in names:
        for label, pins, die in (("DEF", def_pins, def_die), ("LEF", lef_pins, lef_die)):
            if edge_of(pins[name], die) is None:
                faults.append(f"{name} is not on exactly one edge of the die in the {label}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    # TABLE
    print(f"die in the DEF {def_die[2] - def_die[0]:.3f} x {def_die[3] - def_die[1]:.3f} um, "
          f"in the LEF {lef_die[2] - lef_die[0]:.3f} x {lef_die[3] - lef_die[1]:.3f} um")
    # The shift is the mean signed move along the group's edge, east or north positive.
    print(f"{'group':<14}{'pins':>6}{'moved':>7}{'largest um':>12}{'mean um':>10}{'shift um':>10}"
          f"{'edge changed':>14}{'layer changed':>15}  layers")
    total = {"pins": 0, "moved": 0, "edge": 0, "layer": 0, "sum": 0.0, "largest": 0.0}
    for group, edge, _ in groups:
        shifts = []
        along = []
        axis = 0 if edge in ("south", "north") else 1
        edge_changes = 0
        layer_changes = 0
        for name in members[group]:
            before, after = def_pins[name], lef_pins[name]
            shifts.append(math.dist(before.centre, after.centre))
            along.append(after.centre[axis] - before.centre[axis])
            edge_changes += edge_of(before, def_die) != edge_of(after, lef_die)
            layer_changes += before.layer != after.layer
        moved = sum(shift > TOLERANCE for shift in shifts)
        layers_before = "/".join(sorted({def_pins[name].layer for name in members[group]}))
        layers_after = "/".join(sorted({lef_pins[name].layer for name in members[group]}))
        print(f"{group:<14}{len(shifts):>6}{moved:>7}{max(shifts):>12.3f}{sum(shifts) / len(shifts):>10.3f}"
              f"{sum(along) / len(along):>+10.3f}{edge_changes:>14}{layer_changes:>15}  {layers_before} to {layers_after}")
        total["pins"] += len(shifts)
        total["moved"] += moved
        total["edge"] += edge_changes
        total["layer"] += layer_changes
        total["sum"] += sum(shifts)
        total["largest"] = max(total["largest"], max(shifts))
    print(f"{'all':<14}{total['pins']:>6}{total['moved']:>7}{total['largest']:>12.3f}"
          f"{total['sum'] / total['pins']:>10.3f}{'':>10}{total['edge']:>14}{total['layer']:>15}")
    print(f"PIN DISPLACEMENT: {total['pins']} signal pins matched in {len(groups)} groups, {total['moved']} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
