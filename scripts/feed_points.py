#!/usr/bin/env python3
# ==============================================================================
# feed_points.py
# Supply feed points on the M9 straps of a DEF
# ==============================================================================

import argparse
import math
import sys

LAYER = "M9"
NETS = ("VDD", "VSS")
BUMP_PITCH = 50.0
VDD_OFFSET = 25.0
VSS_OFFSET = 25.0
PAD = 16.0
POINT_PITCH = 6.0
STRAPS_PER_PAD = 3


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(section):
    body = []
    for token in section:
        body.append(token)
        if token == ";":
            yield body
            body = []


def sections(words):
    found = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("PINS", "SPECIALNETS") and index + 2 < len(words) and words[index + 2] == ";":
            end = index + 3
            while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == word):
                end += 1
            if end + 1 >= len(words):
                raise DefError(f"{word} has no END")
            found[word] = words[index + 3:end]
            index = end + 2
        else:
            index += 1
    return found


def points(words, start):
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        if len(values) < 2:
            raise DefError(f"point without two coordinates: {' '.join(words[index:close + 1])}")
        x = found[-1][0] if values[0] == "*" and found else values[0]
        y = found[-1][1] if values[1] == "*" and found else values[1]
        found.append((int(x), int(y)))
        index = close + 1
    return found, index


def vertical(rect):
    (x0, y0), (x1, y1) = rect
    left, right = sorted((x0, x1))
    bottom, top = sorted((y0, y1))
    if top - bottom <= right - left:
        return None
    return ((left + right) / 2, bottom, top)


def special_straps(statement, straps):
    net = statement[1]
    index = 2
    while index < len(statement):
        word = statement[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(statement):
            layer = statement[index + 1]
            width = int(statement[index + 2])
            index += 3
            while index + 1 < len(statement) and statement[index] == "+" and statement[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            path, index = points(statement, index)
            if layer != LAYER or width == 0:
                continue
            for start, end in zip(path, path[1:]):
                if start[0] == end[0] and start[1] != end[1]:
                    straps.setdefault(net, []).append((start[0], min(start[1], end[1]), max(start[1], end[1])))
        elif word == "RECT" and statement[index - 1] == "+":
            layer = statement[index + 1]
            rect, index = points(statement, index + 2)
            strap = vertical(rect) if layer == LAYER and len(rect) == 2 else None
            if strap:
                straps.setdefault(net, []).append(strap)
        else:
            index += 1


# Pin shapes are relative to the pin's placed origin
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def pin_straps(statement, straps):
    if "NET" not in statement:
        return
    net = statement[statement.index("NET") + 1]
    shapes = []
    index = 0
    while index < len(statement):
        word = statement[index]
        if word == "LAYER" and statement[index - 1] == "+":
            layer = statement[index + 1]
            index += 2
            while statement[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            rect, index = points(statement, index)
            if layer == LAYER:
                shapes.append(rect)
        elif word in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
            origin, after = points(statement, index + 1)
            turn = ORIENT[statement[after]]
            for rect in shapes:
                moved = [turn(x, y) for x, y in rect]
                strap = vertical([(origin[0][0] + x, origin[0][1] + y) for x, y in moved])
                if strap:
                    straps.setdefault(net, []).append(strap)
            shapes = []
            index = after + 1
        else:
            index += 1


def read_def(path):
    try:
        with open(path) as stream:
            words = tokens(stream.read())
    except OSError as error:
        raise DefError(error.strerror)

    units = 1000
    if "MICRONS" in words:
        units = int(words[words.index("MICRONS") + 1])

    # Die
    if "DIEAREA" not in words:
        raise DefError("no DIEAREA")
    corners, _ = points(words, words.index("DIEAREA") + 1)
    if len(corners) < 2:
        raise DefError("DIEAREA has fewer than two points")
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    die = (min(xs), min(ys), max(xs), max(ys))

    # Straps of each supply, as wires and as pins
    found = sections(words)
    straps = {}
    for statement in statements(found.get("SPECIALNETS", [])):
        if statement[0] == "-":
            special_straps(statement, straps)
    for statement in statements(found.get("PINS", [])):
        if statement[0] == "-":
            pin_straps(statement, straps)

    # One entry for each strap, over its whole length
    merged = {}
    for net in NETS:
        extent = {}
        for x, bottom, top in straps.get(net, []):
            low, high = extent.get(x, (bottom, top))
            extent[x] = (min(low, bottom), max(high, top))
        if not extent:
            raise DefError(f"no {LAYER} straps of {net}")
        merged[net] = {x / units: (low / units, high / units) for x, (low, high) in sorted(extent.items())}
    return [value / units for value in die], merged


# ------------------------------------------------------------------------------
# Bumps and points
# ------------------------------------------------------------------------------

def centres(low, high, first):
    half = PAD / 2
    k = math.ceil((low + half - first) / BUMP_PITCH)
    found = []
    while first + BUMP_PITCH * k + half <= high:
        found.append(first + BUMP_PITCH * k)
        k += 1
    return found


def feed_points(die, straps, net):
    # Bump columns and rows
    x0, y0, x1, y1 = die
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    first_x = middle_x + VDD_OFFSET + (VSS_OFFSET if net == "VSS" else 0.0)
    columns = centres(x0, x1, first_x)
    rows = centres(y0, y1, middle_y)
    if not columns or not rows:
        raise DefError(f"no {net} bump fits the die")

    # The strap nearest each bump and its two neighbours
    lines = sorted(straps)
    found = []
    for bump_x in columns:
        nearest = min(range(len(lines)), key=lambda i: abs(lines[i] - bump_x))
        under = lines[nearest - 1:nearest + 2] if nearest > 0 else []
        if len(under) != STRAPS_PER_PAD or any(abs(x - bump_x) > PAD / 2 for x in under):
            raise DefError(f"{net} bump at x = {bump_x:.3f} has no {STRAPS_PER_PAD} straps under its pad")
        for bump_y in rows:
            for x in under:
                low, high = straps[x]
                for step in (-1, 0, 1):
                    y = bump_y + step * POINT_PITCH
                    if not low <= y <= high:
                        raise DefError(f"{net} point ({x:.3f}, {y:.3f}) is off its strap")
                    found.append((x, y))
    return columns, rows, found


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write(stream, name, source, die, straps, bumps):
    rule = "-" * 78
    x0, y0, x1, y1 = die
    lines = [
        f"# {rule}", f"# {name}", "# Supply feed points on the M9 straps of a die", f"# {rule}", "",
        f"# Generated by scripts/feed_points.py from {source}",
        f"# Die {x1 - x0:.3f} x {y1 - y0:.3f} um, {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on {LAYER}",
        "",
        f"# Each supply has a bump every {BUMP_PITCH:g} um in both directions, VSS {VSS_OFFSET:g} um east",
        f"# of VDD, centred on the die. A bump's {PAD:g} um pad feeds each of the three",
        f"# straps of its net nearest its centre at three points, {POINT_PITCH:g} um apart.",
        "#",
        "# Net  Bumps  Columns at x (um)",
    ]
    for net in NETS:
        columns, rows, _ = bumps[net]
        lines.append(f"# {net:<4} {len(columns) * len(rows):<6} {' '.join(f'{x:.3f}' for x in columns)}")
    lines.append(f"# Rows at y = {' '.join(f'{y:.3f}' for y in bumps['VDD'][1])} um")
    lines.append("[power]")
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines.append(",\n".join(f'  ["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in bumps[net][2]))
        lines.append("]")
    stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the supply feed points of a DEF as a [power] table.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", metavar="TOML", nargs="?", help="default: standard output")
    args = parser.parse_args()

    try:
        die, straps = read_def(args.def_file)
        bumps = {net: feed_points(die, straps[net], net) for net in NETS}
    except (DefError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"feed_points.py: {args.def_file}: {error}")

    name = args.output.rsplit("/", 1)[-1] if args.output else "feed points"
    if args.output:
        with open(args.output, "w") as stream:
            write(stream, name, args.def_file, die, straps, bumps)
    else:
        write(sys.stdout, name, args.def_file, die, straps, bumps)

    count = {net: len(bumps[net][2]) for net in NETS}
    print(f"feed points: {count['VDD']} VDD and {count['VSS']} VSS on {LAYER}", file=sys.stderr)


if __name__ == "__main__":
    main()
