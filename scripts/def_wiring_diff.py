#!/usr/bin/env python3
#==============================================================================
# def_wiring_diff.py  Nets whose routing differs between two DEF files
#==============================================================================
# A reading aid for an ECO, not a check: it lists the nets that are new, gone,
# or whose routed wiring differs between a layout before and after the change,
# and for each changed net whether its connections changed too. A net whose
# connections are equal but whose wiring moved is one that the router touched
# beside the edited nets.
#
#   def_wiring_diff.py BEFORE.def AFTER.def

import re
import sys

NET_START = re.compile(r"^-\s+(\S+)")


def read_nets(path):
    """Net name -> (connections, wiring) from the NETS section of a DEF."""
    nets = {}
    inside = False
    seen_section = False
    name = None
    text = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not inside:
                if re.match(r"^NETS\s+\d+\s*;", stripped):
                    inside = True
                    seen_section = True
                continue
            if stripped.startswith("END NETS"):
                inside = False
                break
            if not stripped:
                continue
            if name is None:
                found = NET_START.match(stripped)
                if not found:
                    raise SystemExit(f"{path}:{number}: expected a net, read: {stripped[:80]}")
                name = found.group(1)
                text = []
            text.append(stripped)
            if stripped.endswith(";"):
                whole = " ".join(text)
                cut = whole.find(" + ")
                connections = whole if cut < 0 else whole[:cut]
                wiring = "" if cut < 0 else whole[cut:]
                if name in nets:
                    raise SystemExit(f"{path}:{number}: net {name} appears twice")
                nets[name] = (connections, wiring)
                name = None
    if not seen_section:
        raise SystemExit(f"{path}: no NETS section")
    if inside or name is not None:
        raise SystemExit(f"{path}: the NETS section does not end")
    if not nets:
        raise SystemExit(f"{path}: the NETS section holds no net")
    return nets


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: def_wiring_diff.py BEFORE.def AFTER.def")
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])

    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    rewired = []
    moved = []
    for name in sorted(set(before) & set(after)):
        if before[name][1] != after[name][1] or before[name][0] != after[name][0]:
            if before[name][0] != after[name][0]:
                rewired.append(name)
            else:
                moved.append(name)

    print(f"nets before {len(before)}, after {len(after)}")
    for title, names in (("new nets", new), ("removed nets", gone),
                         ("nets with changed connections", rewired),
                         ("nets with equal connections, moved", moved)):
        print(f"{title:<38}{len(names)}")
        for name in names:
            print(f"  {name}")
    print(f"nets new or with changed wiring       {len(new) + len(rewired) + len(moved)}")


if __name__ == "__main__":
    main()
