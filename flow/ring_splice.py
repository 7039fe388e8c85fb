#!/usr/bin/env python3
# ============================================================================
# ring_splice.py    ECO wires from the scratch route into the cut DEF
# ============================================================================

import argparse
import re
import sys

from ring_wires import Shape, join_wiring, net_name, split_wiring, statements

# V1 cuts are 18 nm squares. The DRC deck asks 30 nm between the corners of
# two V1 cuts (V1.S.3), which the router does not know.
CUT = 18
CORNER = 30


def read_markers(path):
    markers = []
    with open(path) as report:
        text = report.read()
    for entry in text.split("violation type:")[1:]:
        lines = entry.strip().splitlines()
        kind = lines[0].strip()
        sources = [source.split(":", 1)[1] for source in lines[1].split("srcs:")[1].split()
                   if source.startswith("net:")]
        where = re.findall(r"-?\d+\.\d+", lines[2])
        markers.append((kind, sources, where))
    return markers


def v1_points(elements):
    points = []
    for element in elements:
        shape = Shape(element)
        if shape.kind == "via" and shape.layers == ("M1", "M2"):
            points.append(shape.points[0])
    return points


def corner_close(first, second):
    dx = abs(first[0] - second[0]) - CUT
    dy = abs(first[1] - second[1]) - CUT
    return dx > 0 and dy > 0 and dx * dx + dy * dy < CORNER * CORNER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cut", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--join-nets", required=True)
    parser.add_argument("--whole", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    parent_of = {}
    with open(args.join_nets) as listing:
        for line in listing:
            join, parent = line.split()[:2]
            parent_of[join] = parent
    with open(args.whole) as listing:
        whole = {line.strip() for line in listing if line.strip()}

    # The router's markers. In the scratch copy a join and the held wires of
    # its net meet at the join's target pin, which reads as a short and a
    # small area there, but in the layout they are one net.
    real = []
    parents = set(parent_of.values())
    for kind, sources, where in read_markers(args.drc):
        if sources and all(source in parents or source in parent_of for source in sources) \
                and any(source in parents for source in sources) \
                and len({parent_of.get(source, source) for source in sources}) == 1:
            continue
        real.append((kind, sources, where))
    for kind, sources, where in real:
        print(f"ring_splice: router marker {kind} of {' '.join(sources)} at {' '.join(where)}")
    if real:
        sys.exit(f"ring_splice: {len(real)} router markers")

    routed = {}
    _, scratch, _ = statements(args.routed)
    for text in scratch:
        routed[net_name(text)] = split_wiring(text)[1]

    head, nets, tail = statements(args.cut)
    added = {}
    for join, parent in parent_of.items():
        if not routed.get(join):
            sys.exit(f"ring_splice: join {join} has no wires")
        added.setdefault(parent, []).extend(routed[join])
    new_vias = []
    done = set()
    for index, text in enumerate(nets):
        name = net_name(text)
        header, elements = split_wiring(text)
        if name.startswith("eco_") or name in whole:
            if elements:
                sys.exit(f"ring_splice: {name} still has wires of 2.1")
            if not routed.get(name):
                sys.exit(f"ring_splice: {name} has no wires")
            elements = routed[name]
            new_vias.extend(v1_points(elements))
        elif name in added:
            if not elements:
                sys.exit(f"ring_splice: {name} lost its wires")
            elements = elements + added[name]
            new_vias.extend(v1_points(added[name]))
        else:
            continue
        nets[index] = join_wiring(header, elements)
        done.add(name)
    missing = (set(added) | whole) - done
    if missing:
        sys.exit(f"ring_splice: nets not found: {' '.join(sorted(missing))}")

    # V1 corner spacing of every new cut against every cut of the layout
    grid = {}
    for text in nets:
        for element in split_wiring(text)[1]:
            if "VIA12" in element:
                for point in v1_points([element]):
                    grid.setdefault((point[0] // 100, point[1] // 100), []).append(point)
    close = set()
    for new in new_vias:
        for column in range(new[0] // 100 - 1, new[0] // 100 + 2):
            for row in range(new[1] // 100 - 1, new[1] // 100 + 2):
                for other in grid.get((column, row), []):
                    if corner_close(new, other):
                        close.add((new, other))
    close = sorted(close)
    for new, other in close:
        print(f"ring_splice: V1 corner spacing at ({new[0] / 1000:.3f}, {new[1] / 1000:.3f}) "
              f"against ({other[0] / 1000:.3f}, {other[1] / 1000:.3f})")
    if close:
        sys.exit(f"ring_splice: {len(close)} new V1 cuts within {CORNER} nm of another cut's corner")

    with open(args.out, "w") as out:
        out.write(head)
        out.writelines(nets)
        out.write(tail)
    print(f"ring_splice: {len(done)} nets spliced, {len(parent_of)} joins, {len(new_vias)} new V1 cuts, "
          f"no router marker, no V1 corner within {CORNER} nm")


if __name__ == "__main__":
    main()
