# ============================================================================
# picture.py    Layout picture with the lanes and spares in colour
# ============================================================================

import re

import klayout.db as db
import klayout.lay as lay

# Variables from the command line (klayout -rd)
def_path = globals()["def"]
lef_paths = lefs.split()
width_pixels = int(globals().get("width", "1200"))
# A change list of a metal fix, whose used spares and new nets are drawn in
# a colour of their own, and a window (x1 y1 x2 y2 in um) to zoom into
changes_path = globals().get("changes", "")
window = [float(value) for value in globals().get("window", "").split()]

# ----------------------------------------------------------------------------
# Cell sizes and classes from the LEF
# ----------------------------------------------------------------------------

sizes = {}
classes = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None

# ----------------------------------------------------------------------------
# Placed instances from the DEF
# ----------------------------------------------------------------------------

with open(def_path) as source:
    text = source.read()

units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"-\s+(\S+)\s+(\S+)(?:(?!;).)*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)

# Layer of each group, and its colour. Clock wires and labels go on top.
groups = {
    "logic":  (1, 0x9a9a9a),
    "lane0":  (10, 0x2f7fd0),
    "lane1":  (11, 0xd0452f),
    "lane2":  (12, 0x3fa34d),
    "lane3":  (13, 0xd09a2f),
    "macro":  (20, 0x5a3f8c),
    "clock":  (30, 0x202020),
    "spare":  (40, 0xe020c0),
    "used":   (41, 0xff8c00),
    "eco":    (42, 0x00b0b0),
}

used = set()
if changes_path:
    with open(changes_path) as changes:
        for line in changes:
            words = line.split()
            if words[:1] == ["use"]:
                used.add(words[1])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for name, (number, colour) in groups.items()}

counts = {name: 0 for name in groups}
centres = {}
for name, master, x, y, orientation in placement.findall(components):
    if master not in sizes or classes.get(master) not in ("CORE", "BLOCK"):
        continue
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    if classes[master] == "BLOCK":
        group = "macro"
    elif name in used:
        group = "used"
    elif name.startswith("spare_g"):
        group = "spare"
    else:
        lane = re.match(r"g_lane\\\[(\d+)\\\]", name)
        group = f"lane{lane.group(1)}" if lane else "logic"
    x0 = float(x) / units
    y0 = float(y) / units
    box = db.DBox(x0, y0, x0 + width, y0 + height)
    # Spares are drawn larger than they are, so that the groups show.
    top.shapes(layers[group]).insert(box.enlarged(0.5) if group in ("spare", "used") else box)
    counts[group] += 1
    if group == "macro" and "u_line_store" in name:
        group = "line"
    centres.setdefault(group, []).append(box.center())

# ----------------------------------------------------------------------------
# Clock trunks of a routed layout
# ----------------------------------------------------------------------------

# Only nets that drive tree cells alone are drawn, which leaves out the leaf
# nets. Wires are drawn wider than on silicon, so that the trunks show at the
# picture's scale.
masters = {name.replace("\\", ""): master for name, master, *rest in placement.findall(components)}
tree_cell = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
clock_width = 0.25
start = text.find("\nNETS")
nets = text[start:text.index("END NETS", start)] if start >= 0 else ""
pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
segment = re.compile(r"(?:ROUTED|NEW)\s+(M[67])\s+\(\s*(\d+)\s+(\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)")
for statement in nets.split(";\n"):
    if "+ USE CLOCK" not in statement:
        continue
    head = statement.split("+", 1)[0]
    loads = [masters.get(instance.replace("\\", ""), "") for instance, _ in pin.findall(head) if instance != "PIN"]
    if not all(tree_cell.match(master) for master in loads):
        continue
    for layer_name, x1, y1, x2, y2 in segment.findall(statement):
        x1, y1 = float(x1) / units, float(y1) / units
        x2 = x1 if x2 == "*" else float(x2) / units
        y2 = y1 if y2 == "*" else float(y2) / units
        wire = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(clock_width / 2)
        top.shapes(layers["clock"]).insert(wire)
        counts["clock"] += 1

# ----------------------------------------------------------------------------
# New nets of a metal fix
# ----------------------------------------------------------------------------

eco_segment = re.compile(r"(?:ROUTED|NEW)\s+(M[2-5])\s+\(\s*(\d+)\s+(\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)")
if changes_path:
    for statement in nets.split(";\n"):
        head = statement.split(None, 2)
        if len(head) < 2 or not head[1].startswith("eco_"):
            continue
        for layer_name, x1, y1, x2, y2 in eco_segment.findall(statement):
            x1, y1 = float(x1) / units, float(y1) / units
            x2 = x1 if x2 == "*" else float(x2) / units
            y2 = y1 if y2 == "*" else float(y2) / units
            wire = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)).enlarged(0.08)
            top.shapes(layers["eco"]).insert(wire)
            counts["eco"] += 1

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

# The default font has a fixed size in pixels, so each label gets a white
# box sized from its length at the picture's scale.
label_layer = layout.layer(101, 0)
plate_layer = layout.layer(102, 0)
label_size = (die[2] - die[0]) / 60
pixel = (die[2] - die[0] + 4.0) / width_pixels
titles = {f"lane{index}": f"lane {index}" for index in range(4)}
titles["line"] = "neighbor line"
titles["logic"] = "slices, dispatcher, collector, line control"
# A zoomed window is left without the die's labels, which would cover it.
if window:
    titles = {}
for group, title in titles.items():
    if group not in centres:
        continue
    # The median cell of a group places its label, clear of stray cells.
    points = centres[group]
    centre = db.DPoint(sorted(point.x for point in points)[len(points) // 2],
                       sorted(point.y for point in points)[len(points) // 2])
    if group == "logic":
        centre = db.DPoint(centre.x, die[3] - 3 * label_size)
    label = db.DText(title, db.DTrans(db.DVector(centre.x, centre.y)))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    label.size = label_size
    top.shapes(label_layer).insert(label)
    half_width = (len(title) * 8 + 8) * pixel / 2
    half_height = 9 * pixel
    top.shapes(plate_layer).insert(db.DBox(centre.x - half_width, centre.y - half_height,
                                           centre.x + half_width, centre.y + half_height))

outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(*die))
print("picture:", ", ".join(f"{name} {count}" for name, count in counts.items()))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, (number, colour) in list(groups.items()) + [("outline", (100, 0x000000)), ("plate", (102, 0xffffff)),
                                                      ("label", (101, 0x000000))]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.width = 2 if name == "outline" else 0
    if name == "plate":
        properties.frame_color = 0x000000
        properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = db.DBox(*window) if window else db.DBox(*die).enlarged(2.0)
view.zoom_box(frame)

aspect = frame.height() / frame.width()
view.save_image(out, width_pixels, int(width_pixels * aspect))
print(f"picture: wrote {out}")
