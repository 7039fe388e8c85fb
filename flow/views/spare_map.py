#!/usr/bin/env python3
# ============================================================================
# spare_map.py    Spare map of the layout for metal-only fixes
# ============================================================================

import argparse
import re

NAME = re.compile(r"(spare_g\d+)_(tielo|[a-z0-9]+_\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", help="change list of a metal fix, whose used spares are marked")
    args = parser.parse_args()

    used = None
    if args.changes:
        used = set()
        with open(args.changes) as changes:
            for line in changes:
                words = line.split()
                if words[:1] == ["use"]:
                    used.add(words[1])

    rows = []
    with open(args.definition) as definition:
        in_components = False
        for line in definition:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[:1] == ["-"]:
                found = NAME.match(words[1])
                if found:
                    at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                    rows.append((words[1], words[2], found.group(1), int(words[at + 2]) / 1000,
                                 int(words[at + 3]) / 1000, words[at + 5]))

    with open(args.out, "w") as out:
        out.write("# Spare cells of organetto_tq, written by flow/views/spare_map.py from the final DEF\n")
        if used is None:
            out.write("# instance                 cell                     group         x (um)     y (um)  orient\n")
        else:
            out.write(f"# Spares marked used are taken by the change list {args.changes}\n")
            out.write("# instance                 cell                     group         x (um)     y (um)  orient"
                      "  state\n")
        for name, cell, group, x, y, orient in sorted(rows):
            line = f"{name:26s} {cell:24s} {group:10s} {x:10.3f} {y:10.3f}  {orient}"
            if used is not None:
                line = f"{line:78s}  {'used' if name in used else 'free'}"
            out.write(line + "\n")
    if used is not None and not used <= {row[0] for row in rows}:
        raise SystemExit(f"spare_map: used spares not in the layout: {' '.join(sorted(used - {row[0] for row in rows}))}")
    print(f"spare_map: {len(rows)} spares in {len({row[2] for row in rows})} groups"
          + (f", {len(used)} used" if used is not None else ""))


if __name__ == "__main__":
    main()
