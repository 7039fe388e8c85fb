#!/usr/bin/env python3
# ============================================================================
# ring_cut.py    Wires taken off the cut pins of the ring ECO
# ============================================================================

import argparse
import re
import sys

from ring_wires import (Shape, connected_groups, inside, join_wiring, net_name, read_pin_shapes,
                        split_wiring, statements)

# Wires above this layer are never taken off, because M6 and up keep the
# shapes of 2.1.
TOP_CUT_LAYER = 5

# A tie net runs over the inputs of its group, so one that loses inputs is
# routed again whole. Tie nets lie on M2 to M4.
TIE = re.compile(r"spare_g\d+_tie")


def crosses(shape, layer, box):
    """True if the element has metal of the layer over the box."""
    if layer not in shape.layers:
        return False
    x1, y1, x2, y2 = box
    if shape.kind == "via":
        margin = 9
        return inside((x1 - margin, y1 - margin, x2 + margin, y2 + margin), shape.points[0])
    if shape.kind == "patch":
        px1, py1, px2, py2 = shape.box
        return px1 <= x2 and x1 <= px2 and py1 <= y2 and y1 <= py2
    (sx1, sy1), (sx2, sy2) = shape.points
    return min(sx1, sx2) <= x2 and x1 <= max(sx1, sx2) and min(sy1, sy2) <= y2 and y1 <= max(sy1, sy2)


def attached(shape, shapes, pins):
    for layer, point in shape.ends():
        held = any(other is not shape and other.holds(layer, point) for other in shapes)
        held = held or any(pin_layer == layer and inside(box, point) for _, _, pin_layer, box in pins)
        if not held:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--cuts", required=True)
    parser.add_argument("--cut-shapes", required=True)
    parser.add_argument("--pin-shapes", required=True)
    parser.add_argument("--joins", required=True)
    parser.add_argument("--drivers", required=True, help="output pins of the touched nets")
    parser.add_argument("--avoid", help="pins that a join must not end at, one 'instance pin' a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--whole", required=True, help="nets left without wires, to be routed whole")
    parser.add_argument("--targets", required=True, help="joined pin and the pin of its net to route to")
    args = parser.parse_args()

    cut_shapes = read_pin_shapes(args.cut_shapes)
    pin_shapes = read_pin_shapes(args.pin_shapes)
    joined = {}
    with open(args.joins) as joins:
        for line in joins:
            instance, pin, net = line.split()
            joined.setdefault(net, []).append((instance.replace("\\", ""), pin))

    drivers = set()
    with open(args.drivers) as listing:
        for line in listing:
            instance, pin = line.split()[:2]
            drivers.add((instance.replace("\\", ""), pin))

    avoid = set()
    if args.avoid:
        with open(args.avoid) as listing:
            for line in listing:
                if line.strip():
                    instance, pin = line.split()[:2]
                    avoid.add((instance.replace("\\", ""), pin))

    head, nets, tail = statements(args.definition)
    whole = []
    targets = []
    removed_total = 0
    for index, text in enumerate(nets):
        name = net_name(text)
        if name not in cut_shapes and name not in joined:
            continue
        header, elements = split_wiring(text)
        shapes = [Shape(element) for element in elements]
        new_pins = set(joined.get(name, []))
        pins = pin_shapes.get(name, [])
        old_pins = [pin for pin in pins if (pin[0], pin[1]) not in new_pins]

        # The model of contacts must hold on the 2.1 wires, or no cut is trusted.
        all_pins = old_pins + cut_shapes.get(name, [])
        if any(not attached(shape, shapes, all_pins) for shape in shapes):
            sys.exit(f"ring_cut: the 2.1 wires of {name} have an end that touches nothing")

        # Contacts of the cut pins, then every wire left without an end
        kept = [shape for shape in shapes
                if not any(crosses(shape, layer, box) for _, _, layer, box in cut_shapes.get(name, []))]
        taken = [shape for shape in shapes if shape not in kept]
        if any(shape.top() > TOP_CUT_LAYER for shape in taken):
            sys.exit(f"ring_cut: a cut of {name} reaches above M{TOP_CUT_LAYER}")
        while name in cut_shapes:
            loose = [shape for shape in kept
                     if shape.top() <= TOP_CUT_LAYER and not attached(shape, kept, old_pins)]
            if not loose:
                break
            kept = [shape for shape in kept if shape not in loose]
            taken.extend(loose)
        removed_total += len(taken)

        # A cut can part the old pins. The piece with the driver keeps its
        # wires, and each other piece is joined to it from its pin nearest
        # to that piece, as a new pin is.
        old_names = {(instance, pin) for instance, pin, _, _ in old_pins}
        groups = [group & old_names for group in connected_groups(kept, old_pins)]
        groups = [group for group in groups if group]
        if not kept or len(old_names) < 2 or TIE.fullmatch(name):
            whole.append(name)
            kept = []
        else:
            main_group = max(groups, key=lambda group: (any(pin in drivers for pin in group), len(group)))
            main_pins = [item for item in pins if (item[0], item[1]) in main_group]

            def centre(box):
                return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

            def distance(first, second):
                (x1, y1), (x2, y2) = centre(first[3]), centre(second[3])
                return abs(x1 - x2) + abs(y1 - y2)

            loose_pieces = [sorted(group) for group in groups if group is not main_group]
            loose_pieces += [[pin] for pin in sorted(new_pins)]
            for piece in loose_pieces:
                own = [item for item in pins if (item[0], item[1]) in piece]
                # A driver's output pin is larger than most inputs and has
                # free access points beside the via of its own wire.
                choices = [item for item in main_pins if (item[0], item[1]) not in avoid]
                outputs = [item for item in choices if (item[0], item[1]) in drivers]
                start, target = min(((first, second) for first in own for second in outputs or choices),
                                    key=lambda pair: distance(*pair))
                targets.append((name, start[0], start[1], target[0], target[1]))
            if len(groups) > 1:
                print(f"ring_cut: {name} parts into {len(groups)} pieces, joined again")
        print(f"ring_cut: {name}: {len(taken)} of {len(shapes)} wire elements taken off"
              + (", routed whole" if name in whole else ""))
        nets[index] = join_wiring(header, [shape.text for shape in kept])

    with open(args.out, "w") as out:
        out.write(head)
        out.writelines(nets)
        out.write(tail)
    with open(args.whole, "w") as out:
        out.writelines(f"{name}\n" for name in whole)
    with open(args.targets, "w") as out:
        out.writelines(" ".join(item) + "\n" for item in targets)
    print(f"ring_cut: {removed_total} wire elements taken off, {len(whole)} nets to route whole, "
          f"{len(targets)} joins")


if __name__ == "__main__":
    main()
