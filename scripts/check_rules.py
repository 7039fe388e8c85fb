#!/usr/bin/env python3
# ============================================================================
# check_rules.py    Technology rules and routing layers in the routed layout
# ============================================================================

import argparse
import bisect
import copy
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader

PADDING_MIN_PINS = 6
RESERVED_LAYERS  = ("M6", "M7")
RESERVED_EVERY   = 4
TRUNK_LAYERS     = ("M6", "M7")
SIGNAL_LEVELS    = (2, 7)
CLOCK_PORTS      = ("clk", "ring_clk")
PHYSICAL_ONLY    = re.compile(r"^(FILLER|DECAP)")
TREE_CELL        = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
# A via stack from an M1 pin up to M6 steps over a few tracks of M2 to M5,
# well under a micron, while a route between two cells spans at least a row.
PIN_ACCESS_REACH = 1.0


def overlaps(low, high, strips):
    """True when [low, high) meets any strip of a sorted list."""
    at = bisect.bisect_right(strips, (high, high))
    for strip_low, strip_high in strips[max(0, at - 2):at + 1]:
        if low < strip_high and high > strip_low:
            return True
    return False


# ----------------------------------------------------------------------------
# Padding around cells with many signal pins
# ----------------------------------------------------------------------------

def check_padding(layout):
    library = layout.library
    site = round(0.054 * layout.units)
    rows = {}
    for component in layout.components.values():
        master = library.masters[component.master]
        if PHYSICAL_ONLY.match(component.master):
            continue
        width = round(master.width * layout.units)
        if master.kind == "BLOCK":
            height = round(master.height * layout.units)
            row_height = round(0.27 * layout.units)
            for y in range(component.y - component.y % row_height, component.y + height, row_height):
                rows.setdefault(y, []).append((component.x, component.x + width, None))
            continue
        rows.setdefault(component.y, []).append((component.x, component.x + width, component))

    padded = 0
    tight = []
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for index, (left, right, component) in enumerate(cells):
            if component is None or len(library.signal_pins(component.master)) < PADDING_MIN_PINS:
                continue
            padded += 1
            gap_left = left - cells[index - 1][1] if index > 0 else None
            gap_right = cells[index + 1][0] - right if index + 1 < len(cells) else None
            if (gap_left is not None and gap_left < site) or (gap_right is not None and gap_right < site):
                tight.append(f"{component.name} ({component.master}) gaps {gap_left} {gap_right}")
    return padded, tight


# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

def reserved_strips(layout):
    strips = {}
    for name in RESERVED_LAYERS:
        layer = layout.library.layers[name]
        axis = "Y" if layer.direction == "HORIZONTAL" else "X"
        start, count, step = layout.tracks[(name, axis)]
        half = round(layer.width * layout.units) // 2
        centers = [start + index * step for index in range(0, count, RESERVED_EVERY)]
        strips[name] = (axis, sorted((center - half, center + half) for center in centers))
    return strips


def shapes_of(layout, net):
    for shape in net.wires:
        yield shape
    for name, x, y in net.vias:
        for layer, x1, y1, x2, y2 in layout.via_shapes(name):
            yield (layer, x + x1, y + y1, x + x2, y + y2)


def track_spacing(layout, layer, shape_width):
    """Spacing that a minimum-width wire on a track needs from a shape."""
    layer = layout.library.layers[layer]
    width = max(shape_width / layout.units, layer.width)
    spacing = layer.width
    for table_width, table_spacing in layer.spacing:
        if width >= table_width - 1e-9:
            spacing = table_spacing
    return round(spacing * layout.units)


def check_reserved(layout):
    """Shapes on a reserved track, and shapes beside one that a wire on the
    track would come too close to."""
    strips = reserved_strips(layout)
    findings = {"signal": [], "supply": [], "spacing": []}
    tracks = set()
    for kind, nets in (("signal", layout.nets.values()), ("supply", layout.special.values())):
        for net in nets:
            for layer, x1, y1, x2, y2 in shapes_of(layout, net):
                if layer not in strips:
                    continue
                axis, spans = strips[layer]
                low, high = (y1, y2) if axis == "Y" else (x1, x2)
                where = f"{net.name} on {layer} at ({x1 / layout.units:.3f}, {y1 / layout.units:.3f})"
                if overlaps(low, high, spans):
                    findings[kind].append(where)
                    continue
                spacing = track_spacing(layout, layer, min(x2 - x1, y2 - y1))
                if overlaps(low - spacing + 1, high + spacing - 1, spans):
                    findings["spacing"].append(f"{where}, {(x2 - x1) / layout.units:.3f} by "
                                               f"{(y2 - y1) / layout.units:.3f} um")
                    at = bisect.bisect_right(spans, (high + spacing, high + spacing))
                    for index in range(max(0, at - 2), min(len(spans), at + 1)):
                        if low - spacing + 1 < spans[index][1] and high + spacing - 1 > spans[index][0]:
                            tracks.add((layer, index))
    return findings, tracks


# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

def clock_nets(layout):
    """Clock nets as name and whether the net reaches a sink."""
    loads = {}
    for net in layout.nets.values():
        for instance, pin in net.pins:
            loads.setdefault(instance, {})[pin] = net.name
    port_nets = [layout.ports[port]["net"] for port in CLOCK_PORTS if port in layout.ports]
    found = {}
    pending = list(port_nets)
    while pending:
        name = pending.pop()
        if name in found or name not in layout.nets:
            continue
        net = layout.nets[name]
        leaf = False
        for instance, pin in net.pins:
            if instance == "PIN":
                continue
            master = layout.library.masters[layout.components[instance].master]
            if master.pins[pin]["direction"] == "OUTPUT":
                continue
            if TREE_CELL.match(master.name) and pin in ("A", "CLK"):
                for output, info in master.pins.items():
                    if info["direction"] == "OUTPUT" and output in loads.get(instance, {}):
                        pending.append(loads[instance][output])
            else:
                leaf = True
        found[name] = leaf
    return found


def box_reach(box, pin):
    """Distance from a pin shape to the farthest corner of a box."""
    x1, y1, x2, y2 = box
    px1, py1, px2, py2 = pin
    reach = 0.0
    for x, y in ((x1, y1), (x1, y2), (x2, y1), (x2, y2)):
        dx = max(px1 - x, 0, x - px2)
        dy = max(py1 - y, 0, y - py2)
        reach = max(reach, (dx * dx + dy * dy) ** 0.5)
    return reach


def check_trunks(layout):
    """Trunk nets off M6 and M7 only as pin access.

    Every wire, and every via pad, of a trunk net below M6 must lie within
    PIN_ACCESS_REACH of a pin that the net connects.
    """
    nets = clock_nets(layout)
    trunks = [name for name, leaf in nets.items() if not leaf]
    limit = PIN_ACCESS_REACH * layout.units
    faults = []
    longest = (0.0, "")
    total = 0
    for name in trunks:
        net = layout.nets[name]
        pins = []
        for instance, pin in net.pins:
            if instance in layout.components:
                pins += [shape[1:] for shape in layout.pin_shapes(instance, pin)]
        pins += [box[1:] for port, info in layout.ports.items() if info["net"] == name for box in info["boxes"]]
        shapes = [shape for shape in shapes_of(layout, net) if shape[0] in layout.library.layers
                  and layout.library.layers[shape[0]].kind == "ROUTING" and shape[0] not in TRUNK_LAYERS]
        for layer, x1, y1, x2, y2 in shapes:
            total += max(x2 - x1, y2 - y1)
            reach = min((box_reach((x1, y1, x2, y2), pin) for pin in pins), default=float("inf"))
            where = f"{name} on {layer} at ({x1 / layout.units:.3f}, {y1 / layout.units:.3f})"
            if reach > longest[0]:
                longest = (reach, where)
            if reach > limit:
                faults.append(f"{where}, {reach / layout.units:.3f} um from its nearest pin")
    return len(nets), len(trunks), faults, longest[0] / layout.units, longest[1], total / layout.units


# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------

def check_layers(layout):
    library = layout.library
    faults = []
    unrouted = 0
    for net in layout.nets.values():
        if not net.wires and not net.vias and len(net.pins) > 1:
            unrouted += 1
        for layer, x1, y1, x2, y2 in net.wires:
            level = library.layers[layer].level
            if level < SIGNAL_LEVELS[0] or level > SIGNAL_LEVELS[1]:
                faults.append(f"{net.name} wire on {layer}")
        for name, x, y in net.vias:
            levels = [library.layers[layer].level for layer in layout.via_layers(name)]
            if max(levels) > SIGNAL_LEVELS[1]:
                faults.append(f"{net.name} via {name} reaches {layout.via_layers(name)[-1]}")
    return unrouted, faults


# ----------------------------------------------------------------------------
# Damage for the self-test
# ----------------------------------------------------------------------------

def damage(layout):
    """Breaks each rule once on a copy of the layout."""
    layout = copy.deepcopy(layout)
    library = layout.library
    site = round(0.054 * layout.units)

    # A padded cell gets a neighbour that abuts it. Fill is left out, so that
    # the damage also lands in a filled layout.
    rows = {}
    for component in layout.components.values():
        if library.masters[component.master].kind != "BLOCK" and not PHYSICAL_ONLY.match(component.master):
            rows.setdefault(component.y, []).append(component)
    for cells in rows.values():
        cells.sort(key=lambda component: component.x)
        for left, right in zip(cells, cells[1:]):
            if len(library.signal_pins(left.master)) >= PADDING_MIN_PINS:
                right.x = left.x + round(library.masters[left.master].width * layout.units)
                break
        else:
            continue
        break

    # A signal wire along a reserved M6 track, one on M1 and one on M8.
    axis, spans = reserved_strips(layout)["M6"]
    center = (spans[len(spans) // 2][0] + spans[len(spans) // 2][1]) // 2
    net = next(net for net in layout.nets.values() if net.use == "SIGNAL" and len(net.pins) > 1)
    x = (layout.die[0] + layout.die[2]) // 2
    layout.statement("NETS", f"- {net.name}_damaged ( PIN {net.name}_damaged ) + ROUTED M6 ( {x} {center} ) ( {x + 2000} * ) "
                     f"NEW M1 ( {x} {center + 500} ) ( {x + 2000} * ) NEW M8 ( {x} {center + 1000} ) ( {x + 2000} * ) + USE SIGNAL ;")

    # A supply strap along a reserved M7 track
    axis, spans = reserved_strips(layout)["M7"]
    low, high = spans[len(spans) // 2]
    supply = next(iter(layout.special.values()))
    supply.wires.append(("M7", low, layout.die[1], high, layout.die[3]))

    # A wide supply pad 20 nm beside a reserved M6 track
    axis, spans = reserved_strips(layout)["M6"]
    low, high = spans[len(spans) // 3]
    gap = round(0.020 * layout.units)
    size = round(0.054 * layout.units)
    supply.wires.append(("M6", x, high + gap, x + size, high + gap + size))

    # A buffer in front of every clock load makes the port net a trunk, which
    # then runs on M3.
    port_net = layout.ports["clk"]["net"]
    clock_net = layout.nets[port_net]
    buffer = layout_reader.Component("damaged_clock_buffer", "BUFx4_ASAP7_75t_R", x, layout.die[3] // 2, "PLACED")
    layout.components[buffer.name] = buffer
    leaf_net = layout_reader.Net("damaged_clock_leaf", "CLOCK", [pin for pin in clock_net.pins if pin[0] != "PIN"] + [(buffer.name, "Y")])
    layout.nets[leaf_net.name] = leaf_net
    clock_net.pins = [pin for pin in clock_net.pins if pin[0] == "PIN"] + [(buffer.name, "A")]
    clock_net.wires.append(("M3", x - 20000, buffer.y, x, buffer.y + 36))
    return layout


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(layout):
    failed = set()

    def report(name, ok, detail, examples=()):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<26} {detail}")
        for example in list(examples)[:3]:
            print(f"      {example}")
        if not ok:
            failed.add(name)

    unrouted, layer_faults = check_layers(layout)
    report("routed", unrouted == 0, f"{unrouted} nets with pins and no wires")

    padded, tight = check_padding(layout)
    report("padding", not tight, f"{len(tight)} of {padded} cells with {PADDING_MIN_PINS} or more signal pins lack a free site", tight)

    reserved, tracks = check_reserved(layout)
    report("reserved tracks, signal", not reserved["signal"], f"{len(reserved['signal'])} shapes on every {RESERVED_EVERY}th M6 or M7 track", reserved["signal"])
    report("reserved tracks, supply", not reserved["supply"], f"{len(reserved['supply'])} shapes", reserved["supply"])
    report("reserved tracks, spacing", not reserved["spacing"],
           f"{len(reserved['spacing'])} shapes closer to a reserved track than a wire on it may come, on {len(tracks)} tracks",
           reserved["spacing"])

    clocks, trunks, trunk_faults, longest, longest_at, total = check_trunks(layout)
    # Before the clock tree every clock net reaches registers, so the rule
    # cannot be judged and the check fails.
    report("clock trunk layers", trunks > 0 and not trunk_faults,
           f"{trunks} of {clocks} clock nets above the leaves, {len(trunk_faults)} shapes off "
           f"{'/'.join(TRUNK_LAYERS)} beyond {PIN_ACCESS_REACH} um of a pin", trunk_faults)
    print(f"      longest pin access {longest:.3f} um ({longest_at}), {total:.1f} um of wire and pads below M6")

    report("signal layers", not layer_faults, f"{len(layer_faults)} wires or vias outside M2 to M7", layer_faults)
    return failed


parser = argparse.ArgumentParser()
parser.add_argument("--selftest", action="store_true", help="damage a copy and expect every rule to fail")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("layout")
args = parser.parse_args()

if not os.path.exists(args.layout):
    print(f"check_rules: FAIL, no layout at {args.layout}")
    sys.exit(1)
design = layout_reader.load(args.tech_lef, args.lef, args.layout)
print(f"check_rules: {args.layout}, {len(design.components)} components, {len(design.nets)} nets")

if args.selftest:
    print("check_rules: damaged copy")
    failed = run(damage(design))
    expected = {"padding", "reserved tracks, signal", "reserved tracks, supply", "reserved tracks, spacing",
                "clock trunk layers", "signal layers"}
    if expected <= failed:
        print("check_rules: self-test PASS, every damage was found")
        sys.exit(0)
    print(f"check_rules: self-test FAIL, not found: {', '.join(sorted(expected - failed))}")
    sys.exit(1)

failed = run(design)
print(f"check_rules: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
