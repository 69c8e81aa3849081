#!/usr/bin/env python3
# Scan shift simulation

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

CHAIN_HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$")
MODULE_HEADER = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)


class CheckError(Exception):
    pass


class Chain:
    def __init__(self, bit, clock, length, flops):
        self.bit = bit
        self.clock = clock
        self.length = length
        self.flops = flops
        self.inverts = 0


def log(message):
    print(f"scan-shift: {message}", flush=True)


# Read the chains of a scan_chains.rpt by scan_in bit
def read_report(path):
    if not path.is_file():
        raise CheckError(f"no chain report at {path}")
    chains = {}
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            index, clock, length, bit_in, bit_out = header.groups()
            if bit_in != bit_out:
                raise CheckError(f"{path}:{number}: chain {index} runs from scan_in[{bit_in}] to scan_out[{bit_out}]")
            bit = int(bit_in)
            if bit in chains:
                raise CheckError(f"{path}:{number}: scan_in[{bit}] is listed twice")
            chain = Chain(bit, clock, int(length), [])
            chains[bit] = chain
        elif line.startswith("  ") and chain is not None:
            chain.flops.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains.values():
        if len(chain.flops) != chain.length:
            raise CheckError(f"{path}: scan_in[{chain.bit}] has length {chain.length} but lists {len(chain.flops)} flops")
    return chains


# Map each instance of a flat netlist to its cell and pins
def read_instances(path):
    if not path.is_file():
        raise CheckError(f"no netlist at {path}")
    instances = {}
    for statement in path.read_text().split(";"):
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances[match.group(2).lstrip("\\")] = (match.group(1), match.group(3))
    return instances


# Count inverting flops per chain
def set_parity(chains, instances, netlist):
    for chain in chains.values():
        inverting = 0
        for flop in chain.flops:
            if flop not in instances:
                raise CheckError(f"scan_in[{chain.bit}]: {flop} is not in {netlist}")
            cell, pins = instances[flop]
            if ".QN(" in pins:
                inverting += 1
            elif ".Q(" not in pins:
                raise CheckError(f"scan_in[{chain.bit}]: {flop} ({cell}) has neither Q nor QN")
        chain.inverts = inverting % 2


# Wrap the RVT models for the LVT and SLVT cells in use
# The kit ships behavioural models for RVT only, and the Vt flavours share
# their function and pins.
def cell_wrappers(netlists, cell_dir, out_path):
    ports = {}
    for model in sorted(cell_dir.glob("asap7sc7p5t_*_RVT_*.v")):
        text = model.read_text()
        for header in MODULE_HEADER.finditer(text):
            body = text[header.end():text.index("endmodule", header.end())]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for name in names.split(","):
                    directions[name.strip()] = direction
            ports[header.group(1)] = [(port.strip(), directions[port.strip()]) for port in header.group(2).split(",")]
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", netlist.read_text(), re.M))
    lines = ["`timescale 1ns/10ps", ""]
    for cell in sorted(used):
        rvt = re.sub(r"_(L|SL)$", "_R", cell)
        if rvt not in ports:
            raise CheckError(f"no model for {cell} ({rvt}) in {cell_dir}")
        pins = ports[rvt]
        lines.append(f"module {cell} ({', '.join(pin for pin, _ in pins)});")
        lines += [f"  {direction} {pin};" for pin, direction in pins]
        lines += [f"  {rvt} base ({', '.join(f'.{pin}({pin})' for pin, _ in pins)});", "endmodule", ""]
    out_path.write_text("\n".join(lines))
    return len(used)


# Expected length and inversion per scan port bit
def expected_chains(args):
    chains = read_report(args.report)
    set_parity(chains, read_instances(args.netlist), args.netlist)
    expected = {bit: (chain.length, chain.inverts) for bit, chain in chains.items()}
    if args.block_report:
        block = read_report(args.block_report)
        set_parity(block, read_instances(args.block_netlist), args.block_netlist)
        for base in args.block_bases:
            for bit, chain in block.items():
                if base + bit in expected:
                    raise CheckError(f"scan_in[{base + bit}] is claimed by the top and by a block")
                expected[base + bit] = (chain.length, chain.inverts)
    missing = sorted(set(range(args.ports)) - set(expected))
    if missing:
        raise CheckError(f"no chain for scan_in bits {missing}")
    extra = sorted(set(expected) - set(range(args.ports)))
    if extra:
        raise CheckError(f"chains on scan_in bits {extra}, beyond the {args.ports} ports")
    return expected


# Read the bits driven and seen after each shift, indexed by port bit
def read_trace(path, ports):
    if not path.is_file():
        raise CheckError(f"the simulation wrote no trace at {path}")
    driven = []
    seen = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or int(fields[0]) != len(driven) or len(fields[1]) != ports or len(fields[2]) != ports:
            raise CheckError(f"{path}:{number}: unparsed trace line: {line}")
        driven.append(fields[1][::-1].lower())
        seen.append(fields[2][::-1].lower())
    return driven, seen


def flip(value, inverts):
    if value not in "01" or not inverts:
        return value
    return "1" if value == "0" else "0"


# Find the shift count and inversion under which scan_out repeats scan_in
def measure(driven, seen, bit, pattern_bits):
    shifts = len(seen)
    for delay in range(1, shifts - pattern_bits + 1):
        for inverts in (0, 1):
            if all(seen[n][bit] in "01" and seen[n][bit] == flip(driven[n - delay][bit], inverts)
                   for n in range(delay, shifts)):
                return delay, inverts
    return None


# Run one shift simulation and return the failing chains
def simulate(args, work, expected, netlists, label):
    work.mkdir(parents=True, exist_ok=True)
    chains_path = work / "chains.txt"
    chains_path.write_text("".join(f"{bit} {length} {inverts}\n" for bit, (length, inverts) in sorted(expected.items())))
    wrapper_path = work / "cell_vt_variants.v"
    variants = cell_wrappers(netlists, args.cells, wrapper_path)

    # List cell models, macros, netlists and bench
    cell_models = sorted(args.cells.glob("asap7sc7p5t_*_RVT_*.v")) + [args.cells / "empty.v"]
    sources = cell_models + [wrapper_path] + args.models + netlists + args.bench
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing source {source}")
    file_list = work / "files.f"
    file_list.write_text("".join(f"{source.resolve()}\n" for source in sources))

    trace_path = work / "trace.txt"
    trace_path.unlink(missing_ok=True)
    command = shlex.split(args.simulator) + [str(file_list.resolve()), f"+chains={chains_path.resolve()}",
                                             f"+trace={trace_path.resolve()}", f"+pattern_bits={args.pattern_bits}"]
    longest = max(length for length, _ in expected.values())
    log(f"{label}: {len(expected)} chains, longest {longest}, {variants} Vt variants of kit cells")
    log(f"{label}: {' '.join(command)}")
    start = time.monotonic()
    with open(work / "sim.log", "w") as sim_log:
        try:
            status = subprocess.run(command, stdout=sim_log, stderr=subprocess.STDOUT, cwd=work).returncode
        except OSError as error:
            raise CheckError(f"cannot start the simulator: {error}")
    log(f"{label}: simulation ended with status {status} after {time.monotonic() - start:.0f} s (log {work / 'sim.log'})")

    # Judge each chain on the trace
    if status != 0:
        for line in (work / "sim.log").read_text(errors="replace").splitlines()[-15:]:
            print(f"    {line}")
    driven, seen = read_trace(trace_path, args.ports)
    failures = []
    for bit, (length, inverts) in sorted(expected.items()):
        result = measure(driven, seen, bit, args.pattern_bits)
        expect = f"{length} shifts, {'inverting' if inverts else 'not inverting'}"
        if result == (length, inverts):
            log(f"{label}: chain scan_in[{bit}] PASS {expect}")
            continue
        if result is None:
            found = "scan_out never repeats scan_in"
        else:
            found = f"{result[0]} shifts, {'inverting' if result[1] else 'not inverting'}"
        log(f"{label}: chain scan_in[{bit}] FAIL expected {expect}, found {found}")
        failures.append(bit)
    if status != 0:
        log(f"{label}: FAIL the simulator exited with status {status}")
        failures.append("simulator")
    return failures


def run_check(args, work, label):
    expected = expected_chains(args)
    netlists = [args.netlist] + ([args.block_netlist] if args.block_netlist else [])
    return simulate(args, work, expected, netlists, label)


# Run the check on three bad inputs and expect each to fail
def self_check(args):
    work = args.work / "bad"
    work.mkdir(parents=True, exist_ok=True)
    chains = read_report(args.report)
    first = chains[min(chains)]
    outcomes = []

    # Point the check at a report that does not exist
    missing = argparse.Namespace(**vars(args))
    missing.report = work / "missing" / "scan_chains.rpt"
    try:
        run_check(missing, work / "missing", "bad: missing report")
        outcomes.append(("missing report", False))
    except CheckError as error:
        log(f"bad: missing report: {error}")
        outcomes.append(("missing report", True))

    # Drop the middle flop of the first chain from the report
    dropped = first.flops[len(first.flops) // 2]
    lines = args.report.read_text().splitlines()
    header = next(i for i, line in enumerate(lines) if CHAIN_HEADER.match(line) and int(CHAIN_HEADER.match(line).group(4)) == first.bit)
    lines[header] = lines[header].replace(f"length {first.length} ", f"length {first.length - 1} ")
    position = header + 1 + len(first.flops) // 2
    del lines[position]
    short_report = work / "dropped_flop" / "scan_chains.rpt"
    short_report.parent.mkdir(parents=True, exist_ok=True)
    short_report.write_text("\n".join(lines) + "\n")
    log(f"bad: report without {dropped} in scan_in[{first.bit}]")
    short = argparse.Namespace(**vars(args))
    short.report = short_report
    failures = run_check(short, work / "dropped_flop", "bad: dropped flop")
    outcomes.append(("dropped flop", first.bit in failures))

    # Swap the SI pins of two flops a third and two thirds along the first chain
    text = args.netlist.read_text()
    swapped = []
    for flop in (first.flops[first.length // 3], first.flops[2 * first.length // 3]):
        escaped = re.escape("\\" + flop) if re.search(r"[^\w]", flop) else re.escape(flop)
        match = re.search(escaped + r"\s*\((?:[^;]*?)\.SI\(([^()]*)\)", text)
        if not match:
            raise CheckError(f"no SI pin on {flop} in {args.netlist}")
        swapped.append((match.start(1), match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(swapped)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    swap_netlist = work / "swapped_si" / args.netlist.name
    swap_netlist.parent.mkdir(parents=True, exist_ok=True)
    swap_netlist.write_text(text)
    log(f"bad: netlist with the SI nets {net_a} and {net_b} swapped in scan_in[{first.bit}]")
    swap = argparse.Namespace(**vars(args))
    swap.netlist = swap_netlist
    failures = run_check(swap, work / "swapped_si", "bad: swapped SI")
    outcomes.append(("swapped SI", first.bit in failures))

    for name, failed in outcomes:
        log(f"bad input {name}: {'failed as expected' if failed else 'MISSED'}")
    return 0 if all(failed for _, failed in outcomes) else 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True, help="scan_chains.rpt of the netlist")
    parser.add_argument("--ports", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--block-netlist", type=pathlib.Path, help="netlist of a hardened block instantiated by the top")
    parser.add_argument("--block-report", type=pathlib.Path)
    parser.add_argument("--block-bases", type=int, nargs="*", default=[], help="first top scan bit of each block instance")
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", type=pathlib.Path, nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, to be followed by a file list")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--pattern-bits", type=int, default=64)
    parser.add_argument("--self-check", action="store_true", help="run bad inputs and expect each to fail")
    args = parser.parse_args()
    if bool(args.block_netlist) != bool(args.block_report):
        parser.error("--block-netlist and --block-report go together")

    try:
        if args.self_check:
            return self_check(args)
        failures = run_check(args, args.work, args.netlist.parent.name)
    except CheckError as error:
        log(f"FAIL {error}")
        return 2
    if failures:
        log(f"FAIL {len(failures)} of the checks missed: {failures}")
        return 1
    log("PASS every chain shifted its pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
