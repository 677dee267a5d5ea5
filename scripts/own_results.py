#!/usr/bin/env python3
#==============================================================================
# own_results.py  Verdict of an own check against the pending list
#==============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^(PASS|FAIL|FIGURE) ")
ITEM = re.compile(r"^(PASS|FAIL)\s+(\S+)")
COUNT = re.compile(r"^([0-9]+) passed, ([0-9]+) failed$")


def pending_rows(path):
    """Rows of the project's own checks: keys without a colon."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("status", type=int)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL  results              cannot read {args.log}: {error}")
        return 1
    shown = [line for line in lines if LINE.match(line) or COUNT.match(line)]
    print("\n".join(shown if shown else lines[-20:]))

    counts = [COUNT.match(line) for line in lines if COUNT.match(line)]
    if not counts:
        print(f"results: {args.log} gives no closing count")
        return 1
    passed, failed = (int(value) for value in counts[-1].groups())
    items = [ITEM.match(line).groups() for line in lines if ITEM.match(line)]
    failing = {item for verdict, item in items if verdict == "FAIL"}
    passing = {item for verdict, item in items if verdict == "PASS"}
    rows = pending_rows(args.pending)

    ok = passed > 0 and (failed == 0) == (not failing)
    if args.status != 0 and not failing:
        print(f"results: the check ended with status {args.status} and no failing item")
        ok = False
    for item in sorted(failing):
        if item in rows:
            print(f"PENDING {item}  {rows[item]}")
        else:
            ok = False
    for item in sorted(passing & set(rows)):
        print(f"results: {item} passes but stands in {args.pending}; the row must go")
        ok = False
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
