import re
import sys

import klayout.db as db
import klayout.lay as lay

base_def, eco_def, image_path, zoom_path = sys.argv[1:5]
lef_paths = sys.argv[5:]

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


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    found = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section)
    if not found:
        sys.exit(f"no placed components in {path}")
    return text, found


# PLACEMENT
# A cell of the ECO layout that the base lacks is new. Fill is left out of both.
_, base_components = components(base_def)
base_names = {name for name, *_ in base_components}
text, eco_components = components(eco_def)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
layer_die = layout.layer(0, 0)
layer_cells = layout.layer(1, 0)
layer_macros = layout.layer(2, 0)
layer_new = layout.layer(3, 0)

new_boxes = []
missing = set()
for name, master, x, y, orientation in eco_components:
    if master.startswith(("FILLER", "DECAP")):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if name not in base_names:
        new_boxes.append(box)
        top.shapes(layer_new).insert(box)
    elif width > 5 and height > 5:
        top.shapes(layer_macros).insert(box)
    else:
        top.shapes(layer_cells).insert(box)
if missing:
    sys.exit(f"no LEF size for {sorted(missing)[:5]}")
if not new_boxes:
    sys.exit("the ECO layout has no cell that the base lacks")
top.shapes(layer_die).insert(db.Box(*die))

# DRAWING
# New cells in red over the base in grey and the macros in green: the whole die, and the south
# edge around the new cells.
view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "eco"


def add_layer(layer, colour, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


add_layer(layer_die, 0xffffff, 1)
add_layer(layer_cells, 0x606060)
add_layer(layer_macros, 0x60c060)
add_layer(layer_new, 0xff3030)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 1200
view.save_image(image_path, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))

area = db.Box()
for box in new_boxes:
    area += box
area = area.enlarged(5 * units, 5 * units)
view.zoom_box(db.DBox(area.left / units, area.bottom / units, area.right / units, area.top / units))
view.save_image(zoom_path, width, max(200, round(width * area.height() / area.width())))
print(f"{image_path}, {zoom_path}: {len(new_boxes)} new cells of {len(eco_components)}, "
      f"within {area.width() / units:.1f} x {area.height() / units:.1f} um")
