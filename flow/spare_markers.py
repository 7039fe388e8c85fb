#!/usr/bin/env python3
# ============================================================================
# spare_markers.py    Router markers of a spare routing round
# ============================================================================

import argparse
import re
import sys

UNITS = 1000


def read_markers(path):
    markers = []
    with open(path) as report:
        text = report.read()
    for entry in text.split("violation type:")[1:]:
        lines = entry.strip().splitlines()
        kind = lines[0].strip()
        sources = lines[1].split("srcs:")[1].split()
        numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", lines[2])]
        layer = lines[2].split("on Layer")[-1].strip()
        centre = ((numbers[0] + numbers[2]) / 2 * UNITS, (numbers[1] + numbers[3]) / 2 * UNITS)
        markers.append((kind, layer, sources, centre))
    return markers


VIA = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(VIA12\S*)")


def first_vias(path, names):
    """Centres of the V1 vias of the named nets of a DEF."""
    found = {}
    with open(path) as definition:
        in_nets = False
        name = None
        for line in definition:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            head = re.match(r"\s*-\s+(\S+)", line)
            if head:
                name = head.group(1)
            if name in names:
                found.setdefault(name, []).extend((int(x), int(y)) for x, y, via in VIA.findall(line))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--joins", required=True)
    parser.add_argument("--avoid", required=True)
    parser.add_argument("--placed", required=True, help="placed DEF, with the leaf nets' own wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--avoid-registers", required=True,
                        help="flops whose clock pins the next round does not join")
    args = parser.parse_args()

    spares = {}
    with open(args.plan) as plan:
        for line in plan:
            group, kind, role, copy, master, x, y, orient = line.split()
            prefix = f"spare_g{int(group):03d}"
            name = f"{prefix}_tielo" if role == "tielo" else f"{prefix}_{role}_{copy}"
            spares[name] = (master, int(x), int(y))
    leaves = set()
    leaf_of = {}
    register_of = {}
    with open(args.joins) as joins:
        for line in joins:
            spare, leaf, register = line.split()
            leaves.add(leaf)
            leaf_of[spare] = leaf
            register_of[spare] = register

    # The scratch join takes the register's clock pin from its leaf net, so
    # the leaf net's held via on that pin shows as a short, a spacing and a
    # small area against the join. In the layout they are one net.
    real = []
    for kind, layer, sources, centre in read_markers(args.drc):
        nets = {source[4:] for source in sources if source.startswith("net:")}
        if nets and all(net in leaves or net.endswith("_join") for net in nets) and \
                any(net in leaves for net in nets):
            continue
        real.append((kind, layer, sources, centre))

    # The router knows no corner spacing of V1 cuts (V1.S.3 of the DRC deck,
    # 30 nm), and a join's via may stand diagonally beside the leaf net's own
    # via on the joined pin (run 28). The next round joins that spare flop at
    # another flop's pin.
    join_names = set()
    with open(args.routed) as definition:
        for line in definition:
            head = re.match(r"\s*-\s+(spare_g\d+_sdff_\d+_join)\s", line)
            if head:
                join_names.add(head.group(1))
    join_vias = first_vias(args.routed, join_names)
    leaf_vias = first_vias(args.placed, set(leaves))
    corners = []
    for join, vias in sorted(join_vias.items()):
        spare = join[:-len("_join")]
        own = leaf_vias.get(leaf_of.get(spare), [])
        near = [(x, y) for x, y in vias for other_x, other_y in own
                if 0 < abs(x - other_x) - 18 and 0 < abs(y - other_y) - 18
                and (abs(x - other_x) - 18) ** 2 + (abs(y - other_y) - 18) ** 2 < 30 * 30]
        if near:
            corners.append((join, spare, near[0]))
    for join, spare, (x, y) in corners:
        print(f"spare_markers: V1 corner spacing at ({x / UNITS:.3f}, {y / UNITS:.3f}) between {join} "
              f"and {leaf_of[spare]}; {register_of[spare]} is not joined again")
    with open(args.avoid_registers, "a") as out:
        for join, spare, point in corners:
            out.write(f"{register_of[spare]}\n")

    # Each marker takes the spare named in it, or the spare of its tie net or
    # join nearest to it, off its site for the next round.
    avoid = []
    for kind, layer, sources, centre in real:
        names = []
        for source in sources:
            name = source.split(":", 1)[1]
            if name in spares:
                names.append(name)
            elif name.endswith("_join"):
                names.append(name[:-len("_join")])
            elif re.fullmatch(r"spare_g\d+_tie", name):
                prefix = name[:-len("_tie")]
                group = [spare for spare in spares if spare.startswith(prefix + "_")]
                names.append(min(group, key=lambda spare: abs(spares[spare][1] - centre[0])
                                 + abs(spares[spare][2] - centre[1])))
        for name in names:
            avoid.append(spares[name])
        print(f"spare_markers: {kind} on {layer} at ({centre[0] / UNITS:.3f}, {centre[1] / UNITS:.3f}): "
              f"{' '.join(sources)}; moving {' '.join(names) or 'nothing'}")

    with open(args.avoid, "a") as out:
        for master, x, y in sorted(set(avoid)):
            out.write(f"{master} {x} {y}\n")
    print(f"spare_markers: {len(real) + len(corners)} markers on the new wires and spares, "
          f"{len(set(avoid))} sites given up, {len(corners)} joined pins given up")
    sys.exit(1 if real or corners else 0)


if __name__ == "__main__":
    main()
