#!/usr/bin/env python3
"""Cell growth from synthesis to the routed layout"""

import argparse
import re
import sys
from collections import Counter, defaultdict

KINDS = [
    "synthesized logic",
    "scan",
    "placement buffers",
    "tie cells",
    "port buffers",
    "bank crossings",
    "clock tree",
    "bank clock delay",
    "slew and length repair",
    "setup repair",
    "hold repair",
    "taps",
    "fill",
]

# Kinds by the instance names that the layout scripts and the repairs give
# A rebuffer of the placement stage is sorted out later by its number.
NAME_KINDS = [
    (re.compile(r"^clkbuf_"), "clock tree"),
    (re.compile(r"_clock_buffer$"), "clock tree"),
    (re.compile(r"^clock_macro\d+$"), "clock tree"),
    (re.compile(r"^bank_clock_delay\d+$"), "bank clock delay"),
    (re.compile(r"^port_buffer\d+$"), "port buffers"),
    (re.compile(r"^(crossing|crossing_repeat|fill_split)\d+$"), "bank crossings"),
    (re.compile(r"^(load_slew|max_length|wire|fanout)\d+$"), "slew and length repair"),
    (re.compile(r"^(rebuffer|remap|split|clone)\d+$"), "setup repair"),
    (re.compile(r"^hold\d+$"), "hold repair"),
]
REBUFFER = re.compile(r"^rebuffer(\d+)$")
SLEW_REPAIR = re.compile(r"^(load_slew|max_length|wire)(\d+)$")

MACRO_START = re.compile(r"^MACRO\s+(\S+)")
MACRO_CLASS = re.compile(r"^\s+CLASS\s+(\w+)(?:\s+(\w+))?\s*;")
MACRO_SIZE = re.compile(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
MACRO_END = re.compile(r"^END\s+(\S+)")
PIN_START = re.compile(r"^\s+PIN\s+(\S+)")
PIN_DIRECTION = re.compile(r"^\s+DIRECTION\s+(\w+)")

NETLIST_DECLARATION = re.compile(r"^\s+(input|output|inout|wire)\b.*;$")
NETLIST_ASSIGN = re.compile(r"^\s+assign\s.*;$")
NETLIST_INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\($")
NETLIST_PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
NETLIST_CLOSE = re.compile(r"^\s+\);$")
NETLIST_COMMENT = re.compile(r"^\s*(/\*.*\*/|//.*)?$")

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+[A-Z]+[^+;]*)*)\s*;$")
DEF_NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


class AttributionError(Exception):
    pass


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_lef(paths):
    cells = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = MACRO_START.match(line)
                if match:
                    current = match.group(1)
                    cells[current] = {"class": None, "subclass": None, "area": None, "outputs": set()}
                    pin = None
                    continue
                if current is None:
                    continue
                match = MACRO_CLASS.match(line)
                if match:
                    cells[current]["class"], cells[current]["subclass"] = match.groups()
                    continue
                match = MACRO_SIZE.match(line)
                if match:
                    cells[current]["area"] = float(match.group(1)) * float(match.group(2))
                    continue
                match = PIN_START.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = PIN_DIRECTION.match(line)
                if match and pin is not None and match.group(1) == "OUTPUT":
                    cells[current]["outputs"].add(pin)
                    continue
                match = MACRO_END.match(line)
                if match and match.group(1) == current:
                    if cells[current]["area"] is None:
                        raise InputError(f"{path}: MACRO {current} has no SIZE")
                    current = None
        if current is not None:
            raise InputError(f"{path}: cut off inside MACRO {current}")
    return cells


def read_netlist(path):
    instances = {}
    scan_out_drivers = set()
    state = "top"
    name = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if state == "header":
                if line.rstrip().endswith(");"):
                    state = "body"
                continue
            if state == "instance":
                match = NETLIST_PIN.match(line)
                if match:
                    if re.fullmatch(r"\s*scan_out(\[\d+\])?\s*", match.group(2)) and match.group(1) in ("Y", "Q", "QN"):
                        scan_out_drivers.add(name)
                    continue
                if NETLIST_CLOSE.match(line):
                    state = "body"
                    continue
                raise InputError(f"{path}:{number}: unparsed line in instance {name}: {line.strip()[:80]}")
            if NETLIST_COMMENT.match(line):
                continue
            if state == "top":
                if line.startswith("module "):
                    state = "body" if line.rstrip().endswith(");") else "header"
                    continue
                raise InputError(f"{path}:{number}: unparsed line before the module: {line.strip()[:80]}")
            if line.startswith("endmodule"):
                ended = True
                state = "top"
                continue
            if NETLIST_DECLARATION.match(line) or NETLIST_ASSIGN.match(line):
                continue
            match = NETLIST_INSTANCE.match(line)
            if match:
                name = plain_name(match.group(2))
                instances[name] = match.group(1)
                state = "instance"
                continue
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not ended or state != "top":
        raise InputError(f"{path}: cut off, no endmodule after the last instance")
    return instances, scan_out_drivers


def read_def(path, with_nets=False):
    components = {}
    nets = {}
    declared = None
    section = None
    net = None
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("COMPONENTS"):
                    fields = line.split()
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()}")
                    declared = int(fields[1])
                    section = "components"
                elif line.startswith("NETS") and with_nets:
                    section = "nets"
                elif line.startswith("END DESIGN"):
                    finished = True
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = DEF_COMPONENT.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: unparsed component line: {line.strip()[:80]}")
                components[plain_name(match.group(1))] = match.group(2)
                continue

            # Keep each net's pins, which come ahead of its first '+' or ';'
            if line.startswith("END NETS"):
                section = None
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                fields = stripped.split(None, 2)
                if len(fields) < 2:
                    raise InputError(f"{path}:{number}: unparsed net line: {stripped[:80]}")
                net = plain_name(fields[1])
                nets[net] = []
                stripped = fields[2] if len(fields) > 2 else ""
            elif net is None or stripped.startswith(("+", "NEW")):
                net = None
                continue
            pins = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
            for inst, pin in DEF_NET_PIN.findall(pins[0]):
                nets[net].append((plain_name(inst), pin))
            if len(pins) > 1:
                net = None
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if section is not None or not finished:
        raise InputError(f"{path}: cut off, no END DESIGN")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")
    if with_nets and not nets:
        raise InputError(f"{path}: no NETS section")
    return components, nets


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def kind_by_name(name, master, lef):
    cell = lef[master]
    if cell["class"] == "CORE" and cell["subclass"] == "SPACER":
        return "fill"
    if cell["class"] == "CORE" and cell["subclass"] in ("WELLTAP", "ENDCAP"):
        return "taps"
    if cell["class"] == "CORE" and cell["subclass"] in ("TIEHIGH", "TIELOW"):
        return "tie cells"
    for pattern, kind in NAME_KINDS:
        if pattern.search(name):
            return kind
    return None


def attribute_stage(stage, added, components, lef, placement_stage):
    kinds = {}
    first_slew_repair = min((int(SLEW_REPAIR.match(name).group(2)) for name in added if SLEW_REPAIR.match(name)),
                            default=None)
    for name in added:
        master = components[name]
        if lef[master]["class"] == "BLOCK":
            raise AttributionError(f"{stage}: macro {name} ({master}) is not in the synthesized netlist")
        kind = kind_by_name(name, master, lef)
        if kind is None:
            raise AttributionError(f"{stage}: cannot attribute {name} ({master})")

        # Tell placement's buffers from setup repair's by their number
        # Timing-driven global placement runs ahead of the stage's slew
        # repair and setup repair after it, and both name buffers from one
        # counter.
        match = REBUFFER.match(name)
        if match and stage == placement_stage:
            if first_slew_repair is None or int(match.group(1)) < first_slew_repair:
                kind = "placement buffers"
        kinds[name] = kind
    return kinds


def count_format(value):
    return f"{value:,}" if value else "."


def area_format(value):
    return f"{value:,.1f}" if abs(value) >= 0.05 else "."


def simple_table(headers, rows, left=1):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        out = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            out.append(str(cell).ljust(width) if index < left else str(cell).rjust(width))
        return "  ".join(out).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage's DEF, in the flow's order")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells and macros")
    parser.add_argument("--placement-stage", default="place")
    args = parser.parse_args()

    try:
        stages = []
        for entry in args.stage:
            stage, separator, path = entry.partition("=")
            if not separator or not stage or not path:
                raise InputError(f"--stage takes NAME=DEF, not '{entry}'")
            stages.append((stage, path))

        # Read cell sizes and the synthesized netlist
        lef = read_lef(args.lef)
        print(f"cell growth: {args.level}: read {len(lef)} cell views from {len(args.lef)} LEF files")
        synthesized, scan_out_drivers = read_netlist(args.netlist)
        unknown = sorted({master for master in synthesized.values() if master not in lef})
        if unknown:
            raise InputError(f"{args.netlist}: no LEF view of {', '.join(unknown[:5])}")
        macros = {name for name, master in synthesized.items() if lef[master]["class"] == "BLOCK"}
        synthesized_cells = len(synthesized) - len(macros)
        synthesized_area = sum(lef[master]["area"] for name, master in synthesized.items() if name not in macros)
        print(f"cell growth: {args.level}: synthesized {len(synthesized):,} instances, "
              f"{synthesized_cells:,} cells ({synthesized_area:,.1f} um2) and {len(macros)} macros")

        # Read every stage's components
        layouts = []
        for index, (stage, path) in enumerate(stages):
            components, nets = read_def(path, with_nets=index == len(stages) - 1)
            unknown = sorted({master for master in components.values() if master not in lef})
            if unknown:
                raise InputError(f"{path}: no LEF view of {', '.join(unknown[:5])}")
            layouts.append((stage, components))
            last_nets = nets
            print(f"cell growth: {args.level}: {stage}: {len(components):,} components in {path}")
    except (OSError, InputError) as error:
        print(f"FAIL unreadable input: {error}")
        return 2

    # Follow each cell from the netlist through the stages
    kind_of = {name: ("scan" if name in scan_out_drivers else "synthesized logic") for name in synthesized}
    added = defaultdict(Counter)
    removed = defaultdict(Counter)
    added_area = defaultdict(Counter)
    resized = defaultdict(Counter)
    resized_vt = defaultdict(Counter)
    resized_area = defaultdict(Counter)
    previous = synthesized
    try:
        for stage, components in layouts:
            new_names = [name for name in components if name not in previous]
            kind_of.update(attribute_stage(stage, new_names, components, lef, args.placement_stage))
            for name in new_names:
                added[stage][kind_of[name]] += 1
                added_area[stage][kind_of[name]] += lef[components[name]]["area"]
            for name, master in previous.items():
                if name not in components:
                    removed[stage][kind_of[name]] += 1
                    added_area[stage][kind_of[name]] -= lef[master]["area"]
                    continue
                new_master = components[name]
                if new_master == master:
                    continue

                # A flop swapped for its scan twin counts as scan, every other change as sizing
                if re.match(r"^DFFHQNx\d", master) and re.match(r"^SDFHx\d", new_master):
                    kind = "scan"
                elif lef[master]["class"] == "BLOCK" or lef[new_master]["class"] == "BLOCK":
                    raise AttributionError(f"{stage}: macro {name} changed from {master} to {new_master}")
                else:
                    kind = kind_of[name]
                resized[stage][kind] += 1
                if base_cell(master) == base_cell(new_master):
                    resized_vt[stage][kind] += 1
                resized_area[stage][kind] += lef[new_master]["area"] - lef[master]["area"]
            print(f"cell growth: {args.level}: {stage}: {len(new_names):,} added, "
                  f"{sum(removed[stage].values()):,} removed, {sum(resized[stage].values()):,} resized")
            previous = components
    except AttributionError as error:
        print(f"FAIL {error}")
        return 1

    # Cells and area by kind in the last stage
    final_stage, final = layouts[-1]
    routed = Counter()
    routed_area = Counter()
    for name, master in final.items():
        if name in macros:
            continue
        routed[kind_of[name]] += 1
        routed_area[kind_of[name]] += lef[master]["area"]
    logic = sum(count for kind, count in routed.items() if kind not in ("taps", "fill"))
    logic_area = sum(area for kind, area in routed_area.items() if kind not in ("taps", "fill"))
    missing = [name for name in macros if name not in final]
    if missing:
        print(f"FAIL {final_stage}: macros missing: {', '.join(sorted(missing)[:5])}")
        return 1

    # Stage table
    stage_names = [stage for stage, _ in layouts]
    rows = []
    for stage in stage_names:
        for kind in KINDS:
            if added[stage][kind] or removed[stage][kind] or resized[stage][kind]:
                rows.append([stage, kind, count_format(added[stage][kind]), count_format(removed[stage][kind]),
                             count_format(resized[stage][kind]), count_format(resized_vt[stage][kind]),
                             area_format(added_area[stage][kind] + resized_area[stage][kind])])
    print()
    print(f"{args.level}: cells added, removed and resized by stage")
    print()
    print(simple_table(["Stage", "Kind", "Added", "Removed", "Resized", "Vt only", "Area um2"], rows, left=2))

    # Kind table
    # Scan swaps change the area of synthesized flops, so their part of the
    # flops' growth in area is shown on the scan row.
    swaps = sum(resized[stage]["scan"] for stage in stage_names)
    swap_area = sum(resized_area[stage]["scan"] for stage in stage_names)
    start = Counter()
    start_area = Counter()
    for name, master in synthesized.items():
        if name not in macros:
            start[kind_of[name]] += 1
            start_area[kind_of[name]] += lef[master]["area"]
    growth = logic - synthesized_cells
    rows = [["synthesis", count_format(synthesized_cells), ".", area_format(synthesized_area), "."]]
    for kind in KINDS:
        if not (routed[kind] or start[kind]):
            continue
        area_growth = routed_area[kind] - start_area[kind]
        label = kind
        if kind == "synthesized logic":
            area_growth -= swap_area
        if kind == "scan":
            area_growth += swap_area
            label = f"scan ({swaps:,} swaps)"
        if kind in ("taps", "fill"):
            rows.append([label, count_format(routed[kind]), ".", area_format(routed_area[kind]), "."])
            continue
        rows.append([label, count_format(routed[kind]), f"{routed[kind] - start[kind]:+,}",
                     area_format(routed_area[kind]), f"{area_growth:+,.1f}"])
        if kind == "hold repair":
            rows.append([f"{final_stage} without taps and fill", count_format(logic), f"{growth:+,}",
                         area_format(logic_area), f"{logic_area - synthesized_area:+,.1f}"])
    print()
    print(f"{args.level}: cells by kind in {final_stage}, against synthesis")
    print()
    print(simple_table(["Kind", "Cells", "Growth", "Area um2", "Growth um2"], rows))

    # Hold repair by where each chain of hold cells starts and ends
    # A chain starts at the first driver behind it that is not a buffer or
    # an inverter, and ends on the pins that its last cell drives.
    pins_of = defaultdict(dict)
    for net, pins in last_nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                pins_of[inst][pin] = net

    def driver(net):
        pins = last_nets.get(net, [])
        for inst, pin in pins:
            if inst != "PIN" and inst in final and pin in lef[final[inst]]["outputs"]:
                return inst
        return "PIN" if any(inst == "PIN" for inst, _ in pins) else None

    def chain_start(cell):
        net = pins_of[cell].get("A")
        for _ in range(1000):
            source = driver(net)
            if source is None:
                return "no driver"
            if source == "PIN":
                return "input port"
            master = final[source]
            if kind_of.get(source) == "hold repair" or re.match(r"^(BUF|INV)", master):
                net = pins_of[source].get("A")
                continue
            if lef[master]["class"] == "BLOCK":
                return f"{master} output"
            if re.match(r"^(SDFH|DFF)", master):
                return "flop"
            return "logic"
        return "no driver"

    def chain_end(cell):
        reached = set()
        pending = [cell]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in last_nets.get(pins_of[current].get("Y"), []):
                if inst == current:
                    continue
                if inst == "PIN":
                    reached.add("output port")
                elif kind_of.get(inst) == "hold repair":
                    pending.append(inst)
                elif lef[final[inst]]["class"] == "BLOCK":
                    reached.add(f"{final[inst]} input")
                elif re.match(r"^(SDFH|DFF)", final[inst]):
                    reached.add(f"flop {pin}")
                else:
                    reached.add("logic")
        order = sorted(reached, key=lambda item: (not item.endswith(" input"), item != "flop SI", item))
        return order[0] if order else "no load"

    chains = Counter()
    for name, master in final.items():
        if kind_of.get(name) == "hold repair":
            chains[(chain_start(name), chain_end(name))] += 1
    total = sum(chains.values())
    rows = [[start, end, count_format(count), f"{100.0 * count / total:.0f}%"]
            for (start, end), count in sorted(chains.items(), key=lambda item: (-item[1], item[0]))]
    if rows:
        print()
        print(f"{args.level}: hold repair cells by where their chain starts and ends, in {final_stage}")
        print()
        print(simple_table(["Chain starts at", "Chain ends on", "Cells", "Share"], rows, left=2))

    # Check that the sums close
    expected = synthesized_cells + sum(sum(added[stage].values()) - sum(removed[stage].values())
                                       for stage in stage_names)
    expected -= sum(routed[kind] for kind in ("taps", "fill"))
    if expected != logic:
        print(f"FAIL cells do not add up: {expected:,} from the stages, {logic:,} in {final_stage}")
        return 1
    print()
    print(f"cell growth: {args.level}: {synthesized_cells:,} synthesized cells to {logic:,} in {final_stage} "
          f"without taps and fill ({growth:+,}, {100.0 * growth / synthesized_cells:+.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
