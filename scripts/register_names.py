#!/usr/bin/env python3
# ============================================================================
# register_names.py    RTL register names for spare flops in a netlist
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    names = []
    with open(args.changes) as changes:
        for line in changes:
            words = line.split()
            if words[:1] == ["register"]:
                names.append((words[1], words[2]))
    text = open(args.netlist).read()
    for spare, register in names:
        # An instance name is a plain or an escaped identifier, and only the
        # instance statement names it.
        text, count = re.subn(r"(?<=\s)" + re.escape(spare) + r"(?=\s*\()", "\\\\" + register + " ", text)
        if count != 1:
            sys.exit(f"register_names: {spare} found {count} times in {args.netlist}")
    open(args.out, "w").write(text)
    print(f"register_names: {len(names)} spare flops named after their RTL registers")


if __name__ == "__main__":
    main()
