#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Scan chain lengths and polarities of a netlist
# ==============================================================================

import re
import sys
from collections import defaultdict

CHAINS = 8

if len(sys.argv) != 3:
    sys.exit("usage: scan_chains.py NETLIST.v PLUSARGS.f")
netlist_path, plusargs_path = sys.argv[1], sys.argv[2]

# ------------------------------------------------------------------------------
# Instances and connections
# ------------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")

with open(netlist_path) as stream:
    text = stream.read()

module = re.search(r"\bmodule\s+tmo\b.*?\bendmodule\b", text, re.S)
if module is None:
    sys.exit("FAIL  scan chains: no module tmo in " + netlist_path)

cells = {}
loads = defaultdict(list)
outputs = {}
for match in INSTANCE.finditer(module.group(0)):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(CONNECTION.findall(body))
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads[net].append((name, pin))

if not cells:
    sys.exit("FAIL  scan chains: no instances read from " + netlist_path)


def buffering(master):
    return re.match(r"(BUF|HB|CKBUF|INV|CKINV)", master) is not None


def inverting(master):
    return re.match(r"(INV|CKINV)", master) is not None


def scan_flop(master):
    return master.startswith("SDFH")


# ------------------------------------------------------------------------------
# Trace through buffers and inverters
# ------------------------------------------------------------------------------

def ends_of(net, inversions=0, depth=0):
    found = []
    if depth > 32:
        return found
    if re.fullmatch(r"scan_out\[\d\]", net):
        found.append(("port", net, inversions))
    for name, pin in loads[net]:
        master, pins = cells[name]
        if scan_flop(master) and pin == "SI":
            found.append(("flop", name, inversions))
        elif buffering(master) and pin == "A" and "Y" in pins:
            found += ends_of(pins["Y"], inversions + inverting(master), depth + 1)
    return found


failed = False
lines = []
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    fault = None
    while True:
        ends = ends_of(net)
        flops = [end for end in ends if end[0] == "flop"]
        ports = [end for end in ends if end[0] == "port"]
        if len(flops) > 1:
            fault = f"forks at net {net}"
            break
        if flops:
            _, name, path_inversions = flops[0]
            if name in visited:
                fault = f"loops at {name}"
                break
            visited.add(name)
            length += 1

            # SDFH has only QN, so every flop inverts
            inversions += path_inversions + 1
            net = cells[name][1].get("QN")
            if net is None:
                fault = f"{name} has no QN net"
                break
            continue
        if [end for end in ports if end[1] == f"scan_out[{chain}]"]:
            inversions += ports[0][2]
            break
        fault = f"ends at net {net}, off scan_out[{chain}]"
        break

    if fault or length == 0:
        failed = True
        print(f"FAIL  scan chain {chain}: {fault or 'holds no flop'}")
    else:
        print(f"      scan chain {chain}: {length} flops, {'inverting' if inversions % 2 else 'same polarity'}")
        lines.append(f"+chain_length_{chain}={length}")
        lines.append(f"+chain_invert_{chain}={inversions % 2}")

# Every scan flop sits in a chain
all_flops = [name for name, (master, _) in cells.items() if scan_flop(master)]
chained = sum(int(line.split("=")[1]) for line in lines if line.startswith("+chain_length"))
if chained != len(all_flops):
    failed = True
    print(f"FAIL  scan chains hold {chained} of {len(all_flops)} scan flops")

if failed:
    sys.exit(1)

with open(plusargs_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
