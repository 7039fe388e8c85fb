#!/usr/bin/env python3
# ============================================================================
# check_slvt.py    Share of SLVT cells in a layout or netlist
# ============================================================================

import argparse
import collections
import os
import re
import sys

SHARE_MAX = 0.25
FLAVOUR   = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_def(path):
    in_components = False
    with open(path) as definition:
        for line in definition:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return
            elif in_components and line.lstrip().startswith("- "):
                yield line.split()[2]


def masters_of_verilog(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found:
                yield found.group(1)


def shares(masters):
    counts = collections.Counter()
    for master in masters:
        found = FLAVOUR.search(master)
        if not found or NOT_LOGIC.match(master):
            continue
        counts[found.group(1)] += 1
    return counts


def verdict(counts):
    total = sum(counts.values())
    if total == 0:
        print("check_slvt: FAIL, no standard cells found")
        return False
    share = counts["SL"] / total
    print(f"check_slvt: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    ok = share <= SHARE_MAX
    print(f"check_slvt: {'PASS' if ok else 'FAIL'}, SLVT share {100 * share:.2f}% (at most {100 * SHARE_MAX:.0f}%)")
    return ok


parser = argparse.ArgumentParser()
parser.add_argument("--selftest", action="store_true", help="move a copy's LVT cells to SLVT and expect a failure")
parser.add_argument("design", help="DEF or Verilog netlist")
args = parser.parse_args()

if not os.path.exists(args.design):
    print(f"check_slvt: FAIL, no design at {args.design}")
    sys.exit(1)
reader = masters_of_def if args.design.endswith(".def") else masters_of_verilog
masters = list(reader(args.design))

if args.selftest:
    # Every third cell of the copy becomes SLVT.
    damaged = [FLAVOUR.sub("_ASAP7_75t_SL", master) if index % 3 == 0 else master
               for index, master in enumerate(masters)]
    if verdict(shares(damaged)):
        print("check_slvt: self-test FAIL, the damaged copy passed")
        sys.exit(1)
    print("check_slvt: self-test PASS, the damaged copy failed")
    sys.exit(0)

sys.exit(0 if verdict(shares(masters)) else 1)
