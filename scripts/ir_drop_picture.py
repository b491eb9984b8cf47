import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of the static drop analysis")
parser.add_argument("image")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage")
parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply at the top of the scale")
parser.add_argument("--scale", type=int, default=1, help="screen pixels a pixel")
args = parser.parse_args()

# NODES
nodes = []
with open(args.voltages) as source:
    for row in csv.DictReader(source):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = volts if args.ground else args.supply - volts
        nodes.append((x, y, drop))
if not nodes:
    sys.exit(f"{args.voltages}: no nodes")

if args.window:
    x0, y0, x1, y1 = args.window
else:
    x0 = min(x for x, _, _ in nodes)
    y0 = min(y for _, y, _ in nodes)
    x1 = max(x for x, _, _ in nodes)
    y1 = max(y for _, y, _ in nodes)
width = int((x1 - x0) / args.pixel) + 1
height = int((y1 - y0) / args.pixel) + 1

# Each pixel shows the worst node inside it; pixels without a node stay black.
worst = [[-1.0] * width for _ in range(height)]
for x, y, drop in nodes:
    if not (x0 <= x <= x1 and y0 <= y <= y1):
        continue
    column = int((x - x0) / args.pixel)
    row = height - 1 - int((y - y0) / args.pixel)
    worst[row][column] = max(worst[row][column], drop)

# Nodes lie only at cell pins, so an empty pixel takes the worst of its neighbours for the picture.
filled = [row[:] for row in worst]
for row in range(height):
    for column in range(width):
        if worst[row][column] < 0:
            filled[row][column] = max(worst[r][c] for r in range(max(row - 1, 0), min(row + 2, height))
                                      for c in range(max(column - 1, 0), min(column + 2, width)))

# COLOURS
# Blue at no drop through green and yellow to red at the limit; white above it.
def colour(drop):
    if drop < 0:
        return (0, 0, 0)
    share = 100.0 * drop / args.supply / args.limit
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 170, 200)), (0.6, (60, 200, 60)), (0.8, (250, 220, 0)), (1.0, (230, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]

# A scale bar of the colours runs along the bottom, from no drop to the limit.
bar = 12
scale = args.scale
lines = []
for row in filled:
    line = b"\x00" + bytes(channel for drop in row for channel in colour(drop) * scale)
    lines.extend([line] * scale)
scale_line = b"\x00" + bytes(channel for column in range(width * scale)
                             for channel in colour(args.limit * args.supply / 100.0 * column / max(width * scale - 1, 1)))
lines.extend([scale_line] * bar)

# PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(args.image, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale + bar, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    image.write(chunk(b"IEND", b""))

peak = max((drop, x, y) for x, y, drop in nodes if x0 <= x <= x1 and y0 <= y <= y1)
print(f"{args.image}: {width} x {height} pixels of {args.pixel} um, worst {1000 * peak[0]:.1f} mV "
      f"({100 * peak[0] / args.supply:.2f}%) at ({peak[1]:.2f}, {peak[2]:.2f}); scale 0 to {args.limit}%")
