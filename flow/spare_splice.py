#!/usr/bin/env python3
# ============================================================================
# spare_splice.py    Spare wires from the scratch route into the placed DEF
# ============================================================================

import argparse
import re
import sys

TIE = re.compile(r"spare_g\d+_tie")


def statements(path):
    """The NETS statements of a DEF by name, as text."""
    found = {}
    with open(path) as definition:
        in_nets = False
        buffer = []
        for line in definition:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(buffer)
                buffer = []
                found[text.split()[1]] = text
    return found


def wiring(text):
    """The routed paths of a net statement, without the closing semicolon."""
    at = text.find("+ ROUTED")
    if at < 0:
        return None
    return text[at + len("+ ROUTED"):].rstrip().rstrip(";").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--joins", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = statements(args.routed)
    # Each spare flop's join, found by its clock pin, since the spares
    # beside one register share one join
    join_of = {}
    for name, text in routed.items():
        if name.endswith("_join"):
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                join_of[instance] = name
    joined = {}
    with open(args.joins) as joins:
        for line in joins:
            spare, leaf, register = line.split()
            name = join_of.get(spare)
            if name is None or wiring(routed[name]) is None:
                sys.exit(f"spare_splice: the clock join of {spare} has no wires")
            joined.setdefault(leaf, {})[name] = wiring(routed[name])

    ties = 0
    leaves = 0
    with open(args.placed) as definition, open(args.out, "w") as out:
        in_nets = False
        buffer = []
        for line in definition:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets or line.startswith("NETS "):
                out.write(line)
                continue
            buffer.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(buffer)
            buffer = []
            name = text.split()[1]
            if TIE.fullmatch(name):
                # The tie net as the router left it, pins and wires
                if wiring(routed[name]) is None:
                    sys.exit(f"spare_splice: {name} has no wires")
                text = routed[name]
                ties += 1
            elif name in joined:
                # The leaf net keeps its wires, and each join is added to them.
                if wiring(text) is None:
                    sys.exit(f"spare_splice: leaf net {name} has no wires")
                body = text.rstrip().rstrip(";").rstrip()
                text = body + "".join(f"\n      NEW {paths}" for paths in joined[name].values()) + " ;\n"
                leaves += 1
            out.write(text)
    print(f"spare_splice: {ties} tie nets routed, {sum(len(paths) for paths in joined.values())} spare flop "
          f"clocks joined on {leaves} leaf nets")


if __name__ == "__main__":
    main()
