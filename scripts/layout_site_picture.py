import sys

import klayout.db as db
import klayout.lay as lay

gds_path, image_path = sys.argv[1], sys.argv[2]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3].split(","))

# M5 to M8 with the cuts between them, M8 hollow so that the cuts under it show
layers = [
    (50, 0x4060ff, 1, "M5"),
    (55, 0x000000, 0, "V5"),
    (60, 0x40c040, 2, "M6"),
    (65, 0x000000, 0, "V6"),
    (70, 0xff8000, 3, "M7"),
    (75, 0xff0000, 0, "V7"),
    (80, 0xa0a0a0, 1, "M8"),
]

view = lay.LayoutView()
view.load_layout(gds_path, False)
view.max_hier()
for number, colour, pattern, name in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = 700
view.save_image(image_path, width, round(width * (y1 - y0) / (x1 - x0)))
print(f"{image_path}: {gds_path} at {x0},{y0} to {x1},{y1}")
