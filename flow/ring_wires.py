# ============================================================================
# ring_wires.py    DEF net wiring as shapes, for the ring ECO
# ============================================================================

import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
VIA = re.compile(r"\bVIA(\d)(\d)\b")


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else None


def statements(path):
    """The NETS section of a DEF: the text before it, its statements in
    order, and the text after it."""
    head, nets, tail = [], [], []
    part = head
    buffer = []
    with open(path) as definition:
        for line in definition:
            if part is head:
                head.append(line)
                if line.startswith("NETS "):
                    part = nets
                continue
            if part is nets:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                buffer.append(line)
                if line.rstrip().endswith(";"):
                    nets.append("".join(buffer))
                    buffer = []
                continue
            tail.append(line)
    return "".join(head), nets, "".join(tail)


def net_name(text):
    return text.split()[1]


def split_wiring(text):
    """A net statement as its header and its wiring elements."""
    at = text.find("+ ROUTED")
    if at < 0:
        return text.rstrip().rstrip(";").rstrip(), []
    body = text[at + len("+ ROUTED"):].rstrip().rstrip(";")
    elements = [element.strip() for element in re.split(r"\n\s*NEW\s+", "\n" + body.strip())]
    return text[:at].rstrip(), [element for element in elements if element]


def join_wiring(header, elements):
    if not elements:
        return header + " ;\n"
    return header + "\n      + ROUTED " + "\n      NEW ".join(elements) + " ;\n"


class Shape:
    """One wiring element: a segment, a via or a patch."""

    def __init__(self, text):
        self.text = text
        words = text.split()
        self.layer = words[0]
        points = []
        last = None
        for x, y in POINT.findall(text.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        self.points = points
        via = VIA.search(text)
        rect = RECT.search(text)
        if via:
            self.kind = "via"
            if len(points) != 1:
                raise ValueError(f"cannot read via element '{text}'")
            self.layers = (f"M{via.group(1)}", f"M{via.group(2)}")
        elif rect:
            self.kind = "patch"
            if len(points) != 1:
                raise ValueError(f"cannot read patch element '{text}'")
            x, y = points[0]
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            self.box = (x + dx1, y + dy1, x + dx2, y + dy2)
            self.layers = (self.layer,)
        else:
            self.kind = "segment"
            if len(points) != 2:
                raise ValueError(f"cannot read segment element '{text}'")
            self.layers = (self.layer,)

    def top(self):
        return max(layer_number(layer) for layer in self.layers)

    def ends(self):
        """Each place at which the element must touch another, by layer."""
        if self.kind == "via":
            return [(layer, self.points[0]) for layer in self.layers]
        if self.kind == "patch":
            return [(self.layer, self.points[0])]
        return [(self.layer, point) for point in self.points]

    def holds(self, layer, point):
        """True if the element has metal of the layer at the point."""
        if layer not in self.layers:
            return False
        x, y = point
        if self.kind == "via":
            return self.points[0] == point
        if self.kind == "patch":
            x1, y1, x2, y2 = self.box
            return x1 <= x <= x2 and y1 <= y <= y2
        (x1, y1), (x2, y2) = self.points
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def inside(box, point):
    x1, y1, x2, y2 = box
    return x1 <= point[0] <= x2 and y1 <= point[1] <= y2


def read_pin_shapes(path):
    """Pin shapes by net: net -> list of (instance, pin, layer, box)."""
    found = {}
    with open(path) as shapes:
        for line in shapes:
            words = line.split()
            if not words:
                continue
            net, instance, pin, layer = words[:4]
            found.setdefault(net, []).append((instance.replace("\\", ""), pin, layer,
                                              tuple(int(value) for value in words[4:8])))
    return found


def connected_groups(shapes, pins):
    """Groups of pins that the shapes join: a list of sets of (instance, pin)."""
    parent = list(range(len(shapes) + len(pins)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(first, second):
        parent[find(first)] = find(second)

    for index, shape in enumerate(shapes):
        for layer, point in shape.ends():
            for other_index, other in enumerate(shapes):
                if other_index != index and other.holds(layer, point):
                    union(index, other_index)
            for pin_index, (instance, pin, pin_layer, box) in enumerate(pins):
                if pin_layer == layer and inside(box, point):
                    union(index, len(shapes) + pin_index)
    # The shapes of one pin are one piece of metal.
    first_shape = {}
    for pin_index, (instance, pin, layer, box) in enumerate(pins):
        key = (instance, pin)
        if key in first_shape:
            union(len(shapes) + pin_index, first_shape[key])
        else:
            first_shape[key] = len(shapes) + pin_index
    groups = {}
    for pin_index, (instance, pin, layer, box) in enumerate(pins):
        groups.setdefault(find(len(shapes) + pin_index), set()).add((instance, pin))
    return list(groups.values())
