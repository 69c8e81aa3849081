#!/usr/bin/env python3
"""ECO change count and frozen structures of one level"""

# Compares the routed DEF that an ECO started from with the ECO's DEF. Cells
# added, removed, resized or moved are counted against the level's cells at
# the start, filler cells aside, since every legalization places them anew.
# Macro places, the supply nets, the pins, the die and the clock tree (every
# cell that drives a clock net, and every clock net's pins) must not change.
# Exit 0 on a pass, 1 on a breach, 2 on a file that is missing or can't be read.

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^;]*)?)\s*;\s*$")
USUAL_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
KNOWN_ATTRIBUTE = re.compile(r"^\+\s+(?:SOURCE\s+\w+|WEIGHT\s+\d+|UNPLACED|(?:PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+)\s*$")
NET_HEAD = re.compile(r"^\s*-\s+(\S+)(.*)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+(\d+)\s*;\s*$")


class InputError(Exception):
    pass


class Layout:
    def __init__(self):
        self.die = None
        self.cells = {}
        self.pins = []
        self.supplies = []
        self.clock_nets = {}


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    layout = Layout()
    section = None
    declared = 0
    seen = 0
    statement = ""
    statement_line = 0
    wiring = False
    ended = False
    finished = set()
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                match = SECTION.match(text)
                if match:
                    section, declared, seen = match.group(1), int(match.group(2)), 0
                elif text.startswith("DIEAREA"):
                    layout.die = " ".join(text.split())
                elif text == "END DESIGN":
                    ended = True
                continue
            if text == f"END {section}":
                if statement:
                    raise InputError(f"{path}:{statement_line}: statement not closed before END {section}")
                if seen != declared:
                    raise InputError(f"{path}:{number}: {section} declares {declared} entries and holds {seen}")
                finished.add(section)
                section = None
                continue
            if section in ("PINS", "SPECIALNETS"):
                target = layout.pins if section == "PINS" else layout.supplies
                target.append(" ".join(text.split()))
                if text.startswith("-"):
                    seen += 1
                continue
            if not statement:
                if not text.startswith("-"):
                    raise InputError(f"{path}:{number}: unparsed line in {section}: {text[:80]}")
                statement_line = number
            # Keep a net's name, pins and use, and skip its wiring
            if section == "NETS" and re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s", text):
                wiring = True
            if not wiring:
                statement += " " + text
            if not text.endswith(";"):
                continue
            wiring = False
            seen += 1
            if section == "COMPONENTS":
                read_component(path, statement_line, statement, layout)
            else:
                read_net(path, statement_line, statement, layout)
            statement = ""
    if section is not None:
        raise InputError(f"{path}: the file ends inside {section}")
    missing = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - finished
    if missing or not ended or layout.die is None:
        absent = sorted(missing) + ([] if ended else ["END DESIGN"]) + ([] if layout.die else ["DIEAREA"])
        raise InputError(f"{path}: no {', '.join(absent)}")
    return layout


def read_component(path, number, statement, layout):
    match = USUAL_COMPONENT.match(statement)
    if match:
        name, master, status, x, y, orient = match.groups()
        if name in layout.cells:
            raise InputError(f"{path}:{number}: component {name} appears twice")
        layout.cells[name] = (master, (status, int(x), int(y), orient))
        return
    match = COMPONENT.match(statement)
    if not match:
        raise InputError(f"{path}:{number}: unparsed component: {statement.strip()[:80]}")
    name, master, attributes = match.groups()
    for attribute in re.split(r"\s+(?=\+\s)", attributes.strip()) if attributes.strip() else []:
        if not KNOWN_ATTRIBUTE.match(attribute):
            raise InputError(f"{path}:{number}: unparsed component attribute: {attribute[:80]}")
    place = PLACEMENT.search(attributes)
    where = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else ("UNPLACED",)
    if name in layout.cells:
        raise InputError(f"{path}:{number}: component {name} appears twice")
    layout.cells[name] = (master, where)


def read_net(path, number, statement, layout):
    match = NET_HEAD.match(statement)
    if not match:
        raise InputError(f"{path}:{number}: unparsed net: {statement.strip()[:80]}")
    name, rest = match.groups()
    head = re.split(r"\s\+\s", rest, maxsplit=1)[0]
    if "+ USE CLOCK" in rest:
        layout.clock_nets[name] = frozenset(CONNECTION.findall(head))


def is_filler(master, fillers):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in fillers)


def compare(start, eco, macros, fillers, limit):
    """Print each check and return the number of breaches."""
    breaches = 0

    def judge(name, faults, text):
        nonlocal breaches
        if faults:
            breaches += 1
            print(f"FAIL {name}: {text} ({len(faults)}): {', '.join(faults[:5])}" + (", ..." if len(faults) > 5 else ""))
        else:
            print(f"PASS {name}")

    # Count added, removed, resized and moved cells
    old = {name: cell for name, cell in start.cells.items() if not is_filler(cell[0], fillers)}
    new = {name: cell for name, cell in eco.cells.items() if not is_filler(cell[0], fillers)}
    if not old:
        raise InputError("the start DEF holds no cell but fillers")
    added = sorted(new.keys() - old.keys())
    removed = sorted(old.keys() - new.keys())
    common = old.keys() & new.keys()
    resized = sorted(name for name in common if old[name][0] != new[name][0])
    moved = sorted(name for name in common if old[name][1][1:] != new[name][1][1:])
    changed = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(changed) / len(old)
    print(f"{'Cells at the start':<28}{len(old):>10}")
    for label, names in (("Added", added), ("Removed", removed), ("Resized", resized), ("Moved", moved)):
        print(f"{label:<28}{len(names):>10}")
    print(f"{'Changed, each cell once':<28}{len(changed):>10}")
    print(f"{'Share of the start (%)':<28}{share:>10.2f}")
    judge("share", [f"{share:.2f}% of the cells changed"] if share > limit else [], f"over the {limit:g}% limit")

    # Check the die, pins and supply nets
    judge("outline", [] if start.die == eco.die else [f"{start.die} became {eco.die}"], "the die changed")
    judge("pins", [] if start.pins == eco.pins else ["the PINS section"], "the pins changed")
    judge("grid", [] if start.supplies == eco.supplies else ["the SPECIALNETS section"], "the supply nets changed")

    # Check every macro's master and place
    def is_macro(cell):
        return any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in macros)

    placed = {name: cell for name, cell in start.cells.items() if is_macro(cell)}
    if not placed:
        raise InputError(f"the start DEF holds no macro of {', '.join(macros)}")
    faults = [name for name, cell in sorted(placed.items()) if eco.cells.get(name) != cell]
    faults += [name for name, cell in sorted(eco.cells.items()) if is_macro(cell) and name not in placed]
    print(f"Macros at the start: {len(placed)}")
    judge("macros", faults, "macros moved, swapped, added or removed")

    # Check the clock tree: its nets' pins and the cells that drive them
    if not start.clock_nets:
        raise InputError("the start DEF marks no net USE CLOCK")
    faults = [net for net, pins in sorted(start.clock_nets.items()) if eco.clock_nets.get(net) != pins]
    faults += [net for net in sorted(eco.clock_nets.keys() - start.clock_nets.keys())]
    uses = {}
    for pins in start.clock_nets.values():
        for instance, _ in pins:
            if instance != "PIN":
                uses[instance] = uses.get(instance, 0) + 1
    tree = sorted(name for name, count in uses.items() if count > 1)
    faults += [name for name in tree if eco.cells.get(name) != start.cells.get(name)]
    print(f"Clock nets at the start: {len(start.clock_nets)}, clock tree cells: {len(tree)}")
    judge("clock_tree", faults, "clock nets or tree cells changed")
    return breaches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--start", required=True, help="routed DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--macro", action="append", required=True, help="master pattern of a macro, repeatable")
    parser.add_argument("--filler", action="append", default=None, help="master pattern of a filler cell, repeatable")
    parser.add_argument("--limit", type=float, default=4.0, help="largest share of changed cells, in percent")
    args = parser.parse_args()
    fillers = args.filler or ["FILLER*"]

    try:
        print(f"Reading {args.start}")
        start = read_def(args.start)
        print(f"Reading {args.eco}")
        eco = read_def(args.eco)
        print(f"ECO count of {args.level}")
        breaches = compare(start, eco, args.macro, fillers, args.limit)
    except InputError as error:
        print(f"ERROR {error}")
        print(f"ECO count of {args.level}: not judged")
        return 2
    if breaches:
        print(f"ECO count of {args.level}: FAIL, {breaches} checks breached")
        return 1
    print(f"ECO count of {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
