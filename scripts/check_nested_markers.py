#!/usr/bin/env python3
"""Top-level DRC markers inside the banks' memory macros"""

# The top's sign-off draws the LEF pins of the memory macros that it places
# itself, but not those of the macros inside a bank's GDS, whose cells are
# empty. Vias and wires that land on those macros' pins then stand alone and
# break M4 width and spacing rules that the bank's own sign-off, with the
# pins drawn, judges. This check passes only when every marker of the named
# rules lies wholly inside a memory macro of a bank instance.

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")


class InputError(Exception):
    pass


def read_components(path, masters):
    units = None
    found = []
    with open(path) as handle:
        for line in handle:
            match = UNITS.match(line)
            if match:
                units = int(match.group(1))
                continue
            match = COMPONENT.match(line)
            if match and match.group(2) in masters:
                if units is None:
                    raise InputError(f"{path}: a component comes before the UNITS line")
                name, master, x, y, orient = match.groups()
                found.append((name, master, int(x) / units, int(y) / units, orient))
    return found


def read_size(lef_dir, master):
    path = Path(lef_dir) / f"{master}.lef"
    if not path.is_file():
        raise InputError(f"no LEF for {master} in {lef_dir}")
    in_macro = False
    for line in path.read_text().splitlines():
        if line.startswith(f"MACRO {master}"):
            in_macro = True
        match = SIZE.match(line)
        if in_macro and match:
            return float(match.group(1)), float(match.group(2))
    raise InputError(f"{path}: no SIZE for {master}")


def footprint(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_markers(path, rules):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise InputError(f"{path}:{number}: not a rule and four coordinates: {line.strip()}")
            try:
                box = tuple(float(value) for value in fields[1:])
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable coordinates: {line.strip()}")
            if fields[0] in rules:
                markers.append((fields[0], box))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="the top's drc/violations.txt from sign-off")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--bank-master", default="llc_bank")
    parser.add_argument("--lef-dir", required=True, help="folder with one LEF per memory macro")
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x128", "fakeram_256x64", "fakeram_32x46"])
    parser.add_argument("--rules", nargs="+", default=["M4.W.3", "M4.S.2"])
    args = parser.parse_args()

    try:
        # Place every memory macro of every bank in the top's coordinates
        sizes = {master: read_size(args.lef_dir, master) for master in args.macros}
        banks = read_components(args.top_def, {args.bank_master})
        macros = read_components(args.bank_def, set(args.macros))
        if not banks:
            raise InputError(f"{args.top_def}: no {args.bank_master} instance")
        if not macros:
            raise InputError(f"{args.bank_def}: none of {' '.join(args.macros)}")
        for bank in banks:
            if bank[4] != "N":
                raise InputError(f"{args.top_def}: {bank[0]} is {bank[4]}; only unrotated banks are handled")
        areas = []
        for bank_name, _, bank_x, bank_y, _ in banks:
            for name, master, x, y, orient in macros:
                left, bottom, right, top = footprint(x, y, sizes[master], orient)
                areas.append((f"{bank_name}/{name}", left + bank_x, bottom + bank_y, right + bank_x, top + bank_y))
        print(f"nested markers: {len(banks)} banks, {len(macros)} memory macros each")

        # Judge each marker of the named rules
        markers = read_markers(args.violations, set(args.rules))
    except (OSError, InputError) as error:
        print(f"FAIL unreadable input: {error}")
        return 2

    counts = {rule: 0 for rule in args.rules}
    outside = []
    for rule, (x0, y0, x1, y1) in markers:
        counts[rule] += 1
        inside = any(left <= x0 and x1 <= right and bottom <= y0 and y1 <= top
                     for _, left, bottom, right, top in areas)
        if not inside:
            outside.append((rule, x0, y0, x1, y1))

    summary = ", ".join(f"{rule} {count}" for rule, count in counts.items())
    print(f"nested markers: read {len(markers)} markers ({summary})")
    for rule, x0, y0, x1, y1 in outside[:20]:
        print(f"  outside every bank memory macro: {rule} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    if outside:
        print(f"FAIL {len(outside)} of {len(markers)} markers lie outside the banks' memory macros")
        return 1
    print(f"PASS every one of {len(markers)} markers lies inside a bank's memory macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
