#!/usr/bin/env python3
"""Static IR drop shared between the bank and the top"""

import argparse
import json
import re
import sys
import tomllib

RAIL_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def limit_of(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise ValueError(f"{path} sets no [limits] ir_drop_pct")
    return float(value)


def drops_of(path):
    """Worst drop of each rail, in percent, from a sign-off report"""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: can't read the drop of {match.group(1)} from '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path} gives no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--bank-report", help="the bank's sign-off report.json")
    parser.add_argument("--top-report", help="the top's sign-off report.json")
    args = parser.parse_args()

    failures = 0
    try:
        bank_limit = limit_of(args.bank_limits)
        top_limit = limit_of(args.top_limits)
        total = bank_limit + top_limit
        ok = total <= RAIL_LIMIT_PCT + 1e-9
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} IR split of the limits: bank {bank_limit:g}% + top {top_limit:g}% = "
              f"{total:g}% (at most {RAIL_LIMIT_PCT:g}% per rail)", flush=True)
        if args.bank_report or args.top_report:
            if not (args.bank_report and args.top_report):
                raise ValueError("the measured split needs both levels' reports")
            bank = drops_of(args.bank_report)
            top = drops_of(args.top_report)
            for rail in RAILS:
                total = bank[rail] + top[rail]
                ok = total <= RAIL_LIMIT_PCT
                failures += not ok
                print(f"{'PASS' if ok else 'FAIL'} IR drop of {rail}, bank and top: {bank[rail]:.3f}% + "
                      f"{top[rail]:.3f}% = {total:.3f}% (at most {RAIL_LIMIT_PCT:g}%)", flush=True)
    except (OSError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"FAIL unreadable input: {error}", flush=True)
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
