#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from multiprocessing import Pool
from pathlib import Path


class Refused(Exception):
    pass


# NETLIST
def netlist_nets(path):
    """Every bit of every port and wire of the netlist's one module."""
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.MULTILINE)
    if len(modules) != 1:
        raise Refused(f"{path} holds {len(modules)} modules, not one flat module")
    nets = {}
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;",
                             re.MULTILINE)
    for kind, msb, lsb, name in declaration.findall(text):
        name = name.lstrip("\\")
        if msb == "":
            nets[name] = kind
        else:
            low, high = sorted((int(msb), int(lsb)))
            nets.update((f"{name}[{bit}]", kind) for bit in range(low, high + 1))
    if not nets:
        raise Refused(f"no nets declared in {path}")
    return modules[0], nets


# DUMP HEADER
def read_header(stream, path, scope):
    """Codes of the netlist's bits and of the bench's cycle count."""
    wanted = scope.split(".")
    cycle_scope = wanted[:-1]
    stack = []
    bits = {}
    cycle_code = None
    timescale = None
    line_number = 0
    for line in stream:
        line_number += 1
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(stream).strip()
                line_number += 1
            timescale = text.replace("$end", "").replace(" ", "")
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            if not stack:
                raise Refused(f"{path} line {line_number}: $upscope outside any scope")
            stack.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise Refused(f"{path} line {line_number}: unparsed $var line")
            width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
            ranged = words[5] if len(words) == 7 else ""
            if stack == cycle_scope and name == "cycle":
                cycle_code = code
            elif stack == wanted:
                if width == 1 and not ranged:
                    bits.setdefault(code, []).append(name)
                    continue
                match = re.fullmatch(r"\[(\d+):(\d+)\]", ranged)
                if not match:
                    raise Refused(f"{path} line {line_number}: cannot map {name} of width {width}")
                msb, lsb = int(match.group(1)), int(match.group(2))
                if abs(msb - lsb) + 1 != width:
                    raise Refused(f"{path} line {line_number}: cannot map {name}{ranged} of width {width}")
                step = -1 if msb >= lsb else 1
                for position, bit in enumerate(range(msb, lsb + step, step)):
                    bits.setdefault(code, []).append((name, bit, position))
        elif words[0] == "$enddefinitions":
            break
    else:
        raise Refused(f"{path}: no $enddefinitions, the dump is empty or cut short")
    if timescale != "1ps":
        raise Refused(f"{path}: time unit {timescale}, expected 1ps")
    if cycle_code is None:
        raise Refused(f"{path}: the bench's cycle count is not dumped under {'.'.join(cycle_scope)}")
    if not bits:
        raise Refused(f"{path}: no nets dumped under {scope}")
    return bits, cycle_code, line_number


# VALUE CHANGES
def count_dump(path, scope, start_cycle, window_cycles):
    """Toggles and high time of each dumped bit in the window, and the window's edges in ps.

    A bit's value is taken at the end of each time step, so a pulse of zero
    width, which either simulator may show within one step, is not a toggle.
    A change through x or z to the other level counts as one toggle.
    """
    with open(path) as stream:
        bits, cycle_code, line_number = read_header(stream, path, scope)
        names = {}
        vectors = {}
        for code, members in bits.items():
            for member in members:
                if isinstance(member, str):
                    names[code] = member
                else:
                    vectors.setdefault(code, []).append(member)
        scalar_state = {code: ["x", "x", 0, 0.0, 0, None] for code in names}
        # value, last known level, toggles, high time, unknown time, time of value
        vector_state = {}
        for code, members in vectors.items():
            width = len(members)
            vector_state[code] = (members, [["x", "x", 0, 0.0, 0, None] for _ in range(width)])

        start_time = end_time = None
        first_time = last_time = None
        now = None
        pending = {}
        zero_width = 0
        cycle_changes = []

        def settle(state, value, time):
            # Close the interval that the old value held, clipped to the window.
            old, level, toggles, high, unknown, since = state
            if since is not None and start_time is not None:
                begin = max(since, start_time)
                end = time if end_time is None else min(time, end_time)
                if end > begin:
                    if old == "1":
                        high += end - begin
                    elif old not in ("0",):
                        unknown += end - begin
            if value in ("0", "1"):
                if level in ("0", "1") and value != level and start_time is not None and time >= start_time \
                        and (end_time is None or time < end_time):
                    toggles += 1
                level = value
            state[0], state[1], state[2], state[3], state[4], state[5] = value, level, toggles, high, unknown, time

        def commit(time):
            nonlocal zero_width
            for code, value in pending.items():
                if code in scalar_state:
                    state = scalar_state[code]
                    if state[0] != value:
                        settle(state, value, time)
                    continue
                members, states = vector_state[code]
                value = value.rjust(len(members), value[0] if value[0] in "xz" else "0")
                for position, state in enumerate(states):
                    bit_value = value[position]
                    if state[0] != bit_value:
                        settle(state, bit_value, time)
            pending.clear()

        for line in stream:
            line_number += 1
            if not line or line == "\n":
                continue
            head = line[0]
            if head == "#":
                try:
                    time = int(line[1:])
                except ValueError:
                    raise Refused(f"{path} line {line_number}: unparsed time {line.strip()}")
                if now is not None:
                    if time < now:
                        raise Refused(f"{path} line {line_number}: time runs back from {now} to {time}")
                    commit(now)
                now = time
                if first_time is None:
                    first_time = time
                last_time = time
                continue
            if head in "01xzXZ":
                code = line[1:].rstrip("\n")
                value = head.lower()
            elif head in "bB":
                parts = line[1:].split()
                if len(parts) != 2 or not re.fullmatch(r"[01xzXZ]+", parts[0]):
                    raise Refused(f"{path} line {line_number}: unparsed vector change {line.strip()}")
                value, code = parts[0].lower(), parts[1]
                if code == cycle_code:
                    if now is None:
                        raise Refused(f"{path} line {line_number}: a value before the first time")
                    if "x" in value or "z" in value:
                        continue
                    cycle = int(value, 2)
                    if start_time is None and cycle > start_cycle + 1:
                        raise Refused(f"{path}: the window, cycles {start_cycle} to {start_cycle + window_cycles}, "
                                      f"is not in the dump, which begins at cycle {cycle}")
                    cycle_changes.append((now, cycle))
                    if cycle == start_cycle + 1:
                        start_time = now
                    elif cycle == start_cycle + window_cycles + 1:
                        end_time = now
                    continue
            elif head == "$":
                word = line.split()[0]
                if word in ("$dumpvars", "$end", "$dumpall", "$comment"):
                    continue
                raise Refused(f"{path} line {line_number}: {word} in the window's dump")
            elif head in "rR":
                raise Refused(f"{path} line {line_number}: real value change {line.strip()}")
            else:
                raise Refused(f"{path} line {line_number}: unparsed line {line.strip()[:60]}")
            if code not in scalar_state and code not in vector_state:
                continue
            if now is None:
                raise Refused(f"{path} line {line_number}: a value before the first time")
            if code in pending and pending[code] != value:
                zero_width += 1
            pending[code] = value
        if now is not None:
            commit(now)

    if first_time is None:
        raise Refused(f"{path}: no value changes after the definitions")
    if start_time is None or end_time is None:
        seen = f"cycles {cycle_changes[0][1]} to {cycle_changes[-1][1]}" if cycle_changes else "no cycle count"
        raise Refused(f"{path}: the window, cycles {start_cycle} to {start_cycle + window_cycles}, is not in the dump "
                      f"({seen})")
    if first_time >= start_time:
        raise Refused(f"{path}: the dump begins at {first_time} ps, not before the window's start at {start_time} ps")

    counts = {}
    for code, name in names.items():
        state = scalar_state[code]
        settle(state, state[0], end_time)
        counts[name] = (state[2], state[3], state[4])
    for code, (members, states) in vector_state.items():
        for (name, bit, _position), state in zip(members, states):
            settle(state, state[0], end_time)
            counts[f"{name}[{bit}]"] = (state[2], state[3], state[4])
    return {"start_ps": start_time, "end_ps": end_time, "first_ps": first_time, "last_ps": last_time,
            "zero_width": zero_width, "counts": counts}


def check_nets(label, path, scope, netlist):
    with open(path) as stream:
        bits, _cycle_code, _line_number = read_header(stream, path, scope)
    dumped = set()
    for members in bits.values():
        for member in members:
            dumped.add(member if isinstance(member, str) else f"{member[0]}[{member[1]}]")
    missing = sorted(netlist - dumped)
    extra = sorted(dumped - netlist)
    if missing or extra:
        parts = []
        if missing:
            parts.append(f"{len(missing)} nets of the netlist are not in the dump ({', '.join(missing[:5])})")
        if extra:
            parts.append(f"{len(extra)} nets of the dump are not in the netlist ({', '.join(extra[:5])})")
        raise Refused(f"{label} dump {path} does not belong to the netlist: {'; '.join(parts)}")


def read_drivers(path, netlist):
    drivers = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "pin", "cell", "loads"]:
            raise Refused(f"{path}: unexpected header {header}")
        for line in stream:
            net, driver, pin, cell, loads = line.rstrip("\n").split("\t")
            drivers[net] = (driver, pin, cell, int(loads))
    missing = sorted(set(netlist) - set(drivers))
    extra = sorted(set(drivers) - set(netlist))
    if missing or extra:
        raise Refused(f"the database's nets ({path}) differ from the netlist's: {len(missing)} only in the netlist "
                      f"({', '.join(missing[:5])}), {len(extra)} only in the database ({', '.join(extra[:5])})")
    return drivers


# ACTIVITY FOR POWER
def write_activity(path, counts, netlist, duration_ps):
    """Density in transitions a ps and duty of each net, for checks/glitch.tcl."""
    with open(path, "w") as out:
        out.write("net\tdirection\tdensity\tduty\n")
        for net in sorted(counts):
            toggles, high, _unknown = counts[net]
            kind = netlist[net] if netlist[net] in ("input", "output") else "net"
            out.write(f"{net}\t{kind}\t{toggles / duration_ps:.6e}\t{high / duration_ps:.6f}\n")


def main():
    parser = argparse.ArgumentParser(description="Zero-delay and timed toggles of each net of a netlist in one window.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--drivers", required=True, help="nets.tsv of checks/glitch.tcl")
    parser.add_argument("--zero-delay", required=True, help="dump of the zero-delay run")
    parser.add_argument("--timed", required=True, help="dump of the timed run")
    parser.add_argument("--scope", required=True, help="the netlist's instance in the dumps, dotted")
    parser.add_argument("--start", type=int, required=True, help="first cycle of the window")
    parser.add_argument("--cycles", type=int, required=True, help="length of the window in cycles")
    parser.add_argument("--out", required=True, help="folder of the counts and activity files")
    args = parser.parse_args()

    try:
        _module, netlist = netlist_nets(args.netlist)
        drivers = read_drivers(args.drivers, netlist)
        for label, path in (("zero-delay", args.zero_delay), ("timed", args.timed)):
            check_nets(label, path, args.scope, set(netlist))
        # Both dumps are read side by side, and a refusal of one ends the other.
        with Pool(2) as pool:
            jobs = {label: pool.apply_async(count_dump, (path, args.scope, args.start, args.cycles))
                    for label, path in (("zero-delay", args.zero_delay), ("timed", args.timed))}
            runs = {}
            while len(runs) < len(jobs):
                for label, job in jobs.items():
                    if label not in runs and job.ready():
                        runs[label] = job.get()
                time.sleep(0.2)
        zero, timed = runs["zero-delay"], runs["timed"]
        if (zero["start_ps"], zero["end_ps"]) != (timed["start_ps"], timed["end_ps"]):
            raise Refused(f"the windows do not match: zero-delay {zero['start_ps']} to {zero['end_ps']} ps, "
                          f"timed {timed['start_ps']} to {timed['end_ps']} ps")
    except Refused as fault:
        print(f"FAIL {fault}")
        sys.exit(1)
    except (OSError, UnicodeDecodeError, ValueError) as fault:
        print(f"FAIL unreadable input: {fault}")
        sys.exit(1)

    duration = zero["end_ps"] - zero["start_ps"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # COUNTS
    rows = []
    for net in sorted(netlist):
        zero_toggles, zero_high, zero_unknown = zero["counts"][net]
        timed_toggles, timed_high, timed_unknown = timed["counts"][net]
        driver, pin, cell, loads = drivers[net]
        rows.append((net, driver, pin, cell, loads, zero_toggles, timed_toggles, timed_toggles - zero_toggles,
                     zero_high / duration, timed_high / duration, zero_unknown, timed_unknown))
    with open(out / "counts.tsv", "w") as stream:
        stream.write("net\tdriver\tpin\tcell\tloads\tzero_delay_toggles\ttimed_toggles\tglitch_toggles\t"
                     "zero_delay_duty\ttimed_duty\tzero_delay_unknown_ps\ttimed_unknown_ps\n")
        for row in rows:
            stream.write("\t".join(f"{value:.6f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    write_activity(out / "activity_zero_delay.tsv", zero["counts"], netlist, duration)
    write_activity(out / "activity_timed.tsv", timed["counts"], netlist, duration)

    summary = {
        "window_start_cycle": args.start,
        "window_cycles": args.cycles,
        "window_start_ps": zero["start_ps"],
        "window_end_ps": zero["end_ps"],
        "period_ps": duration / args.cycles,
        "nets": len(rows),
        "zero_delay_toggles": sum(row[5] for row in rows),
        "timed_toggles": sum(row[6] for row in rows),
        "glitch_toggles": sum(row[7] for row in rows),
        "nets_with_fewer_timed_toggles": sum(1 for row in rows if row[7] < 0),
        "zero_delay_zero_width_pulses": zero["zero_width"],
        "timed_zero_width_pulses": timed["zero_width"],
        "zero_delay_nets_unknown": sum(1 for row in rows if row[10] > 0),
        "timed_nets_unknown": sum(1 for row in rows if row[11] > 0),
    }
    (out / "counts.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"window cycles {args.start} to {args.start + args.cycles}, {zero['start_ps']} to {zero['end_ps']} ps, "
          f"{len(rows)} nets")
    print(f"toggles zero-delay {summary['zero_delay_toggles']}, timed {summary['timed_toggles']}, "
          f"glitch {summary['glitch_toggles']}")
    if summary["zero_delay_toggles"] == 0 or summary["timed_toggles"] == 0:
        print("FAIL a dump holds no toggle in the window")
        sys.exit(1)


if __name__ == "__main__":
    main()
