#!/usr/bin/env python3
#==============================================================================
# pin_order.py  Pin order and bump table from a DEF
#==============================================================================

import argparse
import sys
from decimal import Decimal

# Sides in the order of the floorplan's pin plan. West and east pins count
# up from the south end, north and south pins from the west end.
SIDES = ("west", "north", "east", "south")
ALONG_X = {"north", "south"}
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SUPPLY_USES = {"POWER", "GROUND"}
MILLI = Decimal("0.001")


class Unreadable(Exception):
    pass


#------------------------------------------------------------------------------
# DEF reading
#------------------------------------------------------------------------------
def statements(lines):
    """Yield the tokens of each statement ended by a lone semicolon."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise Unreadable(f"statement without its semicolon: {' '.join(tokens[:8])}")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise Unreadable(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def parse_pin(tokens):
    """One pin statement into its name, net, direction, use and ports."""
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"pin {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2

        if keyword == "NET":
            pin["net"] = tokens[index].replace("\\", "")
            index += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None, "orient": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None, "orient": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = point(tokens, index)
            x2, y2, index = point(tokens, index)
            port["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "origin": None, "orient": None}
                pin["ports"].append(port)
            x, y, index = point(tokens, index)
            if tokens[index] not in ORIENTS:
                raise Unreadable(f"pin {name}: unknown orientation '{tokens[index]}'")
            port["origin"] = (x, y)
            port["orient"] = tokens[index]
            index += 1
        else:
            raise Unreadable(f"pin {name}: '+ {keyword}' is not read by this script")
    return pin


def read_def(path):
    units = die = declared = None
    header = []
    pin_lines = []
    with open(path, encoding="ascii") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:1] == ["PINS"]:
                declared = int(words[1])
                break
            if words[:1] in (["UNITS"], ["DIEAREA"]) or header and header[-1][-1] != ";":
                header.append(words)
        for line in lines:
            if line.split() == ["END", "PINS"]:
                break
            pin_lines.append(line)
        else:
            raise Unreadable("no END PINS line")

    for tokens in statements(" ".join(words) for words in header):
        if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) == 4:
            units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            corners = []
            index = 1
            while index < len(tokens):
                x, y, index = point(tokens, index)
                corners.append((x, y))
            xs = sorted({x for x, _ in corners})
            ys = sorted({y for _, y in corners})
            if len(xs) != 2 or len(ys) != 2:
                raise Unreadable("the die area is not a rectangle")
            die = (xs[0], ys[0], xs[1], ys[1])
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise Unreadable("no DIEAREA line")
    if declared is None:
        raise Unreadable("no PINS section")

    pins = []
    for tokens in statements(pin_lines):
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"pin statement without a name: {' '.join(tokens[:8])}")
        pins.append(parse_pin(tokens))
    if len(pins) != declared:
        raise Unreadable(f"PINS declares {declared} pins but {len(pins)} were read")
    return units, die, pins


#------------------------------------------------------------------------------
# Placement of each pin
#------------------------------------------------------------------------------
def port_box(pin, port):
    if port["origin"] is None:
        raise Unreadable(f"pin {pin['name']} is not placed")
    if not port["shapes"]:
        raise Unreadable(f"pin {pin['name']} has no shape")
    boxes = []
    for layer, x1, y1, x2, y2 in port["shapes"]:
        corners = [transform(x, y, port["orient"]) for x, y in ((x1, y1), (x2, y2))]
        left = min(x for x, _ in corners) + port["origin"][0]
        right = max(x for x, _ in corners) + port["origin"][0]
        bottom = min(y for _, y in corners) + port["origin"][1]
        top = max(y for _, y in corners) + port["origin"][1]
        boxes.append((layer, left, bottom, right, top))
    return boxes


def side_of(name, box, die):
    _, left, bottom, right, top = box
    touched = [side for side, on_edge in (
        ("west", left == die[0]), ("south", bottom == die[1]),
        ("east", right == die[2]), ("north", top == die[3])) if on_edge]
    if len(touched) != 1:
        where = " and ".join(touched) if touched else "no"
        raise Unreadable(f"pin {name} touches {where} die edge")
    return touched[0]


def signal_rows(pins, die):
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["direction"] is None:
            raise Unreadable(f"pin {pin['name']} has no direction")
        if len(pin["ports"]) != 1:
            raise Unreadable(f"pin {pin['name']} has {len(pin['ports'])} ports, the table takes one")
        boxes = port_box(pin, pin["ports"][0])
        if len(boxes) != 1:
            raise Unreadable(f"pin {pin['name']} has {len(boxes)} shapes, the table takes one")
        box = boxes[0]
        layer, left, bottom, right, top = box
        side = side_of(pin["name"], box, die)
        along = (left + right) if side in ALONG_X else (bottom + top)
        width = (right - left) if side in ALONG_X else (top - bottom)
        depth = (top - bottom) if side in ALONG_X else (right - left)
        rows.append({
            "name": pin["name"], "direction": pin["direction"].lower(), "side": side,
            "layer": layer, "x2": left + right, "y2": bottom + top, "along2": along,
            "width": width, "depth": depth,
        })

    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["along2"], row["name"]))
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        for order, row in enumerate(on_side, start=1):
            row["order"] = order
    return rows


#------------------------------------------------------------------------------
# Bumps
#------------------------------------------------------------------------------
def read_bumps(path):
    """Bump centres of the grid stage's report, lines of NET X Y."""
    bumps = []
    with open(path, encoding="ascii") as report:
        lines = [line.split() for line in report if line.strip()]
    if not lines or lines[0] != ["net", "x", "y"]:
        raise Unreadable(f"{path}: the first line is not 'net x y'")
    for fields in lines[1:]:
        if len(fields) != 3 or fields[0] not in ("VDD", "VSS"):
            raise Unreadable(f"{path}: cannot read '{' '.join(fields)}'")
        bumps.append({"net": fields[0], "x": Decimal(fields[1]), "y": Decimal(fields[2])})
    if not bumps:
        raise Unreadable(f"{path}: no bumps")
    return bumps


def match_bumps(bumps, pins, units):
    """Give each bump the supply pin shapes under it, one port per bump."""
    ports = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            for port in pin["ports"]:
                ports.append((pin["net"], port_box(pin, port)))
    claimed = set()
    for bump in bumps:
        x = bump["x"] * units
        y = bump["y"] * units
        under = [index for index, (net, boxes) in enumerate(ports)
                 if net == bump["net"]
                 and min(box[1] for box in boxes) <= x <= max(box[3] for box in boxes)
                 and min(box[2] for box in boxes) <= y <= max(box[4] for box in boxes)]
        if len(under) != 1:
            raise Unreadable(f"the {bump['net']} bump at ({bump['x']}, {bump['y']}) "
                             f"has {len(under)} supply ports under it, expected one")
        claimed.add(under[0])
        net, boxes = ports[under[0]]
        bump["feeds"] = len(boxes)
        bump["layer"] = " ".join(sorted({box[0] for box in boxes}))
    if len(claimed) != len(ports):
        raise Unreadable(f"{len(ports) - len(claimed)} supply ports lie under no bump")
    return sorted(bumps, key=lambda bump: (bump["net"], bump["y"], bump["x"]))


#------------------------------------------------------------------------------
# Table text
#------------------------------------------------------------------------------
def microns(value, units, halves=False):
    quantity = Decimal(value) / (Decimal(units) * (2 if halves else 1))
    return str(quantity.quantize(MILLI))


def simple_table(header, rows, right):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        padded = [cell.rjust(width) if index in right else cell.ljust(width)
                  for index, (cell, width) in enumerate(zip(cells, widths))]
        return " ".join(padded).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def title(text, mark, over=False):
    rule = mark * len(text)
    return [rule, text, rule] if over else [text, rule]


def document(design, units, die, rows, bumps):
    width = microns(die[2] - die[0], units)
    height = microns(die[3] - die[1], units)
    text = [".. Generated by scripts/pin_order.py from the layout DEF (make pin-order). Do not edit.", ""]
    text += title("IDE slice pin order", "=", over=True) + [""]

    text += title("1. Pins", "=") + [""]
    text += [
        f"The die of ``{design}`` is {width} um by {height} um with its origin at the",
        "lower left corner, seen from above with the block in R0. Every signal pin is",
        "one rectangle on the die edge. Pins are listed side by side and numbered",
        "along each side from its south or west end. Coordinates are the centre of",
        "the pin, width is its extent along the edge and depth its extent into the",
        "die, all in um.",
        "",
        "The table gives the pin count and layers of each side, and the centres of",
        "its first and last pins along it.",
        "",
    ]
    summary = []
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        if not on_side:
            continue
        layers = ", ".join(sorted({row["layer"] for row in on_side}))
        first = microns(on_side[0]["along2"], units, halves=True)
        last = microns(on_side[-1]["along2"], units, halves=True)
        summary.append([side, str(len(on_side)), layers, first, last])
    text += simple_table(["Side", "Pins", "Layers", "First (um)", "Last (um)"], summary, {1, 3, 4})
    text += ["", "The table gives every signal pin.", ""]

    listed = [[f"``{row['name']}``", row["direction"], row["side"], str(row["order"]), row["layer"],
               microns(row["x2"], units, halves=True), microns(row["y2"], units, halves=True),
               microns(row["width"], units), microns(row["depth"], units)] for row in rows]
    text += simple_table(["Pin", "Direction", "Side", "Order", "Layer", "X", "Y", "Width", "Depth"],
                         listed, {3, 5, 6, 7, 8})

    if bumps:
        text += [""] + title("2. Bumps", "=") + [""]
        text += [
            "Each bump is one supply pin made of the strap pieces under its pad, and",
            "each piece is one feed point of the sign-off configuration. The table gives",
            "the pad centres by net in um.",
            "",
        ]
        listed = [[bump["net"], str(index), str(bump["x"].quantize(MILLI)), str(bump["y"].quantize(MILLI)),
                   bump["layer"], str(bump["feeds"])]
                  for net in ("VDD", "VSS")
                  for index, bump in enumerate([b for b in bumps if b["net"] == net], start=1)]
        text += simple_table(["Net", "Bump", "X", "Y", "Layer", "Feed points"], listed, {1, 2, 3, 5})
    return "\n".join(text) + "\n"


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin order and bump table from a DEF")
    parser.add_argument("def_file", help="floorplan or final DEF")
    parser.add_argument("--bumps", help="bump report of the grid stage")
    parser.add_argument("--design", default="ide_slice")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_def(arguments.def_file)
        if die[0] != 0 or die[1] != 0:
            raise Unreadable("the die origin is not (0, 0)")
        rows = signal_rows(pins, die)
        if not rows:
            raise Unreadable("no signal pins")
        bumps = match_bumps(read_bumps(arguments.bumps), pins, units) if arguments.bumps else []
    except (Unreadable, OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"pin_order.py: {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    sys.stdout.write(document(arguments.design, units, die, rows, bumps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
