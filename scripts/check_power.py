#!/usr/bin/env python3
# ==============================================================================
# check_power.py
# Idle and half-load power against full load
# ==============================================================================

import re
import sys

IDLE_LIMIT = 0.15
HALF_LIMIT = 0.60

# Standard cells are the sequential, combinational and clock groups of
# report_power; macros and pads stay out.
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
NUMBER = r"([0-9.]+(?:[eE][-+]?[0-9]+)?)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s", re.M)


def cell_power(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    if "Power (Watts)" not in text:
        raise ValueError(f"{path}: no power report header")
    totals = {}
    for group, internal, switching, leakage, total in ROW.findall(text):
        if group in totals:
            raise ValueError(f"{path}: group {group} twice")
        totals[group] = float(total)
    missing = [group for group in CELL_GROUPS + ("Macro", "Total") if group not in totals]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return totals


if len(sys.argv) != 4:
    sys.exit("usage: check_power.py IDLE_REPORT HALF_REPORT FULL_REPORT")

try:
    groups = [cell_power(path) for path in sys.argv[1:4]]
except ValueError as error:
    print(f"FAIL  power ratios: {error}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

print(f"{'Load':<6}{'Clock':>9}{'Registers':>11}{'Logic':>9}{'Cells':>9}{'SRAMs':>9}  (mW)")
for name, totals in zip(("idle", "half", "full"), groups):
    cells = sum(totals[group] for group in CELL_GROUPS)
    print(f"{name:<6}{totals['Clock'] * 1e3:9.3f}{totals['Sequential'] * 1e3:11.3f}"
          f"{totals['Combinational'] * 1e3:9.3f}{cells * 1e3:9.3f}{totals['Macro'] * 1e3:9.3f}")

idle, half, full = (sum(totals[group] for group in CELL_GROUPS) for totals in groups)
if full <= 0.0:
    print(f"FAIL  power ratios: full-load cell power is {full:g} W")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------

failed = False
for name, power, limit in (("idle", idle, IDLE_LIMIT), ("half load", half, HALF_LIMIT)):
    ratio = power / full
    verdict = "PASS" if ratio <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}  {name + ' power':<16} {100 * ratio:5.1f}% of full  "
          f"({power * 1e3:.3f} of {full * 1e3:.3f} mW, limit {100 * limit:.0f}%)")

sys.exit(1 if failed else 0)
