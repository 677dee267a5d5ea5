#!/usr/bin/env python3
#==============================================================================
# hold_cells.py  Report of the hold repair cells from their sessions
#==============================================================================

import argparse
import math
import re
import statistics
import sys
import textwrap

SCENES = ["func_SS", "func_FF", "scan_SS", "scan_FF"]
PLACES = [("scan", "Scan-shift hops"), ("functional", "Functional paths"), ("mixed", "Mixed scan and other"),
          ("other", "Logic inputs")]
NEEDS = [("scan", "Scan only"), ("func", "Func only"), ("both", "Both"), ("neither", "Neither")]
MASTERS = ["HB1", "HB2", "HB3", "HB4", "BUF"]
FIELDS = {"area": 2, "cell": 5, "chain": 5, "end": 9, "hop": 9, "cell_power": 2, "power": 6}
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
BIN_PS = 10
SPARE_STEPS_PS = [(0, 5), (5, 10), (10, 20), (20, None)]

passed = 0
failed = 0


class Unreadable(Exception):
    pass


def result(ok, item, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<28} {detail}")


def figure(name, value):
    print(f"FIGURE {name} {value}")


def number(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is no finite number")
    return value


#------------------------------------------------------------------------------
# Sessions
#------------------------------------------------------------------------------
def read_log(path):
    """Closing count, the lines that failed and the figures of one session."""
    lines = open(path, errors="replace").read().splitlines()
    closings = [CLOSING.match(line) for line in lines if CLOSING.match(line)]
    failures = [" ".join(line.split()[1:]) for line in lines if line.startswith("FAIL ")]
    figures = dict(line.split(None, 2)[1:] for line in lines if line.startswith("FIGURE ") and len(line.split()) > 2)
    if len(closings) != 1:
        return 0, failures + [f"{len(closings)} closing counts, not one"], figures
    if closings[0].group(2) != "0":
        failures.append(f"closes with {closings[0].group(2)} failed")
    return int(closings[0].group(1)), failures, figures


def read_data(path):
    records = {kind: [] for kind in FIELDS}
    for count, line in enumerate(open(path, errors="replace"), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise Unreadable(f"{path}:{count}: line not understood: {line.strip()[:120]}")
        records[fields[0]].append(fields[1:])
    return records


class Scene:
    def __init__(self, name, records):
        self.name = name
        self.ends = {}
        for first, end, kind, cells, *values in records["end"]:
            rise, fall, slack_rise, slack_fall = (number(value, f"{name} data") for value in values)
            self.ends.setdefault(first, []).append((end, kind, int(cells), rise, fall, slack_rise, slack_fall))
        self.structure = (sorted(tuple(row) for row in records["cell"]), sorted(tuple(row) for row in records["chain"]),
                          sorted((first, end, kind, cells) for first, end, kind, cells, *_ in records["end"]))

    def margin(self, first):
        """Slack less added delay at the worst end and edge: (margin, slack, delay), or None if untimed."""
        worst = None
        for end, kind, cells, rise, fall, slack_rise, slack_fall in self.ends[first]:
            for delay, slack in ((rise, slack_rise), (fall, slack_fall)):
                if slack is None:
                    continue
                if delay is None:
                    raise Unreadable(f"{self.name}: {end} is timed but the delay before it is not")
                if worst is None or slack - delay < worst[0]:
                    worst = (slack - delay, slack, delay)
        return worst

    def largest_delay(self, first):
        delays = [delay for end in self.ends[first] for delay in end[3:5] if delay is not None]
        return max(delays) if delays else None


#------------------------------------------------------------------------------
# Text
#------------------------------------------------------------------------------
def table(header, rows, right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [line(header), "-" * len(line(header))] + [line(row) for row in rows] + [""]


def prose(text):
    return textwrap.wrap(text, 100) + [""]


def title(text):
    return ["=" * 78, text, "=" * 78, ""]


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def master_group(master):
    match = re.match(r"^(HB[1-4]|BUF)", master)
    return match.group(1) if match else "other"


def need_class(func, scan):
    return "both" if func and scan else "func" if func else "scan" if scan else "neither"


#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
def report(design, figures, scenes, limit):
    loaded = {name: Scene(name, records) for name, records in scenes.items()}
    same = all(loaded[name].structure == loaded["func_SS"].structure for name in SCENES)
    result(same, "sessions.agree", "the four sessions found the same chains and ends" if same
           else "the sessions found different chains or ends")
    if not same:
        return None

    base = scenes["func_SS"]
    cells = {name: (master, float(area), first) for name, master, area, first in base["cell"]}
    chains = {first: (place, int(count), float(area)) for first, place, count, area in base["chain"]}
    if len(base["area"]) != 1 or len(base["cell_power"]) != 1 or not cells:
        raise Unreadable("the func_SS data lacks the cell area, the cell power or the cells")
    if sum(count for _, count, _ in chains.values()) != len(cells) \
            or any(place not in dict(PLACES) for place, _, _ in chains.values()):
        raise Unreadable("the chains do not add up to the hold cells")
    standard_area = float(base["area"][0][0])
    standard_power = float(base["cell_power"][0][0])
    powers = {name: [float(value) for value in values] for name, *values in base["power"]}
    unpriced = sorted(set(cells) - set(powers))
    result(not unpriced and len(powers) == len(cells), "power.hold_cells",
           f"{len(powers)} of {len(cells)} hold cells priced" + (f", none for {', '.join(unpriced[:10])}"
                                                                 if unpriced else ""))
    if unpriced:
        return None
    result(len(cells) <= limit, "count.hold_cells",
           f"{len(cells)} hold cells, " + ("at most" if len(cells) <= limit else "over") + f" {limit}")

    # Need of each chain by mode and corner
    margins = {name: {first: loaded[name].margin(first) for first in chains} for name in SCENES}
    needed = {name: {first: margins[name][first] is not None and margins[name][first][0] < 0 for first in chains}
              for name in SCENES}

    def need(first, corners):
        return need_class(any(needed[f"func_{corner}"][first] for corner in corners),
                          any(needed[f"scan_{corner}"][first] for corner in corners))

    out = prose(f"Hold repair cells of {design}. The added delay of a chain at one of its ends is the sum, over the "
                "hold cells on the way, of the early arrival at the cell's output less that at its input, edge by "
                "edge, as the timer gives them in each mode and corner.")
    out += [f"{'Session':<10}  Mode, corner and inputs"]
    out += [f"{name:<10}  {figures[name]['scene']}" for name in SCENES]
    out += [f"{'Activity':<10}  {figures['func_SS']['activity_run']}", ""]
    out += prose("A chain is a group of hold cells joined through buffers and inverters. It sits on a scan-shift "
                 "hop when every pin that it reaches is a scan input (SI), on a functional path when every such pin "
                 "is a data pin of a flop, a macro pin or an output port, and is mixed or before logic otherwise. A "
                 "chain is needed by a mode and corner when its worst end's hold slack less the added delay there "
                 "is below zero.")

    # Place, area and power
    by_place = {place: {"chains": 0, "cells": 0, "area": 0.0, "power": [0.0] * 4} for place, _ in PLACES}
    masters = {place: dict.fromkeys(MASTERS + ["other"], 0) for place, _ in PLACES}
    for place, count, area in chains.values():
        by_place[place]["chains"] += 1
    for name, (master, area, first) in cells.items():
        place = chains[first][0]
        by_place[place]["cells"] += 1
        by_place[place]["area"] += area
        by_place[place]["power"] = [sum(pair) for pair in zip(by_place[place]["power"], powers[name])]
        masters[place][master_group(master)] += 1
    if sum(row["other"] for row in masters.values()):
        raise Unreadable("a hold cell is neither HB1 to HB4 nor BUF")
    total_area = sum(row["area"] for row in by_place.values())
    total_power = [sum(row["power"][index] for row in by_place.values()) for index in range(4)]

    out += title("1. Hold cells by place")
    rows = [[label, by_place[place]["chains"], by_place[place]["cells"]] + [masters[place][master] for master in MASTERS]
            for place, label in PLACES]
    rows.append(["Total", len(chains), len(cells)] + [sum(masters[place][master] for place, _ in PLACES)
                                                     for master in MASTERS])
    out += table(["Place", "Chains", "Cells"] + MASTERS, rows, right=range(1, 8))
    out += prose("Cells of HB masters without a hold name are other repairs and are left out. By name: "
                 f"{figures['func_SS']['hb_cells_not_hold'] or 'none'}.")

    out += title("2. Area")
    out += prose(f"Areas are those of the LEF masters. The standard cells (every cell with Liberty that is no macro) "
                 f"cover {standard_area:.2f} um2.")
    rows = [[label, f"{by_place[place]['area']:.2f}", f"{100 * by_place[place]['area'] / standard_area:.2f}"]
            for place, label in PLACES]
    rows.append(["Total", f"{total_area:.2f}", f"{100 * total_area / standard_area:.2f}"])
    out += table(["Place", "Area (um2)", "Share of standard cells (%)"], rows, right=(1, 2))

    out += title("3. Power at full load")
    out += prose("Power at SS in the functional mode over the workload window, each cell reported alone. The "
                 f"standard cells draw {1e3 * standard_power:.3f} mW in the same report.")
    rows = [[label] + [f"{1e3 * value:.4f}" for value in by_place[place]["power"]]
            + [f"{100 * by_place[place]['power'][3] / standard_power:.2f}"] for place, label in PLACES]
    rows.append(["Total"] + [f"{1e3 * value:.4f}" for value in total_power]
                + [f"{100 * total_power[3] / standard_power:.2f}"])
    out += table(["Place", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"], rows,
                 right=range(1, 6))

    # Need
    out += title("4. Need by mode and corner")
    out += prose("Chains and cells by the modes that need them at each corner, and at either corner. Neither at "
                 "either corner marks the chains that no mode and corner needs any more.")
    counts = {}
    for corners, key in ((["SS"], "SS"), (["FF"], "FF"), (["SS", "FF"], "either")):
        counts[key] = {need_key: [0, 0] for need_key, _ in NEEDS}
        for first, (place, count, area) in chains.items():
            counts[key][need(first, corners)][0] += 1
            counts[key][need(first, corners)][1] += count
    rows = [[label] + [value for key in ("SS", "FF", "either") for value in counts[key][need_key]]
            for need_key, label in NEEDS]
    rows.append(["Total"] + [len(chains), len(cells)] * 3)
    out += table(["Needed by", "SS chains", "SS cells", "FF chains", "FF cells", "Either chains", "Either cells"],
                 rows, right=range(1, 7))

    out += prose("Cells by place and need at either corner.")
    rows = []
    for place, label in PLACES:
        row = dict.fromkeys(dict(NEEDS), 0)
        for first, (chain_place, count, area) in chains.items():
            if chain_place == place:
                row[need(first, ["SS", "FF"])] += count
        rows.append([label] + [row[need_key] for need_key, _ in NEEDS])
    out += table(["Place"] + [label for _, label in NEEDS], rows, right=range(1, 5))

    untimed = [first for first in chains if all(margins[name][first] is None for name in SCENES)]
    out += prose(f"{len(untimed)} chains are timed in no mode and corner and count as needed by neither. The table "
                 "gives the chains needed by neither by their smallest slack less added delay over the four modes "
                 "and corners.")
    spare = {step: [0, 0] for step in SPARE_STEPS_PS}
    for first, (place, count, area) in chains.items():
        values = [margins[name][first][0] for name in SCENES if margins[name][first]]
        if need(first, ["SS", "FF"]) != "neither" or not values:
            continue
        for low, high in SPARE_STEPS_PS:
            if min(values) >= low and (high is None or min(values) < high):
                spare[(low, high)][0] += 1
                spare[(low, high)][1] += count
    rows = [[f"{low} to {high}" if high else f"{low} and more", *spare[(low, high)]] for low, high in SPARE_STEPS_PS]
    out += table(["Slack less delay (ps)", "Chains", "Cells"], rows, right=(1, 2))

    # Scan hops at FF, as their hold checks see them
    hops = {}
    launched = []
    for end, launch, kind, count, *values in scenes["scan_FF"]["hop"]:
        start, capture, credit = (number(value, "scan_FF hop") for value in values[:3])
        hops[end] = (launch, kind, int(count), start, capture, credit)
        if kind == "register":
            if None in (start, capture, credit) or values[3] not in ("0", "1"):
                raise Unreadable(f"the scan_FF hop to {end} has no clock arrival or gate")
            launched.append((capture - start - credit, int(count), values[3] == "1"))
    with_cells = [difference for difference, count, same in launched if count > 0]
    without = [difference for difference, count, same in launched if count == 0]
    if not with_cells or not without:
        raise Unreadable("the scan hops do not split into hops with and without hold cells")

    def fast_delay(first):
        delays = [loaded[name].largest_delay(first) for name in ("func_FF", "scan_FF")]
        return max((value for value in delays if value is not None), default=None)

    def largest(places):
        ranked = sorted((first for first in chains if chains[first][0] in places),
                        key=lambda first: (-chains[first][1], -(fast_delay(first) or 0.0), first))
        rows = []
        for first in ranked[:20]:
            place, count, area = chains[first]
            ends = sorted(loaded["scan_FF"].ends[first], key=lambda end: (-end[2], end[0]))
            scan_ends = [end for end in ends if end[1] == "si"]
            clocks = ["-", "-", "-"]
            if scan_ends and scan_ends[0][0] in hops:
                clocks = [ps(value) for value in hops[scan_ends[0][0]][3:6]]
            shown = ends[0][0] + (f" and {len(ends) - 1} more" if len(ends) > 1 else "")
            rows.append([first, count, ps(fast_delay(first)), place] + clocks + [shown])
        return table(["First cell", "Cells", "Delay (ps)", "Place", "Launch (ps)", "Capture (ps)", "CRPR (ps)", "End"],
                     rows, right=(1, 2, 4, 5, 6))

    out += title("5. Largest chains")
    out += prose("The 20 chains with the most cells, then the 20 largest on scan-shift hops. The delay is the "
                 "largest added delay at FF in either mode. For the hop into the chain's first scan input, the "
                 "launch clock arrival is the early one and the capture arrival the late one, at FF in the scan "
                 "mode, and CRPR is the credit of their common clock path, as the hold check takes them. A dash "
                 "marks a hop from a scan input port.")
    out += largest(dict(PLACES))
    out += largest(["scan"])

    out += title("6. Clock arrival across scan-shift hops")
    out += prose(f"Late capture less early launch clock arrival, less the CRPR credit, at FF in the scan mode, for "
                 f"the {len(launched)} hops between two registers, in {BIN_PS} ps bins. Hops from a scan input port "
                 f"are left out ({sum(1 for hop in hops.values() if hop[1] != 'register')}).")
    low = math.floor(min(with_cells + without) / BIN_PS) * BIN_PS
    high = math.floor(max(with_cells + without) / BIN_PS) * BIN_PS
    rows = []
    for start in range(low, high + BIN_PS, BIN_PS):
        inside = [count for difference, count, same in launched if start <= difference < start + BIN_PS]
        rows.append([f"{start} to {start + BIN_PS}", sum(1 for count in inside if count),
                     sum(1 for count in inside if not count), sum(inside)])
    rows.append(["Total", len(with_cells), len(without), sum(count for _, count, _ in launched)])
    out += table(["Difference (ps)", "Hops with hold cells", "Hops without", "Hold cells"], rows, right=(1, 2, 3))

    out += prose("The same hops by whether the launch and capture registers hang on the same clock gate (or the "
                 "same other driver of their branch of the tree).")
    rows = []
    for same, label in ((True, "Same gate"), (False, "Different gates")):
        group = [(difference, count) for difference, count, hop_same in launched if hop_same == same]
        carrying = [difference for difference, count in group if count]
        free = [difference for difference, count in group if not count]
        rows.append([label, len(carrying), len(free), sum(count for _, count in group),
                     ps(statistics.median(carrying)) if carrying else "-",
                     ps(statistics.median(free)) if free else "-"])
    out += table(["Launch and capture", "Hops with hold cells", "Hops without", "Hold cells", "Median with (ps)",
                  "Median without (ps)"], rows, right=range(1, 6))

    out += title("7. Every chain")
    out += prose("Worst slack and the added delay at the same end and edge, by mode and corner, in ps. A dash marks "
                 "a chain that the mode does not time.")
    rows = []
    for first in sorted(chains, key=lambda name: int(name[len("hold"):])):
        place, count, area = chains[first]
        row = [first, place, count]
        for name in SCENES:
            worst = margins[name][first]
            row += [ps(worst[1]), ps(worst[2])] if worst else ["-", "-"]
        rows.append(row + [need(first, ["SS", "FF"])])
    header = ["First cell", "Place", "Cells"] + [f"{name} {what}" for name in SCENES for what in ("slack", "delay")]
    out += table(header + ["Needed by"], rows, right=range(2, 11))

    figure("hold_cells", len(cells))
    figure("hold_chains", len(chains))
    for place, _ in PLACES:
        figure(f"{place}_cells", by_place[place]["cells"])
    figure("hold_area_um2", f"{total_area:.2f}")
    figure("hold_area_pct", f"{100 * total_area / standard_area:.2f}")
    figure("hold_power_mw", f"{1e3 * total_power[3]:.4f}")
    figure("hold_power_pct", f"{100 * total_power[3] / standard_power:.2f}")
    for need_key, _ in NEEDS:
        figure(f"needed_{need_key}_cells", counts["either"][need_key][1])
    figure("scan_hop_median_difference_ps", f"{statistics.median(with_cells):.1f} with hold cells, "
           f"{statistics.median(without):.1f} without")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the sessions' logs and data")
    parser.add_argument("--report", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--limit", type=int, required=True, help="hold repair cells allowed")
    args = parser.parse_args()

    # Every session ran to its end and passed
    scenes = {}
    figures = {}
    for name in SCENES:
        try:
            count, failures, figures[name] = read_log(f"{args.folder}/{name}.log")
        except OSError as error:
            result(False, f"session.{name}", f"no log: {error}")
            continue
        ok = count > 0 and not failures
        result(ok, f"session.{name}", f"{count} passed" if ok else "; ".join(failures[:5]) or "judged nothing")
        if ok:
            scenes[name] = read_data(f"{args.folder}/{name}.tsv")
    if failed:
        return
    wanted = [(name, key) for name in SCENES for key in ("scene", "hb_cells_not_hold")] + [("func_SS", "activity_run")]
    missing = [f"{key} of {name}" for name, key in wanted if key not in figures[name]]
    if missing:
        raise Unreadable(f"the session logs give no {', '.join(missing)}")

    out = report(args.design, figures, scenes, args.limit)
    if out is None:
        return
    with open(args.report, "w") as channel:
        channel.write("\n".join(out))
    result(True, "report", f"{args.report}, {len(out)} lines")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        result(False, "report", str(error))
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)
