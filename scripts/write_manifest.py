#!/usr/bin/env python3
"""Manifest of a hand-off view set"""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")
CLOCK_LINE = re.compile(r"^create_clock\s+-name\s+core_clk\s+-period\s+([0-9.]+)\s", re.M)
SETUP_LINE = re.compile(r"^set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+(?:\[get_clocks\s+\{?)?core_clk\b", re.M)


class Unreadable(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc_time(seconds):
    moment = datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def git(repo, *args):
    try:
        run = subprocess.run(["git", "-C", repo, *args], capture_output=True, text=True)
    except OSError as error:
        raise Unreadable(f"git can't run ({error}); give the commit with --commit")
    if run.returncode:
        raise Unreadable(f"{repo} is not a git checkout ({run.stderr.strip()}); give the commit with --commit")
    return run.stdout


def commit_of(repo, given):
    """The commit and how the working tree stands against it"""
    if given:
        if not re.fullmatch(r"[0-9a-f]{7,40}", given):
            raise Unreadable(f"--commit {given} is not a commit hash")
        return given, "not compared, since the commit was given by option"
    head = git(repo, "rev-parse", "--verify", "HEAD").strip()
    lines = git(repo, "status", "--porcelain", "--untracked-files=normal").splitlines()
    if not lines:
        return head, "same as the commit"
    untracked = sum(line.startswith("??") for line in lines)
    return head, f"differs from the commit ({len(lines) - untracked} changed and {untracked} untracked files)"


def verdict_of(level, path, repo):
    """Sign-off verdict of a level, with the files that its run read and that have changed since"""
    if not os.path.exists(path):
        return ["not run (no report at " + path + ")"]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if not isinstance(report, dict) or "verdict" not in report:
        raise Unreadable(f"{path} has no verdict field")
    verdict = report["verdict"]
    if verdict not in VERDICTS:
        raise Unreadable(f"{path} gives the unknown verdict {verdict!r}")
    if report.get("top") != level:
        raise Unreadable(f"{path} is the report of {report.get('top')!r}, not of {level}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Unreadable(f"{path} lists no inputs")

    # Compare the run's inputs with the files as they are now
    changed = []
    for name, digest in sorted(inputs.items()):
        file = os.path.join(repo, name)
        if not os.path.isfile(file):
            changed.append(f"{name} (gone)")
        elif sha256_of(file) != digest:
            changed.append(name)
    lines = [f"{verdict}, from {path}, written {utc_time(os.path.getmtime(path))}"]
    if changed:
        lines.append(f"The run read other versions of {len(changed)} of its {len(inputs)} inputs:")
        lines.extend(f"  {name}" for name in changed)
    else:
        lines.append(f"The run read the current version of each of its {len(inputs)} inputs.")
    return lines


def sdc_clock(path):
    """core_clk period and setup uncertainty of a written SDC, in ps"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    periods = CLOCK_LINE.findall(text)
    if len(periods) != 1:
        raise Unreadable(f"{path} has {len(periods)} create_clock lines for core_clk, not one")
    setups = SETUP_LINE.findall(text)
    if len(setups) != 1:
        raise Unreadable(f"{path} has {len(setups)} setup uncertainties for core_clk, not one")
    return float(periods[0]), float(setups[0])


def check_constraints(root, files, args):
    """Hold each mode's SDC to the revision's core_clk period and setup uncertainty"""
    expected = {"func": (args.period_ps, args.setup_uncertainty_ps),
                "shift": (args.shift_period_ps, 0.03 * args.shift_period_ps)}
    lines = {}
    failures = 0
    for level, pairs in files.items():
        for path, _ in pairs:
            if not path.endswith(".sdc"):
                continue
            mode = path.rsplit("/", 1)[1].split(".")[-2]
            if mode not in expected:
                raise Unreadable(f"{path} is no LEVEL.MODE.sdc for a mode of {', '.join(expected)}")
            period, setup = sdc_clock(os.path.join(root, path))
            want_period, want_setup = expected[mode]
            print(f"Constraints {path}: core_clk period {period:g} ps, setup uncertainty {setup:g} ps", flush=True)
            if abs(period - want_period) > 0.01:
                print(f"FAIL period: {path} has core_clk at {period:g} ps, "
                      f"and the {args.revision} revision's {mode} mode has {want_period:g} ps", flush=True)
                failures += 1
            if abs(setup - want_setup) > 0.01:
                print(f"FAIL uncertainty: {path} has a setup uncertainty of {setup:g} ps on core_clk, "
                      f"and the {args.revision} revision's {mode} mode has {want_setup:g} ps", flush=True)
                failures += 1
            lines.setdefault(level, []).append(
                f"{path.rsplit('/', 1)[1]}: core_clk {period:g} ps, setup uncertainty {setup:g} ps")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("--root", help="folder that holds the level folders; default: the manifest's")
    parser.add_argument("--revision", required=True, help="e.g. '870 MHz'")
    parser.add_argument("--period-ps", required=True, type=int, help="core_clk period of the revision")
    parser.add_argument("--setup-uncertainty-ps", type=float, default=34.5,
                        help="core_clk setup uncertainty of the revision in func mode")
    parser.add_argument("--shift-period-ps", type=int, default=10000, help="core_clk period in shift mode")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"),
                        help="a level and its sign-off report.json")
    parser.add_argument("--file", action="append", required=True, metavar="PATH=SOURCE",
                        help="a file under the root, LEVEL/NAME, and what it was copied or written from")
    parser.add_argument("--note", nargs=2, action="append", default=[], metavar=("LEVEL", "TEXT"))
    parser.add_argument("--commit", help="commit of the views, where the project is not a git checkout")
    parser.add_argument("--repo", default=".", help="project checkout; default: the current folder")
    args = parser.parse_args()

    # Remove the old manifest first, so a failed run leaves none beside new files
    if os.path.exists(args.out):
        os.remove(args.out)
    root = args.root or os.path.dirname(args.out) or "."
    levels = [name for name, _ in args.level]

    try:
        commit, tree = commit_of(args.repo, args.commit)
        print(f"Commit {commit}, working tree {tree}", flush=True)

        # Sort the files by level
        files = {level: [] for level in levels}
        for item in args.file:
            path, separator, source = item.partition("=")
            level = path.split("/")[0]
            if not separator or not source or level not in files or path.count("/") != 1:
                raise Unreadable(f"--file {item} is not LEVEL/NAME=SOURCE for one of {', '.join(levels)}")
            files[level].append((path, source))
        for level in levels:
            if not files[level]:
                raise Unreadable(f"no file is listed for {level}")
        notes = {}
        for level, text in args.note:
            if level not in files:
                raise Unreadable(f"--note names {level}, which is no listed level")
            notes.setdefault(level, []).append(text)
        verdicts = {name: verdict_of(name, report, args.repo) for name, report in args.level}
    except Unreadable as error:
        print(f"FAIL unreadable input: {error}", flush=True)
        return 2

    # Check that each level folder holds exactly the listed files
    failures = 0
    for level in levels:
        listed = {path for path, _ in files[level]}
        for path in sorted(listed):
            if not os.path.isfile(os.path.join(root, path)):
                print(f"FAIL missing: {os.path.join(root, path)}", flush=True)
                failures += 1
        folder = os.path.join(root, level)
        present = {f"{level}/{name}" for name in os.listdir(folder)} if os.path.isdir(folder) else set()
        for path in sorted(present - listed):
            print(f"FAIL not listed: {os.path.join(root, path)}", flush=True)
            failures += 1
    if failures:
        return 1

    # Read the clock of each SDC
    try:
        constraints, failures = check_constraints(root, files, args)
    except Unreadable as error:
        print(f"FAIL unreadable input: {error}", flush=True)
        return 2
    if failures:
        return 1

    # Hash each file
    rows = {}
    for level in levels:
        print(f"Hashing {len(files[level])} files of {level}", flush=True)
        rows[level] = []
        for path, source in sorted(files[level]):
            full = os.path.join(root, path)
            rows[level].append((sha256_of(full), os.path.getsize(full), path, source))

    # Write the manifest
    text = [
        f"Ordesa-LLC hand-off views, {args.revision}",
        "",
        f"Revision:      {args.revision}, core_clk period {args.period_ps} ps",
        f"Commit:        {commit}",
        f"Working tree:  {tree}",
        f"Written:       {utc_time(datetime.datetime.now().timestamp())} by scripts/write_manifest.py",
    ]
    width = max([len("Bytes")] + [len(f"{size}") for level in levels for _, size, _, _ in rows[level]])
    path_width = max(len(path) for level in levels for _, _, path, _ in rows[level])
    for level in levels:
        text += ["", f"== {level}", "", f"Sign-off:  {verdicts[level][0]}"]
        text += [f"           {line}" for line in verdicts[level][1:]]
        for line in constraints.get(level, []):
            text.append(f"Clock:     {line}")
        for note in notes.get(level, []):
            text.append(f"Note:      {note}")
        text += ["", f"{'SHA-256':64}  {'Bytes':>{width}}  {'File':{path_width}}  Source"]
        for digest, size, path, source in rows[level]:
            text.append(f"{digest}  {size:>{width}}  {path:{path_width}}  {source}")
    temporary = args.out + ".part"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(temporary, "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(temporary, args.out)
    print(f"Wrote {args.out}: {sum(len(rows[level]) for level in levels)} files of {', '.join(levels)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
