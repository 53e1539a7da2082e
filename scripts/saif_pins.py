#!/usr/bin/env python3
# ==============================================================================
# saif_pins.py
# Net activity of a flat netlist given to cell pins
# ==============================================================================

import re
import sys

# The simulator records the nets of the netlist's module but nothing inside
# its cells, while the timer takes activity only on pins. Every pin on a net
# gets that net's record, as the timer would take it from a full dump.
# Names are written unescaped, because the timer's reader matches escaped
# brackets and dollar signs to no instance.

if len(sys.argv) != 5:
    sys.exit("usage: saif_pins.py NETLIST NET_SAIF SCOPE PIN_SAIF")
netlist_path, net_saif_path, scope, pin_saif_path = sys.argv[1:5]

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NAME + r"|[^)\s]*)\s*\)")
RECORD = re.compile(r"^\((\S+) (\(T0 .*\))\)$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Net records under the scope
# ------------------------------------------------------------------------------

with open(net_saif_path) as stream:
    lines = stream.read().splitlines()

header = []
for line in lines:
    if line.startswith("(INSTANCE"):
        break
    header.append(line)

scope_path = scope.split("/")
depth = 0
path = []
records = {}
for line in lines[len(header):]:
    if line.startswith("(INSTANCE "):
        path.append(line.split(" ", 1)[1].replace("\\", ""))
    elif line == ")" and path and depth == 0:
        path.pop()
    elif line == "(NET":
        depth = 1
    elif line == ")" and depth:
        depth = 0
    elif depth and path == scope_path:
        match = RECORD.match(line)
        if match:
            records[match.group(1).replace("\\", "")] = match.group(2)
if not records:
    sys.exit(f"{net_saif_path}: no nets under {scope}")

# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------

with open(netlist_path) as stream:
    text = stream.read()
body = text[text.index(";", text.index("module ")) + 1:]

cells = []
pins = 0
missing = set()
for cell_type, instance, connections in INSTANCE.findall(body):
    if cell_type in ("wire", "input", "output", "assign", "endmodule"):
        continue
    entries = []
    for pin, net in CONNECTION.findall(connections):
        if net.startswith("{"):
            bits = [plain(bit) for bit in net[1:-1].split(",")]
            nets = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
        else:
            nets = [(pin, plain(net))]
        for pin_name, net_name in nets:
            if not net_name or "'" in net_name:
                continue
            if net_name in records:
                entries.append(f"({pin_name} {records[net_name]})")
            else:
                missing.add(net_name)
    if entries:
        cells.append((plain(instance), entries))
        pins += len(entries)

# ------------------------------------------------------------------------------
# Pin records
# ------------------------------------------------------------------------------

with open(pin_saif_path, "w") as stream:
    stream.write("\n".join(header) + "\n")
    for name in scope_path:
        stream.write(f"(INSTANCE {name}\n")
    stream.write("(NET\n")
    for net, record in records.items():
        stream.write(f"({net} {record})\n")
    stream.write(")\n")
    for instance, entries in cells:
        stream.write(f"(INSTANCE {instance}\n(NET\n")
        stream.write("\n".join(entries) + "\n)\n)\n")
    stream.write(")\n" * len(scope_path) + ")\n")

print(f"{len(records)} nets, {len(cells)} cells, {pins} pins with activity, "
      f"{len(missing)} nets without a record")
