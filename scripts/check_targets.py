#!/usr/bin/env python3
"""Floorplan and scan target check for the top and the bank partition."""

import argparse
import glob
import os
import re
import sys

TOLERANCE_UM = 0.5
SLVT_LIMIT_PCT = 35.0
CHANNEL_LIMIT_UM = 12.0
MIN_KEEPOUT_UM = 1.0
BANK_UTILIZATION_PCT = 53.0
BANK_UTILIZATION_BAND_PCT = 1.0
TOP_LAYER = {"top": "M7", "bank": "M6"}
BANK_NAMES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
BANK_MEMORY_PORTS = {
    "miss_offer", "wb_offer", "mem_grant", "mem_grant_write", "mem_grant_owner",
    "mem_flit_valid", "mem_flit", "fill_valid", "fill_entry", "fill_data", "fill_last",
    "fill_error", "wb_done_valid", "wb_done_entry", "wb_done_error", "mem_abort"}
TOP_CORE_CHAINS = [0, 1, 2, 3]
TOP_MEM_CHAINS = [4]
BANK_CHAINS = 4
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


# LEF reading

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.obstructed = set()


SITES = {}


def read_lef(path, masters):
    if not os.path.isfile(path):
        raise CheckError(f"can't read LEF {path}")
    master = None
    pin = None
    in_obs = False
    site = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "SITE" and master is None:
                site = words[1]
            elif head == "SIZE" and site is not None:
                SITES[site] = (float(words[1]), float(words[3]))
                site = None
            elif head == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif head == "CLASS" and pin is None and not in_obs:
                master.kind = " ".join(w for w in words[1:] if w != ";")
            elif head == "SIZE" and pin is None:
                try:
                    master.width = float(words[1])
                    master.height = float(words[3])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unreadable SIZE line")
            elif head == "PIN":
                pin = words[1]
                master.pins[pin] = ""
            elif head == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif head == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif head == "OBS":
                in_obs = True
            elif head == "LAYER" and in_obs:
                master.obstructed.add(words[1])
            elif head == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif head == "END" and len(words) > 1 and words[1] == master.name:
                if master.width <= 0 or master.height <= 0:
                    raise CheckError(f"{path}: macro {master.name} has no size")
                master = None


# DEF reading

class Design:
    def __init__(self):
        self.units = 0
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.net_layers = set()
        self.blockages = []


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"can't read DEF {path}")
    tokens = tokens_of(path)
    if tokens[-2:] != ["END", "DESIGN"]:
        raise CheckError(f"{path} does not end with END DESIGN, so it is cut off")
    design = Design()
    at = 0
    count = len(tokens)

    def statement(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        if end == count:
            raise CheckError(f"{path}: statement at token {start} never ends")
        return tokens[start:end], end + 1

    def points(words):
        values = []
        index = 0
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                values.append((x, y))
                index += 4
            else:
                index += 1
        return values

    def number(text, what):
        try:
            return float(text) / design.units
        except (ValueError, ZeroDivisionError):
            raise CheckError(f"{path}: unreadable {what} '{text}'")

    while at < count:
        word = tokens[at]
        if word == "UNITS":
            words, at = statement(at)
            design.units = int(words[3])
        elif word == "DIEAREA":
            words, at = statement(at)
            design.die = [(number(x, "die point"), number(y, "die point")) for x, y in points(words)]
        elif word == "ROW":
            words, at = statement(at)
            try:
                x, y = number(words[3], "row x"), number(words[4], "row y")
                sites = int(words[7])
                lines = int(words[9])
                step = number(words[11], "row step") if len(words) > 11 else 0.0
            except (IndexError, ValueError):
                raise CheckError(f"{path}: unreadable ROW {' '.join(words[:4])}")
            design.rows.append((words[2], x, y, sites, lines, step))
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and tokens[at + 2] == ";":
            section = word
            at += 3
            while tokens[at] != "END":
                words, at = statement(at)
                if section == "COMPONENTS":
                    read_component(design, words, number)
                elif section == "PINS":
                    read_pin(design, words, number)
                elif section == "NETS":
                    read_net(design, words)
                elif section == "SPECIALNETS":
                    for index, item in enumerate(words):
                        if item in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                            design.special_layers.add(words[index + 1])
                elif section == "BLOCKAGES":
                    design.blockages.append(words)
            at += 2
        else:
            at += 1
    if design.units == 0:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if len(design.die) < 2:
        raise CheckError(f"{path}: no DIEAREA")
    if len(design.die) == 2:
        (x0, y0), (x1, y1) = design.die
        design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return design


def read_component(design, words, number):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"unreadable component {' '.join(words[:3])}")
    name = words[1].replace("\\", "")
    master = words[2]
    place = None
    for index, item in enumerate(words):
        if item in ("PLACED", "FIXED", "COVER", "FIRM") and index + 6 <= len(words):
            place = (number(words[index + 2], "component x"), number(words[index + 3], "component y"),
                     words[index + 5])
    design.components[name] = (master, place)


def read_pin(design, words, number):
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"unreadable pin {' '.join(words[:3])}")
    name = words[1].replace("\\", "")
    layers = []
    place = None
    direction = ""
    for index, item in enumerate(words):
        if item == "LAYER":
            layers.append(words[index + 1])
        elif item == "DIRECTION":
            direction = words[index + 1]
        elif item in ("PLACED", "FIXED", "COVER") and index + 6 <= len(words):
            place = (number(words[index + 2], "pin x"), number(words[index + 3], "pin y"))
    design.pins[name] = {"layers": layers, "place": place, "direction": direction}


def read_net(design, words):
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"unreadable net {' '.join(words[:3])}")
    name = words[1]
    members = []
    index = 2
    while index < len(words) and words[index] == "(":
        members.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index += 4
    for position, item in enumerate(words):
        if item in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
            design.net_layers.add(words[position + 1])
    design.nets[name] = members


# Geometry

def bbox(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def polygon_area(points):
    total = 0.0
    for k in range(len(points)):
        x0, y0 = points[k]
        x1, y1 = points[(k + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def edges_of(points):
    for k in range(len(points)):
        yield points[k], points[(k + 1) % len(points)]


def box_of(design, masters, name):
    master_name, place = design.components[name]
    if place is None:
        raise CheckError(f"component {name} is not placed")
    master = masters.get(master_name)
    if master is None:
        raise CheckError(f"no LEF for {master_name} (component {name})")
    x, y, orient = place
    width, height = master.width, master.height
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bus_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


# Checks shared by both levels

def check_utilization(report, level, design, masters, netlist):
    macro_area = 0.0
    row_area = 0.0
    for name, (master_name, _) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"no LEF for {master_name} (component {name})")
        if master.kind.startswith("BLOCK"):
            macro_area += master.width * master.height
    for row in design.rows:
        row_area += row[3] * row[4] * site_of(row[0])[0] * site_of(row[0])[1]
    if level == "bank":
        xs = []
        for row in design.rows:
            width, height = site_of(row[0])
            xs.append((row[1], row[2], row[1] + row[3] * width, row[2] + height))
        for name, (master_name, _) in design.components.items():
            if masters[master_name].kind.startswith("BLOCK"):
                xs.append(box_of(design, masters, name))
        if not xs:
            raise CheckError("bank DEF has no rows or macros")
        core_area = (max(b[2] for b in xs) - min(b[0] for b in xs)) * (max(b[3] for b in xs) - min(b[1] for b in xs))
    else:
        core_area = row_area + macro_area
    if netlist is None:
        if level == "bank":
            raise CheckError("bank utilization needs the synthesized netlist (--netlist)")
        report.result("utilization", True, f"top core {core_area:.0f} um2, macros {macro_area:.0f} um2 "
                      "(no target at the top)")
        return
    cell_area = 0.0
    cells = 0
    for master_name in netlist_masters(netlist):
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"no LEF for {master_name} in {netlist}")
        if master.kind.startswith("BLOCK"):
            continue
        cell_area += master.width * master.height
        cells += 1
    percent = 100.0 * (cell_area + macro_area) / core_area
    detail = (f"{cells} synthesized cells {cell_area:.0f} um2 + macros {macro_area:.0f} um2 "
              f"over core {core_area:.0f} um2 = {percent:.1f}%")
    if level == "bank":
        ok = abs(percent - BANK_UTILIZATION_PCT) <= BANK_UTILIZATION_BAND_PCT
        report.result("utilization", ok, f"{detail} (target {BANK_UTILIZATION_PCT:.0f} +- "
                      f"{BANK_UTILIZATION_BAND_PCT:.0f}%)")
    else:
        report.result("utilization", True, f"{detail} (no target at the top)")


def site_of(name):
    if name not in SITES:
        raise CheckError(f"no LEF SITE {name}")
    return SITES[name]


def netlist_masters(path):
    if not os.path.isfile(path):
        raise CheckError(f"can't read netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M)
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}
    masters = [m for m, _ in found if m not in skip]
    if not masters:
        raise CheckError(f"no cell instances in {path}")
    return masters


def check_keepouts(report, design, masters):
    rows = [(r[1], r[2], r[1] + r[3] * site_of(r[0])[0], r[2] + site_of(r[0])[1] * r[4]) for r in design.rows]
    if not rows:
        raise CheckError("DEF has no rows")
    cells = []
    for name, (master_name, place) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"no LEF for {master_name} (component {name})")
        if master.kind.startswith("CORE") and place is not None:
            cells.append((name, box_of(design, masters, name)))
    bad = []
    macros = 0
    for name, (master_name, _) in design.components.items():
        if not masters[master_name].kind.startswith("BLOCK"):
            continue
        macros += 1
        box = box_of(design, masters, name)
        grown = (box[0] - MIN_KEEPOUT_UM + 0.01, box[1] - MIN_KEEPOUT_UM + 0.01,
                 box[2] + MIN_KEEPOUT_UM - 0.01, box[3] + MIN_KEEPOUT_UM - 0.01)
        rows_in = sum(1 for row in rows if overlap(row, grown))
        cells_in = [cell for cell, cell_box in cells if overlap(cell_box, grown)]
        if rows_in or cells_in:
            bad.append(f"{name} ({rows_in} rows, {len(cells_in)} cells within {MIN_KEEPOUT_UM} um)")
    if macros == 0:
        raise CheckError("DEF has no macros")
    report.result("keep-outs", not bad, f"{macros} macros keep rows and cells {MIN_KEEPOUT_UM} um away"
                  if not bad else "; ".join(bad[:8]))


def check_layers(report, level, design, flow_scripts):
    limit = TOP_LAYER[level]
    limit_number = int(limit[1:])
    settings = []
    for script in flow_scripts:
        if not os.path.isfile(script):
            raise CheckError(f"can't read flow script {script}")
        with open(script) as handle:
            for line in handle:
                found = re.search(r"set_routing_layers\b.*-signal\s+(M\d+)-(M\d+)", line)
                if found:
                    settings.append((script, found.group(1), found.group(2)))
    if not settings:
        raise CheckError("no set_routing_layers -signal in the flow scripts")
    bad = [f"{os.path.basename(s)} sets {low}-{high}" for s, low, high in settings
           if int(high[1:]) != limit_number or low not in ("M1", "M2")]
    report.result("routing layers (flow)", not bad,
                  f"signal layers up to {limit} in {len(settings)} settings" if not bad else "; ".join(bad))
    used = set()
    for pin in design.pins.values():
        used.update(pin["layers"])
    used |= design.net_layers | design.special_layers
    metal = sorted((layer for layer in used if re.fullmatch(r"M\d+", layer)), key=lambda l: int(l[1:]))
    over = [layer for layer in metal if int(layer[1:]) > limit_number]
    report.result("routing layers (layout)", not over,
                  f"pins and wires use {', '.join(metal) or 'no metal'} (limit {limit})" if not over
                  else f"layers above {limit}: {', '.join(over)}")


def check_slvt(report, design, masters):
    logic = 0
    slvt = 0
    for name, (master_name, _) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            raise CheckError(f"no LEF for {master_name} (component {name})")
        if master.kind != "CORE":
            continue
        logic += 1
        if master_name.endswith("_ASAP7_75t_SL"):
            slvt += 1
    if logic == 0:
        raise CheckError("DEF has no standard cells")
    percent = 100.0 * slvt / logic
    report.result("SLVT share", percent <= SLVT_LIMIT_PCT,
                  f"{slvt} of {logic} cells SLVT = {percent:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")


def pin_edge(design, name, edges):
    pin = design.pins.get(name)
    if pin is None:
        raise CheckError(f"no port {name} in the DEF")
    if pin["place"] is None:
        return None, None
    x, y = pin["place"]
    for edge_name, ((x0, y0), (x1, y1)) in edges.items():
        if abs(x0 - x1) < 1e-6 and abs(x - x0) <= TOLERANCE_UM and min(y0, y1) - TOLERANCE_UM <= y <= max(y0, y1) + TOLERANCE_UM:
            return edge_name, (x, y)
        if abs(y0 - y1) < 1e-6 and abs(y - y0) <= TOLERANCE_UM and min(x0, x1) - TOLERANCE_UM <= x <= max(x0, x1) + TOLERANCE_UM:
            return edge_name, (x, y)
    return "inside", (x, y)


# Scan chains

BUFFER_PREFIXES = ("BUF", "INV", "HB")


def connectivity(design):
    pin_net = {}
    for net, members in design.nets.items():
        for member in members:
            pin_net[member] = net
    return pin_net


def sinks_through_buffers(design, pin_net, net):
    """Pins that a net reaches, looking through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for comp, pin in design.nets.get(current, []):
            master = design.components.get(comp, ("", None))[0]
            if comp != "PIN" and pin == "A" and master.startswith(BUFFER_PREFIXES):
                queue.append(pin_net.get((comp, "Y")))
            else:
                found.append((comp, pin))
    return found


def trace_chains(design, masters, scan_ins, scan_outs):
    pin_net = connectivity(design)

    def driver(net):
        for comp, pin in design.nets.get(net, []):
            if comp == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = masters.get(design.components.get(comp, ("", None))[0])
            if master and master.pins.get(pin) == "OUTPUT":
                return (comp, pin)
        return None

    def clock_root(comp):
        net = pin_net.get((comp, "CLK"))
        for _ in range(64):
            source = driver(net) if net is not None else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = design.components[source[0]][0]
            net = pin_net.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    chains = []
    for scan_in, scan_out in zip(scan_ins, scan_outs):
        net = pin_net.get(("PIN", scan_in))
        flops = []
        seen = set()
        end = None
        fault = None
        while net is not None:
            sinks = sinks_through_buffers(design, pin_net, net)
            if ("PIN", scan_out) in sinks:
                end = scan_out
                break
            following = [comp for comp, pin in sinks
                         if pin == "SI" and design.components.get(comp, ("", None))[0].startswith("SDF")]
            if len(following) != 1:
                fault = f"{len(following)} scan inputs after {flops[-1] if flops else scan_in}"
                break
            flop = following[0]
            if flop in seen:
                fault = f"loop at {flop}"
                break
            seen.add(flop)
            flops.append(flop)
            master = masters[design.components[flop][0]]
            net = pin_net.get((flop, "QN" if "QN" in master.pins else "Q"))
        roots = {clock_root(flop) for flop in flops}
        chains.append({"in": scan_in, "out": scan_out, "flops": flops, "end": end, "roots": roots,
                       "fault": fault})
    return chains


def check_chains(report, design, masters, chain_ports):
    scan_flops = [n for n, (m, _) in design.components.items() if m.startswith("SDF")]
    if not design.nets:
        raise CheckError("DEF has no NETS section, so the chains can't be traced")
    chains = trace_chains(design, masters, [p[0] for p in chain_ports], [p[1] for p in chain_ports])
    covered = set()
    bad = []
    for chain, (_, _, domain) in zip(chains, chain_ports):
        covered.update(chain["flops"])
        roots = chain["roots"]
        detail = f"{chain['in']} -> {chain['out']}: {len(chain['flops'])} flops, clock {sorted(r or '?' for r in roots)}"
        print(f"  chain {detail}", flush=True)
        if chain["end"] is None:
            bad.append(f"{chain['in']} does not reach {chain['out']} ({chain['fault']})")
        elif not chain["flops"]:
            bad.append(f"{chain['in']} holds no flop")
        elif "sync_stage1" in chain["flops"][-1]:
            bad.append(f"{chain['in']} ends on a synchronizer's first stage")
        elif roots != {domain}:
            bad.append(f"{chain['in']} crosses or leaves domain {domain}: {sorted(r or '?' for r in roots)}")
    missing = len(scan_flops) - len(covered)
    if missing:
        bad.append(f"{missing} of {len(scan_flops)} scan flops on no chain")
    report.result("scan chains", not bad,
                  f"{len(chains)} chains, {len(covered)} flops, no domain crossing" if not bad else "; ".join(bad[:8]))


# Top level

def check_top(report, args, design, masters):
    die = design.die
    if len(die) != 6:
        report.result("outline", False, f"die has {len(die)} corners, an L needs 6")
        raise CheckError("the top's outline is not an L, so its edges can't be named")
    x0, y0, x1, y1 = bbox(die)
    inner = [p for p in die if x0 < p[0] < x1 and y0 < p[1] < y1]
    if len(inner) != 1:
        raise CheckError("die polygon has no inner corner")
    notch_x, notch_y = inner[0]
    notch_se = any(abs(p[0] - x1) < 1e-6 and abs(p[1] - notch_y) < 1e-6 for p in die) and \
        any(abs(p[0] - notch_x) < 1e-6 and abs(p[1] - y0) < 1e-6 for p in die)
    cut = (x1 - notch_x) * (notch_y - y0) / ((x1 - x0) * (y1 - y0))
    report.result("outline", notch_se and 0.2 <= cut <= 0.3,
                  f"L of {x1 - x0:.1f} x {y1 - y0:.1f} um, southeast notch from ({notch_x:.1f}, {notch_y:.1f}), "
                  f"{100 * cut:.0f}% of the box cut away")
    edges = {"west": ((x0, y0), (x0, y1)), "north": ((x0, y1), (x1, y1)),
             "notch_north": ((notch_x, notch_y), (x1, notch_y)), "notch_west": ((notch_x, y0), (notch_x, notch_y)),
             "south": ((x0, y0), (notch_x, y0)), "east": ((x1, notch_y), (x1, y1))}

    # Banks and channels
    banks = {}
    for name in BANK_NAMES:
        if name not in design.components:
            raise CheckError(f"no {name} in the DEF")
        banks[name] = box_of(design, masters, name)
    orients = {name: ORIENT_NAMES.get(design.components[name][1][2], "?") for name in BANK_NAMES}
    report.result("bank orientation", all(o == "R0" for o in orients.values()),
                  ", ".join(f"{n} {o}" for n, o in orients.items()))
    gaps = []
    for a in BANK_NAMES:
        for b in BANK_NAMES:
            if a >= b:
                continue
            box_a, box_b = banks[a], banks[b]
            span_y = min(box_a[3], box_b[3]) - max(box_a[1], box_b[1])
            span_x = min(box_a[2], box_b[2]) - max(box_a[0], box_b[0])
            if span_y > 0:
                gap = max(box_b[0] - box_a[2], box_a[0] - box_b[2])
            elif span_x > 0:
                gap = max(box_b[1] - box_a[3], box_a[1] - box_b[3])
            else:
                continue
            between = [c for c in BANK_NAMES if c not in (a, b) and overlap(
                banks[c], (min(box_a[0], box_b[0]), min(box_a[1], box_b[1]), max(box_a[2], box_b[2]), max(box_a[3], box_b[3])))]
            if not between:
                gaps.append((a, b, gap))
    bad = [f"{a}-{b} {g:.2f} um" for a, b, g in gaps if not 0 < g <= CHANNEL_LIMIT_UM]
    report.result("channels", bool(gaps) and not bad,
                  ", ".join(f"{a}-{b} {g:.2f}" for a, b, g in gaps) + f" um (limit {CHANNEL_LIMIT_UM:.0f})"
                  if not bad else "; ".join(bad))
    band_bottom = max(box[3] for box in banks.values())
    south_top = min(box[1] for box in banks.values())
    in_notch = [n for n, (m, p) in design.components.items()
                if p is not None and masters[m].kind.startswith("BLOCK")
                and overlap(box_of(design, masters, n), (notch_x, y0, x1, notch_y))]
    report.result("notch kept clear", not in_notch, "no macro in the notch" if not in_notch else ", ".join(in_notch))

    # Pin sides
    groups = {"north": [], "notch_north": [], "notch_west": [], "west": []}
    for name in design.pins:
        base = bus_base(name)
        if base.startswith(("req_", "rsp_")):
            groups["north"].append(name)
        elif base.startswith(("axi_aw", "axi_ar")):
            groups["notch_north"].append(name)
        elif base.startswith(("axi_w", "axi_r", "axi_b")):
            groups["notch_west"].append(name)
        elif base in ("core_clk", "mem_clk", "core_rst_n", "mem_rst_n", "scan_en", "scan_in", "scan_out"):
            groups["west"].append(name)
    for side, names in groups.items():
        if not names:
            raise CheckError(f"no ports found for the {side} edge")
        wrong = []
        for name in names:
            edge, _ = pin_edge(design, name, edges)
            if edge != side:
                wrong.append(f"{name} on {edge or 'no place'}")
        report.result(f"pins {side}", not wrong, f"{len(names)} ports" if not wrong
                      else f"{len(wrong)} of {len(names)} off the edge: {', '.join(wrong[:6])}")

    # Clock pins within their regions
    _, (_, core_y) = pin_edge(design, "core_clk", edges)
    _, (_, mem_y) = pin_edge(design, "mem_clk", edges)
    report.result("core_clk in the band", band_bottom <= core_y <= y1,
                  f"y {core_y:.1f} within {band_bottom:.1f} to {y1:.1f}")
    report.result("mem_clk in the south strip", y0 <= mem_y <= south_top,
                  f"y {mem_y:.1f} within {y0:.1f} to {south_top:.1f}")

    # Each port above its queue macro, in port order
    queues = {}
    for name, (master_name, place) in design.components.items():
        if master_name == "fakeregfile_64x64":
            found = re.search(r"port\D{0,3}([0-7])", name)
            if not found:
                raise CheckError(f"no port index in queue macro {name}")
            box = box_of(design, masters, name)
            queues[int(found.group(1))] = (box[0], box[2])
    if sorted(queues) != list(range(8)):
        raise CheckError(f"expected queue macros of ports 0 to 7, found {sorted(queues)}")
    bad = []
    previous = -1.0
    for port in range(8):
        xs = [design.pins[n]["place"][0] for n in groups["north"]
              if bus_index(n) // {"req_addr": 32, "req_wdata": 64, "rsp_data": 64, "req_wstrb": 8,
                                  "req_tag": 4, "rsp_tag": 4}.get(bus_base(n), 1) == port]
        if not xs:
            raise CheckError(f"no requester pins of port {port}")
        left, right = queues[port]
        if max(xs) < left or min(xs) > right:
            bad.append(f"port {port} pins {min(xs):.1f}-{max(xs):.1f} miss its queue at {left:.1f}-{right:.1f}")
        if min(xs) < previous:
            bad.append(f"port {port} pins overlap port {port - 1}")
        previous = max(xs)
    report.result("ports above their queues", not bad, "ports 0 to 7 in order, west to east" if not bad
                  else "; ".join(bad))

    check_keepouts(report, design, masters)
    check_layers(report, "top", design, args.flow_script)
    check_slvt(report, design, masters)
    check_utilization(report, "top", design, masters, args.netlist)
    if args.chains:
        ports = [(f"scan_in[{k}]", f"scan_out[{k}]", "core_clk") for k in TOP_CORE_CHAINS]
        ports += [(f"scan_in[{k}]", f"scan_out[{k}]", "mem_clk") for k in TOP_MEM_CHAINS]
        check_chains(report, design, masters, ports)
        check_bank_scan_ports(report, design)
    else:
        print("NOTE scan chains: not judged before stitching (no --chains)", flush=True)


def check_bank_scan_ports(report, design):
    pin_net = connectivity(design)
    bad = []
    for bank in range(4):
        for chain in range(BANK_CHAINS):
            bit = 5 + BANK_CHAINS * bank + chain
            inputs = sinks_through_buffers(design, pin_net, pin_net.get(("PIN", f"scan_in[{bit}]")))
            if (f"u_bank{bank}", f"scan_in[{chain}]") not in inputs:
                bad.append(f"scan_in[{bit}] not on u_bank{bank}/scan_in[{chain}]")
            outputs = sinks_through_buffers(design, pin_net, pin_net.get((f"u_bank{bank}", f"scan_out[{chain}]")))
            if ("PIN", f"scan_out[{bit}]") not in outputs:
                bad.append(f"u_bank{bank}/scan_out[{chain}] not on scan_out[{bit}]")
    report.result("bank scan ports", not bad, "scan_in and scan_out [20:5] reach the banks' chains"
                  if not bad else "; ".join(bad[:6]))


# Bank partition

def check_bank(report, args, design, masters):
    x0, y0, x1, y1 = bbox(design.die)
    if len(design.die) != 4:
        report.result("outline", False, f"bank die has {len(design.die)} corners")
    else:
        report.result("outline", True, f"rectangle {x1 - x0:.1f} x {y1 - y0:.1f} um")
    edges = {"north": ((x0, y1), (x1, y1)), "south": ((x0, y0), (x1, y0)),
             "west": ((x0, y0), (x0, y1)), "east": ((x1, y0), (x1, y1))}
    wrong = []
    for name in design.pins:
        if design.pins[name]["place"] is None and not design.pins[name]["layers"]:
            continue
        base = bus_base(name)
        if base in ("VDD", "VSS"):
            continue
        edge, place = pin_edge(design, name, edges)
        if base in BANK_MEMORY_PORTS:
            if edge != "south" or place[0] > (x0 + x1) / 2.0:
                wrong.append(f"{name} on {edge}")
        elif edge != "north":
            wrong.append(f"{name} on {edge}")
    report.result("pins", not wrong, f"{len(design.pins)} ports: memory side on the south edge's west half, "
                  "the rest north" if not wrong else f"{len(wrong)} misplaced: {', '.join(wrong[:6])}")

    # West data macros mirrored, east ones not
    data = [n for n, (m, _) in design.components.items() if m == "fakeram_256x128"]
    if len(data) != 4:
        raise CheckError(f"expected 4 fakeram_256x128, found {len(data)}")
    middle = (x0 + x1) / 2.0
    bad = []
    for name in data:
        box = box_of(design, masters, name)
        orient = ORIENT_NAMES.get(design.components[name][1][2], "?")
        west = (box[0] + box[2]) / 2.0 < middle
        if (west and orient != "MY") or (not west and orient != "R0"):
            bad.append(f"{name} {'west' if west else 'east'} {orient}")
    report.result("data macro orientation", not bad, "west pair MY, east pair R0" if not bad else "; ".join(bad))

    check_keepouts(report, design, masters)
    check_layers(report, "bank", design, args.flow_script)
    check_slvt(report, design, masters)
    check_utilization(report, "bank", design, masters, args.netlist)
    if args.chains:
        ports = [(f"scan_in[{k}]", f"scan_out[{k}]", "core_clk") for k in range(BANK_CHAINS)]
        check_chains(report, design, masters, ports)
    else:
        print("NOTE scan chains: not judged before stitching (no --chains)", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["top", "bank"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder (its lef/)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the bank's abstract")
    parser.add_argument("--bank-lef", help="the bank partition's LEF, for the top")
    parser.add_argument("--flow-script", action="append", required=True, help="flow Tcl that sets routing layers")
    parser.add_argument("--netlist", help="synthesized netlist, for utilization")
    parser.add_argument("--chains", action="store_true", help="judge the stitched scan chains")
    args = parser.parse_args()

    report = Report()
    try:
        masters = {}
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        if not lefs:
            raise CheckError(f"no cell LEFs under {args.platform}/lef")
        lefs += [os.path.join(args.platform, "lef", f"{m}.lef") for m in
                 ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram_32x46")]
        lefs += args.lef
        if args.level == "top":
            if not args.bank_lef:
                raise CheckError("the top needs --bank-lef")
            lefs.append(args.bank_lef)
        for path in lefs:
            read_lef(path, masters)
        print(f"Read {len(lefs)} LEF files, {len(masters)} masters", flush=True)
        design = read_def(args.def_file)
        print(f"Read {args.def_file}: {len(design.components)} components, {len(design.pins)} ports, "
              f"{len(design.nets)} nets", flush=True)
        if args.level == "top":
            check_top(report, args, design, masters)
        else:
            check_bank(report, args, design, masters)
    except CheckError as error:
        print(f"FAIL unreadable input: {error}", flush=True)
        return 2
    if report.passes + report.failures == 0:
        print("FAIL no check ran", flush=True)
        return 2
    print(f"{report.passes} passed, {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
