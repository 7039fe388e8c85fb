#!/usr/bin/env python3
# ============================================================================
# scan_damage.py    Break one scan chain in a netlist copy
# ============================================================================

import re
import sys

path = sys.argv[1]
text = open(path).read()

# The scan input of one flop in the middle of the netlist is tied low, so
# every bit shifted past it is lost.
links = [found for found in re.finditer(r"\.SI\(([^()]+)\)", text)]
if not links:
    sys.exit("scan_damage: no SI pin in the netlist")
link = links[len(links) // 2]
text = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
open(path, "w").write(text)
print(f"scan_damage: SI of net {link.group(1).strip()} tied low")
