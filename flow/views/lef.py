#!/usr/bin/env python3
# ============================================================================
# lef.py    Abstract of the block for the encoder top
# ============================================================================

import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import layout_reader


class Layout(layout_reader.Layout):
    """DEF reader that also keeps each port's direction and use."""

    def port(self, text):
        super().port(text)
        words = text.split()
        port = self.ports[words[1]]
        port["direction"] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        port["use"] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"


def spacing_table(path, name):
    """Spacings of a layer's width table, in um, narrowest wire first."""
    with open(path) as lef:
        text = lef.read()
    block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S).group(1)
    table = re.search(r"^\s*SPACINGTABLE(.*?);", block, re.M | re.S)
    return [float(value) for value in re.findall(r"WIDTH\s+\S+\s+(\S+)", table.group(1))]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def meets(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def outermost(boxes):
    """Distinct boxes without those that lie inside another."""
    kept = []
    buckets = {}
    grid = 2000
    for box in sorted(set(boxes), key=lambda box: (-(box[2] - box[0]) * (box[3] - box[1]), box)):
        keys = [(x, y) for x in range(box[0] // grid, box[2] // grid + 1) for y in range(box[1] // grid, box[3] // grid + 1)]
        if any(inside(box, other) for key in keys for other in buckets.get(key, ())):
            continue
        kept.append(box)
        for key in keys:
            buckets.setdefault(key, []).append(box)
    return sorted(kept)


def gaps(low, high, holes):
    """Spans of [low, high) between sorted, merged holes."""
    spans = []
    at = low
    for hole_low, hole_high in holes:
        if hole_low > at:
            spans.append((at, min(hole_low, high)))
        at = max(at, hole_high)
    if at < high:
        spans.append((at, high))
    return [span for span in spans if span[1] > span[0]]


def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    return result


def shapes_by_layer(layout, layers):
    """Every wire and via shape on the given layers, with its net. A via
    generated from a rule can end on half a unit, so it is rounded outward."""
    found = {layer: [] for layer in layers}
    for nets in (layout.nets.values(), layout.special.values()):
        for net in nets:
            for layer, *box in net.wires:
                if layer in found:
                    found[layer].append((tuple(box), net.name))
            for name, x, y in net.vias:
                for layer, x1, y1, x2, y2 in layout.via_shapes(name):
                    if layer in found:
                        box = (math.floor(x + x1), math.floor(y + y1), math.ceil(x + x2), math.ceil(y + y2))
                        found[layer].append((box, net.name))
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--north-layer", required=True)
parser.add_argument("--west-layer", required=True)
parser.add_argument("--reserved-layers", nargs="+", required=True)
parser.add_argument("--reserved-every", type=int, required=True)
parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
parser.add_argument("--strap-layer", required=True, help="supply straps below the pins, given as obstruction")
parser.add_argument("--clock-ports", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

library = layout_reader.Library()
library.read(args.tech_lef)
layout = Layout(library)
layout.read(args.definition)
units = layout.units
die_llx, die_lly, die_urx, die_ury = layout.die
die = (die_llx, die_lly, die_urx, die_ury)
routing = sorted((layer for layer in library.layers.values() if layer.kind == "ROUTING"), key=lambda layer: layer.level)
lowest_pin_level = min(library.layers[args.west_layer].level, library.layers[args.north_layer].level)
problems = []


def um(value, origin=0):
    return f"{(value - origin) / units:.3f}"


def rect(box):
    return f"RECT {um(box[0], die_llx)} {um(box[1], die_lly)} {um(box[2], die_llx)} {um(box[3], die_lly)} ;"


# ----------------------------------------------------------------------------
# Signal pins on their edges
# ----------------------------------------------------------------------------

pins = {}
for name, port in layout.ports.items():
    if port["use"] in ("POWER", "GROUND"):
        continue
    boxes = port["boxes"]
    if len(boxes) != 1:
        problems.append(f"{name} has {len(boxes)} shapes")
        continue
    layer, *box = boxes[0]
    if layer == args.north_layer and box[3] == die_ury:
        edge = "north"
    elif layer == args.west_layer and box[0] == die_llx:
        edge = "west"
    else:
        problems.append(f"{name} on {layer} lies on neither pin edge")
        continue
    pins[name] = {"layer": layer, "box": tuple(box), "edge": edge, "direction": port["direction"],
                  "use": "CLOCK" if name in args.clock_ports else "SIGNAL"}

# A cut-out around each pin stays clear of obstruction by the wide spacing of
# its layer, so the top's wire may reach the pin whatever width the router
# gives the obstruction.
cutouts = {args.north_layer: [], args.west_layer: []}
clearance = {layer: round(max(spacing_table(args.tech_lef, layer)) * units) for layer in cutouts}
for name, pin in pins.items():
    reach = clearance[pin["layer"]]
    x1, y1, x2, y2 = pin["box"]
    if pin["edge"] == "north":
        hole = (x1 - reach, y1 - reach, x2 + reach, die_ury)
    else:
        hole = (die_llx, y1 - reach, x2 + reach, y2 + reach)
    cutouts[pin["layer"]].append((hole, name))

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

obstructions = []
shapes = shapes_by_layer(layout, {args.west_layer, args.north_layer, *args.reserved_layers, args.strap_layer})

# Layers below the pins, and the pin layers around their cut-outs
for layer in routing:
    if layer.level < lowest_pin_level:
        obstructions.append((layer.name, None, [die]))
    elif layer.name in cutouts:
        holes = sorted(cutouts[layer.name])
        nets = {name: layout.ports[name]["net"] for _, name in holes}
        if layer.name == args.north_layer:
            depth = min(hole[1] for hole, _ in holes)
            boxes = [(die_llx, die_lly, die_urx, depth)]
            boxes += [(low, depth, high, die_ury) for low, high in gaps(die_llx, die_urx, merged((hole[0], hole[2]) for hole, _ in holes))]
            boxes += [(hole[0], depth, hole[2], hole[1]) for hole, _ in holes if hole[1] > depth]
        else:
            depth = max(hole[2] for hole, _ in holes)
            boxes = [(depth, die_lly, die_urx, die_ury)]
            boxes += [(die_llx, low, depth, high) for low, high in gaps(die_lly, die_ury, merged((hole[1], hole[3]) for hole, _ in holes))]
            boxes += [(hole[2], hole[1], depth, hole[3]) for hole, _ in holes if hole[2] < depth]
        # Wires of other nets inside a cut-out are obstruction too, and must
        # leave the pin itself free.
        entering = set()
        for box, net in shapes[layer.name]:
            for hole, name in holes:
                if meets(box, hole) and net != nets[name]:
                    boxes.append(box)
                    entering.add(f"{net} at {name}")
                    if meets(box, pins[name]["box"]):
                        problems.append(f"{net} on {layer.name} covers pin {name}")
        if entering:
            print(f"lef: {len(entering)} wires of other nets enter pin cut-outs on {layer.name}: {', '.join(sorted(entering, key=natural))}")
        obstructions.append((layer.name, None, outermost(boxes)))

# Reserved layers: min-width bands between the open tracks, and the block's
# own shapes that a wire on a reserved track would have to clear by more than
# the minimum spacing, or that enter the open stripe.
opened = {}
for name in args.reserved_layers:
    layer = library.layers[name]
    axis = "Y" if layer.direction == "HORIZONTAL" else "X"
    start, count, step = layout.tracks[(name, axis)]
    half_wire = round(layer.width * units) // 2
    spacings = spacing_table(args.tech_lef, name)
    half_open = half_wire + round(spacings[0] * units)
    reach = half_wire + round(max(spacings) * units)
    low, high = (die_lly, die_ury) if axis == "Y" else (die_llx, die_urx)
    centers = [start + index * step for index in range(0, count, args.reserved_every)]
    opened[name] = len(centers)
    bands = gaps(low, high, merged((center - half_open, center + half_open) for center in centers))
    if axis == "Y":
        bands = [(die_llx, band_low, die_urx, band_high) for band_low, band_high in bands]
    else:
        bands = [(band_low, die_lly, band_high, die_ury) for band_low, band_high in bands]
    obstructions.append((name, layer.width, bands))

    extra = []
    for box, net in shapes[name]:
        box_low, box_high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
        wide = min(box[2] - box[0], box[3] - box[1]) > 2 * half_wire
        limit = reach if wide else half_open
        first = bisect.bisect_right(centers, box_low - limit)
        if first < len(centers) and centers[first] < box_high + limit:
            extra.append(box)
    extra = outermost(extra)
    if extra:
        obstructions.append((name, None, extra))
        print(f"lef: {len(extra)} shapes on {name} lie within reach of a reserved track")

# Supply straps below the pin layer, as obstruction, because the top joins the
# supplies only on the pin layer and must not take the straps for pins.
obstructions.append((args.strap_layer, None, outermost(box for box, _ in shapes[args.strap_layer])))

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

supplies = {}
for name, port in layout.ports.items():
    if port["use"] not in ("POWER", "GROUND"):
        continue
    boxes = [tuple(box) for layer, *box in port["boxes"] if layer == args.supply_layer]
    if len(boxes) != len(port["boxes"]) or not boxes:
        problems.append(f"{name} has shapes off {args.supply_layer}")
    supplies[name] = {"use": port["use"], "boxes": sorted(boxes)}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

for problem in problems:
    print(f"lef: {problem}")
if problems:
    sys.exit(1)

with open(args.definition) as definition:
    design = re.search(r"^DESIGN\s+(\S+)", definition.read(4096), re.M).group(1)
lines = [
    f"# Generated by flow/views/lef.py from the final layout of {design}",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {design}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {design} 0 0 ;",
    f"  SIZE {um(die_urx, die_llx)} BY {um(die_ury, die_lly)} ;",
]
for name in sorted(pins, key=natural):
    pin = pins[name]
    lines += [
        f"  PIN {name}",
        f"    DIRECTION {pin['direction']} ;",
        f"    USE {pin['use']} ;",
        "    PORT",
        f"      LAYER {pin['layer']} ;",
        f"        {rect(pin['box'])}",
        "    END",
        f"  END {name}",
    ]
for name in sorted(supplies):
    supply = supplies[name]
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {supply['use']} ;", "    PORT", f"      LAYER {args.supply_layer} ;"]
    lines += [f"        {rect(box)}" for box in supply["boxes"]]
    lines += ["    END", f"  END {name}"]
lines.append("  OBS")
for layer, rule_width, boxes in obstructions:
    lines.append(f"    LAYER {layer} ;" if rule_width is None else f"    LAYER {layer} DESIGNRULEWIDTH {rule_width:.3f} ;")
    lines += [f"      {rect(box)}" for box in boxes]
lines += ["  END", f"END {design}", "", "END LIBRARY"]

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")

print(f"lef: {len(pins)} signal pins, {len(supplies)} supply pins, "
      + ", ".join(f"{count} open tracks on {name}" for name, count in opened.items()))
