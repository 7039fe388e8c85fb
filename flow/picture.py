# ============================================================================
# picture.py    Layout picture with the lanes in colour
# ============================================================================

import re

import klayout.db as db
import klayout.lay as lay

# Variables from the command line (klayout -rd)
def_path = globals()["def"]
lef_paths = lefs.split()
width_pixels = int(globals().get("width", "1600"))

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

# Layer of each group, and its colour
groups = {
    "logic":  (1, 0x9a9a9a),
    "lane0":  (10, 0x2f7fd0),
    "lane1":  (11, 0xd0452f),
    "lane2":  (12, 0x3fa34d),
    "lane3":  (13, 0xd09a2f),
    "macro":  (20, 0x5a3f8c),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(number, 0) for name, (number, colour) in groups.items()}

counts = {name: 0 for name in groups}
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
    else:
        lane = re.match(r"g_lane\\\[(\d+)\\\]", name)
        group = f"lane{lane.group(1)}" if lane else "logic"
    x0 = float(x) / units
    y0 = float(y) / units
    top.shapes(layers[group]).insert(db.DBox(x0, y0, x0 + width, y0 + height))
    counts[group] += 1

outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(*die))
print("picture:", ", ".join(f"{name} {count}" for name, count in counts.items()))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, (number, colour) in list(groups.items()) + [("outline", (100, 0x000000))]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "outline" else 0
    properties.width = 2 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(2.0))

aspect = (die[3] - die[1] + 4.0) / (die[2] - die[0] + 4.0)
view.save_image(out, width_pixels, int(width_pixels * aspect))
print(f"picture: wrote {out}")
