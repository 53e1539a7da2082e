#!/usr/bin/env python3
# ==============================================================================
# sram_power.py
# Block power and SRAM clock edges per layout
# ==============================================================================

import argparse
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
LOADS = ("full", "half", "idle", "parked")
NUMBER = r"([0-9.]+(?:[eE][-+]?[0-9]+)?)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s", re.M)
INSTANCE_ROW = re.compile(r"^\s*" + r"\s+".join([NUMBER] * 4) + r"\s+(\S+)\s*$", re.M)
CLOCK_PINS = ("clk", "rclk", "wclk")

# The clock buffers that the layout adds for the SRAM clock pins
SRAM_CLOCK_BUFFERS = re.compile(r"^clk(buf|rep)_sram_\w+$")


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")


def groups(path):
    text = read(path)
    if "Power (Watts)" not in text:
        raise ValueError(f"{path}: no power report header")
    totals = {group: float(total) * 1e3 for group, _, _, _, total in ROW.findall(text)}
    missing = [group for group in CELL_GROUPS + ("Macro",) if group not in totals]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return totals


def instance_power(path):
    power = {name: float(total) * 1e3 for _, _, _, total, name in INSTANCE_ROW.findall(read(path))}
    if not power:
        raise ValueError(f"{path}: no instance rows")
    return power


def macros(path, masters):
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, masters)) + r")\s+(\S+)\s*\(", re.M)
    found = {name.lstrip("\\"): master for master, name in pattern.findall(read(path))}
    if not found:
        raise ValueError(f"{path}: no instance of {', '.join(masters)}")
    return found


# Rising edges of each SRAM clock pin in a run's activity, and the window
def clock_edges(path, instances):
    text = read(path)
    duration = re.search(r"^\(DURATION\s+(\d+)\)", text, re.M)
    if not duration:
        raise ValueError(f"{path}: no DURATION")
    edges = {}
    for instance in instances:
        start = text.find(f"(INSTANCE {instance}\n")
        if start < 0:
            raise ValueError(f"{path}: no activity of {instance}")
        block = text[start:text.find("(INSTANCE ", start + 1)]
        for pin in CLOCK_PINS:
            toggles = re.search(r"^\(" + pin + r" .*\(TC (\d+)\)\)", block, re.M)
            if toggles:
                edges[f"{instance}/{pin}"] = (int(toggles.group(1)) + 1) // 2
    return edges, int(duration.group(1))


parser = argparse.ArgumentParser()
parser.add_argument("--masters", required=True, help="SRAM macro names, separated by spaces")
parser.add_argument("--loads", nargs="+", choices=LOADS, default=list(LOADS))
parser.add_argument("--reference-mw", type=float, required=True,
                    help="full-load standard-cell power of release 1.2")
parser.add_argument("--gated", action="append", default=[],
                    help="a layout held to the gated rules: cells within 2%% of the reference, no SRAM edge at idle")
parser.add_argument("layouts", nargs="+", metavar="NAME=POWER_DIR")
options = parser.parse_args()

layouts = []
try:
    for argument in options.layouts:
        name, _, folder = argument.partition("=")
        if not folder:
            raise ValueError(f"{argument}: not NAME=POWER_DIR")
        sram = macros(f"{folder}/tmo.v", options.masters.split())
        power = {load: groups(f"{folder}/{load}.rpt") for load in options.loads}
        instances = instance_power(f"{folder}/full/instances.rpt")
        full_edges, full_ps = clock_edges(f"{folder}/full.saif", sram)
        idle_edges, idle_ps = clock_edges(f"{folder}/idle.saif", sram)
        layouts.append((name, sram, power, instances, full_edges, full_ps, idle_edges))
except ValueError as error:
    print(f"FAIL  SRAM power: {error}")
    sys.exit(1)

unknown = [name for name in options.gated if name not in [layout[0] for layout in layouts]]
if unknown:
    print(f"FAIL  SRAM power: no layout named {', '.join(unknown)}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Block power by load
# ------------------------------------------------------------------------------

print("Block power at TT, standard cells and SRAM views, without the drop analysis load (mW)")
print(f"{'Load':<8}" + "".join(f"{name + ' cells':>16}{name + ' block':>16}" for name, *_ in layouts))
for load in options.loads:
    row = f"{load:<8}"
    for _, _, power, *_ in layouts:
        cells = sum(power[load][group] for group in CELL_GROUPS)
        row += f"{cells:16.3f}{cells + power[load]['Macro']:16.3f}"
    print(row)

# ------------------------------------------------------------------------------
# SRAM clock pins in the full-load run
# ------------------------------------------------------------------------------

print()
print("SRAM clock pins, full-load run: rising edges and the macro's power (mW)")
pins = sorted(layouts[0][4])
print(f"{'Pin':<34}" + "".join(f"{name + ' edges':>16}{name + ' mW':>12}" for name, *_ in layouts))
for pin in pins:
    row = f"{pin:<34}"
    for _, _, _, instances, edges, _, _ in layouts:
        instance = pin.split("/")[0]
        if pin not in edges or instance not in instances:
            print(f"FAIL  SRAM power: {pin} missing in a layout")
            sys.exit(1)
        row += f"{edges[pin]:16d}{instances[instance]:12.3f}"
    print(row)
row = f"{'window, ns':<34}"
for _, _, _, _, _, window_ps, _ in layouts:
    row += f"{window_ps / 1000:16.0f}{'':>12}"
print(row)

print()
print("SRAM clock gates and buffers, full-load run (mW)")
for name, sram, _, instances, *_ in layouts:
    wrappers = tuple(instance.rpartition(".")[0] + "." for instance in sram)
    gates = re.compile(r"^(" + "|".join(map(re.escape, wrappers)) + r")u_(clock|read|write)_gate\.u_icg$")
    cells = {cell: power for cell, power in instances.items() if gates.match(cell) or SRAM_CLOCK_BUFFERS.match(cell)}
    print(f"{name:<12}{len(cells):4d} cells {sum(cells.values()):9.4f}")

# ------------------------------------------------------------------------------
# Rules of the gated layouts
# ------------------------------------------------------------------------------

failed = False
print()
for name, _, power, _, _, _, idle_edges in layouts:
    if name not in options.gated:
        continue
    cells = sum(power["full"][group] for group in CELL_GROUPS)
    change = cells / options.reference_mw - 1
    verdict = "PASS" if abs(change) <= 0.02 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}  {name} full-load cells {cells:.3f} mW, {100 * change:+.1f}% of {options.reference_mw:.3f} "
          f"(within 2%)")
    clocked = {pin: count for pin, count in idle_edges.items() if count}
    verdict = "PASS" if not clocked else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}  {name} idle run: {sum(clocked.values())} SRAM clock edges"
          + (f" ({', '.join(clocked)})" if clocked else ""))

sys.exit(1 if failed else 0)
