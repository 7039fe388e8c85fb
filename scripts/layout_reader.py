# ============================================================================
# layout_reader.py    LEF and DEF reader for the layout checks
# ============================================================================

import re
from dataclasses import dataclass, field


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

@dataclass
class Layer:
    name: str
    kind: str
    level: int = 0
    direction: str = ""
    pitch: float = 0.0
    width: float = 0.0
    spacing: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    shapes: dict = field(default_factory=dict)


class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.masters = {}
        self.routing_level = 0

    def read(self, path):
        with open(path) as lef:
            lines = [line.split("#")[0].replace(";", " ; ").split() for line in lef]
        index = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                index = self._layer(lines, index, words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                index = self._via(lines, index, words[1])
            elif words[0] == "MACRO" and len(words) == 2:
                index = self._macro(lines, index, words[1])

    def _layer(self, lines, index, name):
        layer = Layer(name, "")
        in_table = False
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == "END" and words[1:2] == [name]:
                break
            # Spacing by width, from a table with one parallel run length
            if words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH" and len(words) >= 3:
                layer.spacing.append((float(words[1]), float(words[2])))
                in_table = words[-1] != ";"
            elif in_table and words[0] != "PARALLELRUNLENGTH":
                in_table = False
            if words[0] == "TYPE":
                layer.kind = words[1]
            elif words[0] == "DIRECTION":
                layer.direction = words[1]
            elif words[0] == "PITCH" and not layer.pitch:
                layer.pitch = float(words[1])
            elif words[0] == "WIDTH" and not layer.width and len(words) == 3:
                layer.width = float(words[1])
        if layer.kind == "ROUTING":
            self.routing_level += 1
            layer.level = self.routing_level
        self.layers[name] = layer
        return index

    def _via(self, lines, index, name):
        shapes = []
        layer = None
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == "END" and words[1:2] == [name]:
                break
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        self.vias[name] = shapes
        return index

    def _macro(self, lines, index, name):
        master = Master(name)
        pin = None
        layer = None
        depth = 0
        while index < len(lines):
            words = lines[index]
            index += 1
            if not words:
                continue
            if words[0] == "END" and words[1:2] == [name]:
                break
            if words[0] == "CLASS" and pin is None and depth == 0:
                master.kind = words[1]
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master.pins[pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                master.shapes.setdefault(pin, []).append((layer, *[float(value) for value in words[1:5]]))
            elif words[0] == "OBS":
                depth = 1
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
                layer = None
        self.masters[name] = master
        return index

    def signal_pins(self, master):
        return [pin for pin, info in self.masters[master].pins.items() if info["use"] not in ("POWER", "GROUND")]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

@dataclass
class Component:
    name: str
    master: str
    x: int = 0
    y: int = 0
    status: str = ""
    orientation: str = "N"


@dataclass
class Net:
    name: str
    use: str = "SIGNAL"
    pins: list = field(default_factory=list)
    rule: str = ""
    wires: list = field(default_factory=list)
    vias: list = field(default_factory=list)


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class Layout:
    def __init__(self, library):
        self.library = library
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.tracks = {}
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special = {}

    # Statements end at a semicolon, so the text is read statement by statement.
    def read(self, path):
        section = None
        buffer = []
        with open(path) as definition:
            for line in definition:
                stripped = line.strip()
                if not buffer:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES") and len(words) >= 2:
                        section = words[0]
                        continue
                    if words[0] == "END" and len(words) == 2:
                        section = None
                        continue
                buffer.append(stripped)
                if not stripped.endswith(";"):
                    continue
                statement = " ".join(buffer)
                buffer = []
                self.statement(section, statement)

    def statement(self, section, text):
        if section is None:
            words = text.split()
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                self.die = tuple(values[:4])
            elif words[0] == "TRACKS":
                self.tracks.setdefault((words[-2], words[1]), (int(words[2]), int(words[4]), int(words[6])))
        elif section == "COMPONENTS":
            self.component(text)
        elif section == "PINS":
            self.port(text)
        elif section == "VIAS":
            self.via(text)
        elif section == "NONDEFAULTRULES":
            self.rule(text)
        elif section == "NETS":
            net = self.net(text, special=False)
            self.nets[net.name] = net
        elif section == "SPECIALNETS":
            net = self.net(text, special=True)
            self.special[net.name] = net

    def component(self, text):
        words = text.split()
        component = Component(words[1].replace("\\", ""), words[2])
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                component.status = status
                component.x = int(words[at + 2])
                component.y = int(words[at + 3])
                component.orientation = words[at + 5]
        self.components[component.name] = component

    def port(self, text):
        words = text.split()
        boxes = []
        layer = None
        placed = None
        for at, word in enumerate(words):
            if word == "LAYER":
                layer = words[at + 1]
                values = [int(value) for value in re.findall(r"-?\d+", " ".join(words[at + 2:at + 12]))[:4]]
                boxes.append((layer, *values))
            elif word in ("PLACED", "FIXED"):
                placed = (int(words[at + 2]), int(words[at + 3]))
        if placed:
            boxes = [(layer, x1 + placed[0], y1 + placed[1], x2 + placed[0], y2 + placed[1])
                     for layer, x1, y1, x2, y2 in boxes]
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        self.ports[words[1]] = {"net": net, "boxes": boxes}

    def via(self, text):
        words = text.split()
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            def numbers(key, count):
                at = words.index(key)
                return [int(value) for value in words[at + 1:at + 1 + count]]
            cut_x, cut_y = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
            rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            at = words.index("LAYERS")
            bottom, top = words[at + 1], words[at + 3]
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                half_x = span_x / 2 + enclosure_x
                half_y = span_y / 2 + enclosure_y
                shapes.append((layer, -half_x, -half_y, half_x, half_y))
        else:
            for found in re.finditer(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                layer = found.group(1)
                shapes.append((layer, *[int(found.group(number)) for number in range(2, 6)]))
        self.vias[name] = shapes

    def rule(self, text):
        words = text.split()
        name = words[1]
        widths = {}
        for at, word in enumerate(words):
            if word == "LAYER" and at + 3 < len(words) and words[at + 2] == "WIDTH":
                widths[words[at + 1]] = int(words[at + 3])
        self.rules[name] = widths

    def net(self, text, special):
        head, _, rest = text.partition("+")
        words = head.split()
        net = Net(words[1].replace("\\", ""))
        net.pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        options = "+" + rest if rest else ""
        found = re.search(r"\+\s*USE\s+(\S+)", options)
        if found:
            net.use = found.group(1)
        found = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", options)
        if found:
            net.rule = found.group(1)
        for routed in re.finditer(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|SHIELDNET)\b|;\s*$)", options):
            for path in routed.group(1).split(" NEW "):
                self.path(net, path.split(), special)
        return net

    def path(self, net, words, special):
        if not words:
            return
        layer = words[0]
        at = 1
        width = None
        if special:
            width = int(words[1])
            at = 2
        elif net.rule and net.rule in self.rules:
            width = self.rules[net.rule].get(layer)
        if width is None:
            width = round(self.library.layers[layer].width * self.units)
        last = None
        while at < len(words):
            word = words[at]
            if word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    # Special wires end flush at their points, as the
                    # database and the GDS have them, and routed wires extend
                    # by half their width.
                    half = width // 2
                    extend = 0 if special else half
                    x1, x2 = sorted((last[0], x))
                    y1, y2 = sorted((last[1], y))
                    if y1 == y2:
                        net.wires.append((layer, x1 - extend, y1 - half, x2 + extend, y2 + half))
                    elif x1 == x2:
                        net.wires.append((layer, x1 - half, y1 - extend, x2 + half, y2 + extend))
                    else:
                        net.wires.append((layer, x1 - half, y1 - half, x2 + half, y2 + half))
                last = (x, y)
                at = close + 1
            elif word == "RECT":
                close = words.index(")", at)
                values = [int(value) for value in words[at + 2:close]]
                if last is not None:
                    net.wires.append((layer, last[0] + values[0], last[1] + values[1],
                                      last[0] + values[2], last[1] + values[3]))
                at = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", at)
                values = words[at + 2:close]
                last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
                at = close + 1
            elif word in ("+", "TAPER"):
                at += 1
            elif word in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                at += 2
            elif word in self.vias or word in self.library.vias:
                if last is not None:
                    net.vias.append((word, last[0], last[1]))
                    layers = self.via_layers(word)
                    if layer == layers[0]:
                        layer = layers[-1]
                    elif layer == layers[-1]:
                        layer = layers[0]
                at += 1
            else:
                at += 1

    def via_layers(self, name):
        shapes = self.via_shapes(name)
        layers = [shape[0] for shape in shapes if self.library.layers.get(shape[0], Layer("", "")).kind == "ROUTING"]
        layers = sorted(set(layers), key=lambda layer: self.library.layers[layer].level)
        return layers

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        return [(layer, round(x1 * self.units), round(y1 * self.units), round(x2 * self.units), round(y2 * self.units))
                for layer, x1, y1, x2, y2 in self.library.vias.get(name, [])]


    # Pin shapes of a placed cell in DEF units, after its orientation
    def pin_shapes(self, instance, pin):
        component = self.components[instance]
        master = self.library.masters[component.master]
        width = round(master.width * self.units)
        height = round(master.height * self.units)
        shapes = []
        for layer, *box in master.shapes.get(pin, []):
            x1, y1, x2, y2 = [round(value * self.units) for value in box]
            if component.orientation in ("S", "FN"):
                x1, x2 = width - x2, width - x1
            if component.orientation in ("S", "FS"):
                y1, y2 = height - y2, height - y1
            shapes.append((layer, component.x + x1, component.y + y1, component.x + x2, component.y + y2))
        return shapes


def load(tech_lef, cell_lefs, definition):
    library = Library()
    for path in [tech_lef, *cell_lefs]:
        library.read(path)
    layout = Layout(library)
    layout.read(definition)
    return layout
