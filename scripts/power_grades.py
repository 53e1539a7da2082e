#!/usr/bin/env python3
# ==============================================================================
# power_grades.py
# Power and drop per rail of both speed grades
# ==============================================================================

import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
NUMBER = r"([0-9.]+(?:[eE][-+]?[0-9]+)?)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s", re.M)
DROP = re.compile(r"^Percentage drop\s*:\s*" + NUMBER + r"\s*%", re.M)
RAILS = ("VDD", "VSS")


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")


def cell_power(path):
    totals = {group: float(total) for group, _, _, _, total in ROW.findall(read(path))}
    missing = [group for group in CELL_GROUPS if group not in totals]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return sum(totals[group] for group in CELL_GROUPS) * 1e3


def drop(path):
    found = DROP.findall(read(path))
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} drop figures")
    return float(found[0])


# Words: for each grade its name, power report folder, drop log folder and
# the block's share of the drop in percent
arguments = sys.argv[1:]
if not arguments or len(arguments) % 4:
    sys.exit("usage: power_grades.py {NAME POWER_DIR IR_DIR SHARE_PCT}...")

rows = []
try:
    for index in range(0, len(arguments), 4):
        name, power_dir, ir_dir, share = arguments[index:index + 4]
        power = {load: cell_power(f"{power_dir}/{load}.rpt") for load in ("full", "idle", "half")}
        drops = {rail: drop(f"{ir_dir}/{rail}.log") for rail in RAILS}
        rows.append((name, power, drops, float(share)))
except ValueError as error:
    print(f"FAIL  power and drop of the grades: {error}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

print(f"{'Grade':<8}{'Full':>8}{'Idle':>8}{'Ratio':>8}{'Half':>8}{'Ratio':>8}"
      f"{'VDD':>8}{'VSS':>8}{'Share':>8}")
print(f"{'':<8}{'mW':>8}{'mW':>8}{'':>8}{'mW':>8}{'':>8}{'%':>8}{'%':>8}{'%':>8}")
for name, power, drops, share in rows:
    print(f"{name:<8}{power['full']:8.3f}{power['idle']:8.3f}{100 * power['idle'] / power['full']:7.1f}%"
          f"{power['half']:8.3f}{100 * power['half'] / power['full']:7.1f}%"
          f"{drops['VDD']:8.2f}{drops['VSS']:8.2f}{share:8.2f}")

# ------------------------------------------------------------------------------
# Drop against the block's share
# ------------------------------------------------------------------------------

failed = False
for name, power, drops, share in rows:
    for rail in RAILS:
        verdict = "PASS" if drops[rail] <= share else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  drop of {name} on {rail}: {drops[rail]:.2f}% (block's share {share:.2f}%)")

sys.exit(1 if failed else 0)
