#!/usr/bin/env python3
#==============================================================================
# cell_kinds.py  Cells added after synthesis, by kind and stage
#==============================================================================
# A reading aid, not a check. Each stage's DEF is compared with the flat
# synthesized netlist by instance name, and every cell that is new is given a
# kind from the name that its command gave it. It stops on a line that it
# cannot read, a master without a LEF size, or a new cell of no known kind,
# and lists the names of the latter.
#
#   cell_kinds.py --synth ide_slice.v --lef A.lef [--lef B.lef ...] STAGE=FILE.def ...

import argparse
import re
import sys
from collections import Counter, defaultdict


class Unreadable(Exception):
    pass


#------------------------------------------------------------------------------
# Kinds of new cells
#------------------------------------------------------------------------------
# Order matters: the first kind whose name pattern matches wins. A kind with a
# master pattern takes only cells of such a master, and a new cell that
# matches its name but not its master stops the script.
BUFFERS = r"^(BUF|HB|INV|CKINV)"
ADDED_KINDS = [
    ("Input port buffers",       r"^input\d+$",                    BUFFERS),
    ("Output port buffers",      r"^output\d+$",                   BUFFERS),
    ("Clock tree buffers",       r"^clkbuf_",                      BUFFERS),
    ("Hold buffers",             r"^hold\d+$",                     BUFFERS),
    ("Setup repair buffers",     r"^(rebuffer|split)\d+$",         BUFFERS),
    ("Setup repair, rebuilt",    r"^remap\d+$",                    None),
    ("Setup repair, cloned",     r"^clone\d+$",                    None),
    ("Slew and load buffers",    r"^(load_slew|wire)\d+$", BUFFERS),
    ("Scan data inverters",      r"_scan_data$",                   r"^INV"),
    ("Scan enable buffers",      r"^scan_enable_buffer_\d+_\d+$",  BUFFERS),
    ("Scan output buffers",      r"^scan_out_buffer_\d+$",         BUFFERS),
    ("ECO mask cells",           r"_mask_(gate|buffer)$",          None),
    ("Tap cells",                r"^TAP_TAPCELL_ROW_",             r"^TAPCELL"),
    ("Row end cells",            r"^PHY_EDGE_ROW_",                r"^TAPCELL"),
]
# Tie cells are known by master, whatever their name: the tie repair copies a
# tie once a load and names the copy after the original or the pin.
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
FILLER_MASTER = re.compile(r"^FILLER")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")

COMPILED = [(kind, re.compile(name), re.compile(master) if master else None)
            for kind, name, master in ADDED_KINDS]


def added_kind(name, master):
    if TIE_MASTER.match(master):
        return "Tie cells"
    for kind, name_pattern, master_pattern in COMPILED:
        if name_pattern.search(name):
            if master_pattern and not master_pattern.match(master):
                raise Unreadable(f"{name} looks like '{kind}' but is a {master}")
            return kind
    return None


def changed_kind(old, new):
    if PLAIN_FLOP.match(old) and SCAN_FLOP.match(new):
        return "Scan flops swapped"
    old_base = VT_SUFFIX.match(old)
    new_base = VT_SUFFIX.match(new)
    if old_base and new_base and old_base.group(1) == new_base.group(1):
        return "Resized, threshold only"
    return "Resized, size or function"


def removed_kind(master):
    if TIE_MASTER.match(master):
        return "Tie cells removed"
    if re.match(BUFFERS, master):
        return "Buffers and inverters removed"
    return "Logic removed"


#------------------------------------------------------------------------------
# Readers
#------------------------------------------------------------------------------
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
MODULE = re.compile(r"\bmodule\s+([\w$]+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def read_netlist(path):
    """Instance name -> master of a flat netlist with one module."""
    text = COMMENTS.sub(" ", open(path).read())
    modules = MODULE.findall(text)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    cells = {}
    for statement in modules[0][1].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATIONS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise Unreadable(f"{path}: cannot read this statement: {statement[:100]}")
        name = found.group(2)[1:] if found.group(2).startswith("\\") else found.group(2)
        if name in cells:
            raise Unreadable(f"{path}: instance {name} twice")
        cells[name] = found.group(1)
    if not cells:
        raise Unreadable(f"{path}: no instances")
    return cells


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_components(path):
    """Instance name -> master from the COMPONENTS section of a DEF."""
    cells = {}
    declared = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if declared is None:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;$", stripped)
                if found:
                    declared = int(found.group(1))
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if not stripped:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 4 or words[0] != "-" or words[-1] != ";" or words.count("-") != 1 \
                    or words[2].startswith("+"):
                raise Unreadable(f"{path}:{number}: cannot read this component: {stripped[:100]}")
            name = def_name(words[1])
            if name in cells:
                raise Unreadable(f"{path}:{number}: component {name} twice")
            cells[name] = words[2]
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if statement:
        raise Unreadable(f"{path}: unfinished component at the end of the section")
    if len(cells) != declared:
        raise Unreadable(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def read_lef_sizes(paths):
    """Master -> (area in um2, LEF class)."""
    areas = {}
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
            elif master and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    raise Unreadable(f"{path}: cannot read the size of {master}: {line.strip()}")
                areas[master] = float(words[1]) * float(words[3])
            elif master and words[0] == "END" and len(words) == 2 and words[1] == master:
                master = None
    if not areas:
        raise Unreadable("no LEF sizes read")
    unclassed = sorted(set(areas) - set(classes))
    if unclassed:
        raise Unreadable(f"LEF masters without a class: {' '.join(unclassed[:10])}")
    return {master: (area, classes[master]) for master, area in areas.items()}


#------------------------------------------------------------------------------
# Account of one stage
#------------------------------------------------------------------------------
def account(synth, stage, sizes):
    def area(master):
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        return sizes[master][0]

    counts = Counter()
    areas = defaultdict(float)
    unknown = []

    for name, master in stage.items():
        old = synth.get(name)
        if FILLER_MASTER.match(master):
            kind = "Fillers (left out)"
        elif sizes.get(master, (0, ""))[1] == "BLOCK":
            kind = "Macros"
        elif old is None:
            kind = added_kind(name, master)
            if kind is None:
                unknown.append(f"{name} {master}")
                continue
        elif old == master:
            kind = "Kept from synthesis"
        else:
            kind = changed_kind(old, master)
            counts[kind] += 1
            areas[kind] += area(master) - area(old)
            continue
        counts[kind] += 1
        areas[kind] += area(master)

    for name, master in synth.items():
        if name not in stage:
            kind = removed_kind(master)
            counts[kind] += 1
            areas[kind] -= area(master)

    if unknown:
        listing = "\n  ".join(sorted(unknown)[:50])
        raise Unreadable(f"{len(unknown)} new cells of no known kind:\n  {listing}")
    return counts, areas


#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------
ADDED = [kind for kind, _, _ in ADDED_KINDS[:-2]] + ["Tie cells"]
PHYSICAL = ["Tap cells", "Row end cells"]
CHANGED = ["Scan flops swapped", "Resized, threshold only", "Resized, size or function"]
REMOVED = ["Buffers and inverters removed", "Tie cells removed", "Logic removed"]


def main():
    parser = argparse.ArgumentParser(description="Cells added after synthesis, by kind")
    parser.add_argument("--synth", required=True, help="flat synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("stages", nargs="+", help="STAGE=FILE.def")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        synth_all = read_netlist(arguments.synth)
        synth = {name: master for name, master in synth_all.items()
                 if sizes.get(master, (0, ""))[1] != "BLOCK"}
        results = []
        for item in arguments.stages:
            if "=" not in item:
                raise Unreadable(f"{item}: give a stage as STAGE=FILE.def")
            label, path = item.split("=", 1)
            stage = read_components(path)
            counts, areas = account(synth, stage, sizes)
            total = sum(1 for master in stage.values()
                        if not FILLER_MASTER.match(master) and sizes[master][1] != "BLOCK")
            balance = len(synth) + sum(counts[kind] for kind in ADDED + PHYSICAL) \
                - sum(counts[kind] for kind in REMOVED)
            if balance != total:
                raise Unreadable(f"{label}: {len(synth)} synthesized cells, plus added, less removed, "
                                 f"give {balance}, but the DEF holds {total}")
            results.append((label, counts, areas, stage, total))
    except (Unreadable, OSError) as error:
        print(f"cell_kinds.py: {error}", file=sys.stderr)
        sys.exit(1)

    synth_area = sum(sizes[master][0] for master in synth.values())
    labels = [label for label, *_ in results]
    rule = "-" * (32 + 17 * len(labels))
    print(f"Synthesized netlist: {len(synth)} standard cells, {synth_area:.1f} um2 "
          f"({len(synth_all) - len(synth)} macros left out)")
    print()
    print(f"{'Kind':<32}" + "".join(f"{label:>17}" for label in labels))
    print(f"{'':<32}" + "".join(f"{'cells':>8} {'um2':>8}" for _ in labels))

    def rows(kinds):
        for kind in kinds:
            line = f"{kind:<32}"
            for _, counts, areas, _, _ in results:
                line += f"{counts[kind]:>8} {areas[kind]:>8.1f}"
            print(line)

    def subtotal(title, kinds):
        line = f"{title:<32}"
        for _, counts, areas, _, _ in results:
            line += f"{sum(counts[k] for k in kinds):>8} {sum(areas[k] for k in kinds):>8.1f}"
        print(line)

    print(rule)
    rows(ADDED)
    subtotal("Added logic cells", ADDED)
    print(rule)
    rows(PHYSICAL)
    print(rule)
    rows(REMOVED)
    print(rule)
    rows(CHANGED)
    print(rule)

    line = f"{'Standard cells, no fillers':<32}"
    for *_, total in results:
        line += f"{total:>8} {'':>8}"
    print(line)
    line = f"{'Same, no taps or row ends':<32}"
    for _, counts, _, _, total in results:
        line += f"{total - counts['Tap cells'] - counts['Row end cells']:>8} {'':>8}"
    print(line)
    line = f"{'Same, no tie cells either':<32}"
    for _, counts, _, stage, total in results:
        ties = sum(1 for master in stage.values() if TIE_MASTER.match(master))
        line += f"{total - counts['Tap cells'] - counts['Row end cells'] - ties:>8} {'':>8}"
    print(line)
    rows(["Fillers (left out)", "Macros"])


if __name__ == "__main__":
    main()
