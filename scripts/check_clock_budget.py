#!/usr/bin/env python3
#==============================================================================
# check_clock_budget.py  Register latency and skew against their bounds
#==============================================================================

import argparse
import re
import sys

SECTION = re.compile(r"^Clock (\S+): ")
LATENCY = re.compile(r"^register latency, mean of early and late\s+(-?[0-9.]+) ps$")
SKEW = re.compile(r"^register skew, spread of the midpoints\s+(-?[0-9.]+) ps$")


class Unreadable(Exception):
    pass


def read_figures(path, clock):
    """Latency and skew of one clock's section of a routed clock report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    figures = {}
    current = None
    for line in lines:
        match = SECTION.match(line)
        if match:
            current = match.group(1)
            continue
        if current != clock:
            continue
        for name, pattern in (("latency", LATENCY), ("skew", SKEW)):
            match = pattern.match(line.strip())
            if match:
                if name in figures:
                    raise Unreadable(f"{path}: {clock} gives its {name} twice")
                figures[name] = float(match.group(1))

    for name in ("latency", "skew"):
        if name not in figures:
            raise Unreadable(f"{path}: no {name} line for clock {clock}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="SCENE=PATH, the clock report of a mode and corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--judge", required=True, help="the scene whose figures meet the bounds")
    parser.add_argument("--latency-limit-ps", type=float, required=True)
    parser.add_argument("--skew-limit-ps", type=float, required=True)
    args = parser.parse_args()

    passed = 0
    failed = 0
    judged = False
    for entry in args.reports:
        scene, _, path = entry.partition("=")
        if not path:
            print(f"FAIL  clock_budget           {entry} is not SCENE=PATH")
            failed += 1
            continue
        try:
            figures = read_figures(path, args.clock)
        except Unreadable as error:
            print(f"FAIL  clock_budget.{scene:<12} {error}")
            failed += 1
            continue

        for name, limit in (("latency", args.latency_limit_ps), ("skew", args.skew_limit_ps)):
            value = figures[name]
            item = f"{name}_{args.clock}_{scene}"
            print(f"FIGURE {item} {value:.1f} ps")
            if scene != args.judge:
                continue
            judged = True
            if value <= limit:
                passed += 1
                print(f"PASS  {item:<24} {value:.1f} ps, at most {limit:.1f} ps")
            else:
                failed += 1
                print(f"FAIL  {item:<24} {value:.1f} ps, over {limit:.1f} ps")

    if not judged:
        print(f"FAIL  clock_budget           no report of {args.judge} was read")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
