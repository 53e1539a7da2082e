#!/usr/bin/env python3
# ==============================================================================
# outline_savings.py
# Area, wire, buffers and power of two layouts
# ==============================================================================

import argparse
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
NUMBER = r"([0-9.]+(?:[eE][-+]?[0-9]+)?)"
POWER_ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s", re.M)
CORE_AREA = re.compile(r"Core area:\s*" + NUMBER + r"\s*um\^2")
ROUTER_TOTAL = re.compile(r"^Total wire length = " + NUMBER + r" um\.", re.M)

BUFFER_MASTER = re.compile(r"^(BUF|HB)")
CLOCK_TREE_NAME = re.compile(r"(^|[./])(clkbuf|clkload|clkrep|delaybuf)")
HOLD_NAME = re.compile(r"(^|[./])hold\d")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class ParseError(Exception):
    pass


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Library cells
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in read(path).splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {}
            elif name and words[:1] == ["CLASS"] and "class" not in masters[name]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                if len(words) < 4 or not all(re.fullmatch(r"[0-9.]+", word) for word in words[1:4:2]):
                    raise ParseError(f"{path}: size of {name}: {line.strip()}")
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                if set(masters[name]) != {"class", "area"}:
                    raise ParseError(f"{path}: no class or size for {name}")
                name = None
    if not masters:
        raise ParseError(f"no cells in {' '.join(paths)}")
    return masters


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------

def section(text, keyword, path):
    header = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {keyword}", header.end()) if header else -1
    if end < 0:
        raise ParseError(f"{path}: no {keyword} section")
    statements = [part.split() for part in text[header.end():end].split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(header.group(1)) or any(words[0] != "-" for words in statements):
        raise ParseError(f"{path}: {keyword} holds {len(statements)} statements, header says {header.group(1)}")
    return statements


def net_length(words):
    length = 0
    use = "SIGNAL"
    routing = False
    previous = None
    virtual = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            if words[index + 1] == "USE":
                use = words[index + 2]
            routing = words[index + 1] in ROUTING_KEYWORDS
            index += 3 if routing else 2
            previous = None
        elif not routing:
            index += 1
        elif word == "NEW":
            index += 2
            previous = None
        elif word == "(":
            close = words.index(")", index)
            point = words[index + 1:close]
            if len(point) not in (2, 3) or (previous is None and "*" in point[:2]):
                raise ParseError(f"point ( {' '.join(point)} )")
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous and not virtual:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            virtual = False
            index = close + 1
        elif word == "RECT":
            index += 7
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif re.fullmatch(r"-?\d+", word):
            raise ParseError(f"number {word} outside a point")
        else:
            index += 1
    return length, use


def read_def(path, masters):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    die_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))) / 2

    figures = {"die": die_area / scale ** 2, "cells": 0, "cell_area": 0.0,
               "buffers": 0, "clock_buffers": 0, "hold_buffers": 0}
    for words in section(text, "COMPONENTS", path):
        name, master = words[1], words[2]
        if master not in masters:
            raise ParseError(f"{path}: master {master} of {name} is in no LEF given")
        if not masters[master]["class"].startswith("CORE") or masters[master]["class"] in PHYSICAL_CLASSES:
            continue
        figures["cells"] += 1
        figures["cell_area"] += masters[master]["area"]
        if BUFFER_MASTER.match(master):
            figures["buffers"] += 1
            if CLOCK_TREE_NAME.search(name):
                figures["clock_buffers"] += 1
            elif HOLD_NAME.search(name) or master.startswith("HB"):
                figures["hold_buffers"] += 1
    figures["data_buffers"] = figures["buffers"] - figures["clock_buffers"] - figures["hold_buffers"]

    wire = 0
    for words in section(text, "NETS", path):
        try:
            length, use = net_length(words)
        except (ParseError, ValueError, IndexError) as error:
            raise ParseError(f"{path}: net {words[1]}: {error}")
        if use not in ("POWER", "GROUND"):
            wire += length
    figures["wire"] = wire / scale
    return figures


# ------------------------------------------------------------------------------
# Logs and power reports
# ------------------------------------------------------------------------------

def last_figure(pattern, path, what):
    found = pattern.findall(read(path))
    if not found:
        raise ParseError(f"{path}: no {what}")
    return float(found[-1])


def full_load_power(folder):
    path = f"{folder}/full.rpt"
    totals = {group: float(total) for group, _, _, _, total in POWER_ROW.findall(read(path))}
    missing = [group for group in CELL_GROUPS if group not in totals]
    if missing:
        raise ParseError(f"{path}: no row for {', '.join(missing)}")
    return sum(totals[group] for group in CELL_GROUPS) * 1e3


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

ROWS = (
    ("die", "Die area", "um2", "{:.1f}"),
    ("core", "Core area", "um2", "{:.1f}"),
    ("wire", "Signal wire, DEF paths", "um", "{:.0f}"),
    ("router_wire", "Signal wire, router total", "um", "{:.0f}"),
    ("buffers", "Buffers", "", "{:.0f}"),
    ("clock_buffers", "  clock tree", "", "{:.0f}"),
    ("hold_buffers", "  hold", "", "{:.0f}"),
    ("data_buffers", "  data path", "", "{:.0f}"),
    ("cells", "Standard cells", "", "{:.0f}"),
    ("cell_area", "Standard cell area", "um2", "{:.1f}"),
    ("power", "Full-load power", "mW", "{:.3f}"),
)


def change(reference, value):
    if reference is None or value is None or reference == 0:
        return "-"
    return f"{100 * (value - reference) / reference:+.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Compare the final layouts of two outlines.")
    parser.add_argument("--layout", nargs=5, action="append", required=True,
                        metavar=("NAME", "DEF", "FLOORPLAN_LOG", "ROUTE_LOG", "POWER_DIR"),
                        help="given twice, the reference first")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--without-power", action="append", default=[], metavar="NAME",
                        help="leave out the power of this layout")
    args = parser.parse_args()
    names = [layout[0] for layout in args.layout]
    if len(names) != 2 or not set(args.without_power) <= set(names):
        parser.error("two layouts are needed, and --without-power must name one of them")

    try:
        masters = read_lefs(args.lef)
        columns = []
        for name, def_path, floorplan_log, route_log, power_dir in args.layout:
            figures = read_def(def_path, masters)
            figures["core"] = last_figure(CORE_AREA, floorplan_log, "core area")
            figures["router_wire"] = last_figure(ROUTER_TOTAL, route_log, "total wire length")
            figures["power"] = None if name in args.without_power else full_load_power(power_dir)
            columns.append(figures)
    except (ParseError, ValueError, IndexError) as error:
        print(f"FAIL  outline savings: {error}")
        return 1

    print(f"{'':<28}{'':<5}{names[0]:>12}{names[1]:>12}{'Change':>9}")
    for key, label, unit, style in ROWS:
        values = [figures[key] for figures in columns]
        shown = [style.format(value) if value is not None else "skipped" for value in values]
        print(f"{label:<28}{unit:<5}{shown[0]:>12}{shown[1]:>12}{change(*values):>9}")
    for name in args.without_power:
        print(f"SKIP  full-load power of {name}: left out by --without-power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
