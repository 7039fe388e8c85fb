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
    args = parser.parse_args()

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
        out.write("# instance                 cell                     group         x (um)     y (um)  orient\n")
        for name, cell, group, x, y, orient in sorted(rows):
            out.write(f"{name:26s} {cell:24s} {group:10s} {x:10.3f} {y:10.3f}  {orient}\n")
    print(f"spare_map: {len(rows)} spares in {len({row[2] for row in rows})} groups")


if __name__ == "__main__":
    main()
