#!/usr/bin/env python3
# Equivalence job for a placed netlist

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    # Drop the ports from the header, their declarations and their assigns
    for port in ports:
        text = re.sub(r"^\s*%s,\n" % re.escape(port), "", text, flags=re.M)
        text = re.sub(r",\s*%s\s*\)" % re.escape(port), ")", text)
        text = re.sub(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*%s\s*;\n" % re.escape(port), "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\n" % re.escape(port), "", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--prove", default="eqcheck --config")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Prepare the folder, since eqcheck takes no links and wants its inputs one level down
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    root = os.getcwd()
    sources = [os.path.realpath(s) for s in args.sources]
    libs = [os.path.realpath(l) for l in args.lib]

    # Write the reference without the scan outputs
    print("eqcheck job: writing the reference of %s" % args.top, flush=True)
    command = args.synth.split() + ["ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt"), "--ignore-assertions"]
    for lib in libs:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    subprocess.run(command + sources, check=True)

    # Let an x of the RTL take any value where the reference has one
    with open(os.path.join(inputs, "findings.txt")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if loose else "free"
    if loose:
        print("eqcheck job: the RTL has %s, so golden_x is dont_care" % ", ".join(loose), flush=True)

    # Copy the netlist without the scan outputs
    print("eqcheck job: copying %s without %s" % (args.netlist, " ".join(args.remove_port)), flush=True)
    with open(args.netlist) as handle:
        text = strip_ports(handle.read(), args.remove_port)
    for cell in args.ignore_cell:
        text = re.sub(r"^\s*%s\s+\S+\s*\([^;]*\);\n" % re.escape(cell), "", text, flags=re.M)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # Write the job
    constants = ", ".join("%s: %s" % tuple(c.split("=")) for c in args.const)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % l for l in libs),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(args.clock),
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "threads: 4",
        "budget_wall_s: %d" % args.wall,
    ]
    if constants:
        lines.append("constants: {%s}" % constants)
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Prove, where only exit 0 is a pass
    print("eqcheck job: proving in %s" % work, flush=True)
    result = subprocess.run(args.prove.split() + ["job.yaml"], cwd=work)
    os.chdir(root)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "could not run"}.get(result.returncode, "unknown")
    print("eqcheck job: %s (exit %d)" % (verdict, result.returncode), flush=True)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
