#!/usr/bin/env python3
# ============================================================================
# scan_damage.py    Break a scan chain in a netlist or layout copy
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", help="netlist whose chain in the middle is broken in place")
parser.add_argument("--layout", nargs=2, metavar=("DEF", "COPY"), help="layout and the copy to write")
parser.add_argument("--pin", nargs=2, metavar=("INSTANCE", "PIN"), help="pin that the copy moves")
parser.add_argument("--net", help="net that the pin joins in the copy")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Scan input tied low in a netlist
# ----------------------------------------------------------------------------

# The scan input of one flop in the middle of the netlist is tied low, so
# every bit shifted past it is lost.
if args.netlist:
    text = open(args.netlist).read()
    links = [found for found in re.finditer(r"\.SI\(([^()]+)\)", text)]
    if not links:
        sys.exit("scan_damage: no SI pin in the netlist")
    link = links[len(links) // 2]
    text = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
    open(args.netlist, "w").write(text)
    print(f"scan_damage: SI of net {link.group(1).strip()} tied low")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Pin moved to another net in a layout copy
# ----------------------------------------------------------------------------

if not (args.layout and args.pin and args.net):
    sys.exit("scan_damage: give a netlist, or --layout, --pin and --net")
instance, pin = args.pin
# The DEF escapes the brackets of bus names.
escaped = instance.replace("[", "\\[").replace("]", "\\]")
connection = re.compile(r"\(\s*" + re.escape(escaped) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
source, copy = args.layout
left = None
joined = False
with open(source) as definition, open(copy, "w") as out:
    in_nets = False
    statement = []
    for line in definition:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1]
            text, count = connection.subn("", text)
            if count:
                left = name
            if name == args.net:
                text = text.replace(f"- {name} ", f"- {name} ( {escaped} {pin} ) ", 1)
                joined = True
            out.write(text)
            continue
        out.write(line)
if left is None or not joined:
    sys.exit(f"scan_damage: {instance}/{pin} or net {args.net} not found in {source}")
print(f"scan_damage: {instance}/{pin} moved from {left} to {args.net}")
