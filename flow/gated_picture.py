"""The final layout with its gated register banks marked.

Usage: gated_picture.py DEF NETLIST IMAGE LEF...

Every flop is traced from its clock pin back through clock buffers and inverters to a clock gate or a
port (as scripts/power_budget.py does). Flops behind a gate are drawn in the colour of their
structure, the gates themselves as white squares 4 um wide, free flops dark grey, other cells a
darker grey and macros green. The legend is printed, with the flops of each structure.
"""

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from power_budget import GATE, PASS_THROUGH, read_netlist  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Structure of a gate, from its instance name; the order is the legend's.
STRUCTURES = [
    ("slots, bank 0", r"u_slots\.g_bank\[0\]", 0xff4040),
    ("slots, bank 1", r"u_slots\.g_bank\[1\]", 0xffa020),
    ("slots, bank 2", r"u_slots\.g_bank\[2\]", 0xffff40),
    ("slots, bank 3", r"u_slots\.g_bank\[3\]", 0xff60c0),
    ("gather queue", r"u_gather_queue\.", 0x40a0ff),
    ("scoreboard entries", r"u_scoreboard\.", 0x40e0ff),
    ("store path", r"u_store_path\.", 0xc060ff),
    ("prediction queue", r"u_buffer\.", 0x80ff80),
    ("acknowledgment keys, read queue", r"u_ack_table\.|u_read_queue\.", 0x00c0a0),
    ("intake and PIC_SIZE", r"u_intake\.|u_regs\.", 0xa0a0ff),
]


def fail(message):
    sys.exit(f"gated_picture: {message}")


def_path, netlist_path, image_path = sys.argv[1:4]
lef_paths = sys.argv[4:]

# GATES OF THE FLOPS
cells, pins = read_netlist(netlist_path)
driver = {}
for name, connections in pins.items():
    for pin, net in connections.items():
        if pin in OUTPUT_PINS and net:
            driver[net] = name


def gate_of(flop):
    net = pins[flop].get("CLK")
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return None
        if GATE.match(cells[source]):
            return source
        if not PASS_THROUGH.match(cells[source]):
            return None
        net = pins[source].get("A")
    return None


structure_of = {}
gates = [name for name, cell in cells.items() if GATE.match(cell)]
for gate in gates:
    for index, (_, pattern, _) in enumerate(STRUCTURES):
        if re.search(pattern, gate):
            structure_of[gate] = index
            break
    else:
        if "u_tx_gate" not in gate:
            fail(f"gate {gate} belongs to no structure of the legend")
flop_structure = {}
for name, cell in cells.items():
    if FLOP.match(cell):
        gate = gate_of(name)
        if gate is not None and gate in structure_of:
            flop_structure[name] = structure_of[gate]
if not flop_structure:
    fail(f"no flop of {netlist_path} is behind a gate")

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
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
components = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section)
if not components:
    fail(f"no placed components in {def_path}")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("gated")
layer_die = layout.layer(0, 0)
layer_cells = layout.layer(1, 0)
layer_free = layout.layer(2, 0)
layer_macros = layout.layer(3, 0)
layer_gates = layout.layer(4, 0)
structure_layers = [layout.layer(10 + index, 0) for index in range(len(STRUCTURES))]

missing = set()
drawn = collections.Counter()
placed_gates = 0
for name, master, x, y, orientation in components:
    if master not in sizes:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        missing.add(master)
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    name = name.replace("\\", "")
    if width > 5 and height > 5:
        layer = layer_macros
    elif name in flop_structure:
        layer = structure_layers[flop_structure[name]]
        drawn[flop_structure[name]] += 1
    elif GATE.match(master) and name in structure_of:
        centre = box.center()
        half = 2 * units
        top.shapes(layer_gates).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        placed_gates += 1
        continue
    elif FLOP.match(master):
        layer = layer_free
    else:
        layer = layer_cells
    top.shapes(layer).insert(box)
if missing:
    fail(f"no LEF size for {sorted(missing)[:5]}")
if sum(drawn.values()) != len(flop_structure):
    fail(f"{len(flop_structure)} gated flops in the netlist, {sum(drawn.values())} placed in the DEF")
if placed_gates != len(structure_of):
    fail(f"{len(structure_of)} bank gates in the netlist, {placed_gates} placed in the DEF")
top.shapes(layer_die).insert(db.Box(*die))

view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "gated"


def add_layer(layer, colour, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


add_layer(layer_die, 0xffffff, 1)
add_layer(layer_cells, 0x303030)
add_layer(layer_free, 0x606060)
add_layer(layer_macros, 0x308030)
for index, (_, _, colour) in enumerate(STRUCTURES):
    add_layer(structure_layers[index], colour)
add_layer(layer_gates, 0xffffff, 1, 2)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = 1200
height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(image_path, width, height)
print(f"{image_path}: {len(structure_of)} bank gates, {len(flop_structure)} gated flops")
for index, (label, _, colour) in enumerate(STRUCTURES):
    print(f"  #{colour:06x}  {label}: {drawn[index]} flops")
