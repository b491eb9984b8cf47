import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]

# CELL SIZES
sizes = {}
for path in lef_paths:
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))
            master = None

# PLACEMENT
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

regions = {}
section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
for name, x0, y0, x1, y1 in re.findall(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1) if section else ""):
    regions[name] = [int(x0), int(y0), int(x1), int(y1)]

members = {}
section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
for entry in (section.group(1) if section else "").split(";"):
    words = entry.split()
    if len(words) > 1 and words[0] == "-":
        for name in words[2:]:
            if name.startswith("+"):
                break
            members[name] = words[1]

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
components = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section)
if not components:
    sys.exit(f"no placed components in {def_path}")

# DRAWING
# Cells of the through-bus and lane regions get a colour each, other cells grey, macros green.
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
layer_die = layout.layer(0, 0)
layer_cells = layout.layer(1, 0)
layer_macros = layout.layer(2, 0)
region_names = sorted(regions)
region_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(region_names)}
outline_layers = {name: layout.layer(30 + index, 0) for index, name in enumerate(region_names)}

missing = set()
for name, master, x, y, orientation in components:
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if width > 5 and height > 5:
        layer = layer_macros
    elif name in members and members[name] in region_layers:
        layer = region_layers[members[name]]
    else:
        layer = layer_cells
    top.shapes(layer).insert(box)
if missing:
    sys.exit(f"no LEF size for {sorted(missing)[:5]}")

top.shapes(layer_die).insert(db.Box(*die))
for name, box in regions.items():
    frame = db.Region(db.Box(*box)) - db.Region(db.Box(*box).enlarged(-units // 2, -units // 2))
    top.shapes(outline_layers[name]).insert(frame)

view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
colours = [0xff4040, 0xffa020, 0x40a0ff, 0x40e0ff, 0xc060ff, 0xff60c0]


def add_layer(layer, colour, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


add_layer(layer_die, 0xffffff, 1)
add_layer(layer_cells, 0x707070)
add_layer(layer_macros, 0x60c060)
for position, name in enumerate(region_names):
    add_layer(region_layers[name], colours[position % len(colours)])
    add_layer(outline_layers[name], colours[position % len(colours)])
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 1200
height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(image_path, width, height)
print(f"{image_path}: {len(components)} cells, regions {', '.join(region_names) or 'none'}")
