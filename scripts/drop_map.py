#!/usr/bin/env python3
"""Picture of one rail's static drop over the block, from the node voltages that sign-off's ir check writes
(ir/NET.voltage.csv: instance, terminal, layer, x and y in um, voltage in V). Each pixel shows the worst drop of the
cell terminals inside it, from blue (no drop) to red (the rail's worst), and the worst point is marked and named."""
import argparse
import csv
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("voltages", help="NET.voltage.csv of the sign-off ir check")
parser.add_argument("net", choices=["VDD", "VSS"], help="the rail")
parser.add_argument("outline", help="file with the outline's width and height in um")
parser.add_argument("out", help="PNG to write")
parser.add_argument("--supply", type=float, default=0.70, help="supply voltage in V")
parser.add_argument("--step", type=float, default=1.0, help="pixel size in um")
parser.add_argument("--scale", type=int, default=3, help="screen pixels for each pixel")
parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf", help="TrueType font of the label")
args = parser.parse_args()

width, height = (float(value) for value in open(args.outline).read().split())
columns = int(width / args.step) + 1
rows = int(height / args.step) + 1
drop = [[None] * columns for _ in range(rows)]
worst = None
count = 0
with open(args.voltages, newline="") as source:
    for record in csv.DictReader(source):
        x = float(record["X location"])
        y = float(record["Y location"])
        volts = float(record["Voltage"])
        value = args.supply - volts if args.net == "VDD" else volts
        if not (0 <= x <= width and 0 <= y <= height):
            sys.exit(f"{args.voltages}: node at ({x}, {y}) lies outside the {width} x {height} um outline")
        column = int(x / args.step)
        row = rows - 1 - int(y / args.step)
        if drop[row][column] is None or value > drop[row][column]:
            drop[row][column] = value
        if worst is None or value > worst[0]:
            worst = (value, x, y, record["Instance"].replace("\\", ""))
        count += 1
if count == 0:
    sys.exit(f"{args.voltages}: no node voltages")


def colour(value):
    if value is None:
        return (40, 40, 40)
    share = 0.0 if worst[0] <= 0 else max(0.0, min(1.0, value / worst[0]))
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    place = share * (len(stops) - 1)
    low = int(place)
    high = min(low + 1, len(stops) - 1)
    part = place - low
    return tuple(int(stops[low][k] + (stops[high][k] - stops[low][k]) * part) for k in range(3))


pixels = bytearray()
for row in drop:
    for value in row:
        pixels.extend(colour(value))
# The worst point gets a white cross of five pixels each way.
worst_column = int(worst[1] / args.step)
worst_row = rows - 1 - int(worst[2] / args.step)
for offset in range(-5, 6):
    for column, row in ((worst_column + offset, worst_row), (worst_column, worst_row + offset)):
        if 0 <= column < columns and 0 <= row < rows:
            index = 3 * (row * columns + column)
            pixels[index:index + 3] = bytes((255, 255, 255))

ppm = args.out + ".ppm"
with open(ppm, "wb") as sink:
    sink.write(f"P6 {columns} {rows} 255\n".encode())
    sink.write(pixels)
label = (f"{args.net} static drop, worst {1000 * worst[0]:.1f} mV ({100 * worst[0] / args.supply:.2f}%) "
         f"at ({worst[1]:.1f}, {worst[2]:.1f}) um, {worst[3]}; blue 0, red the worst")
subprocess.run(["convert", ppm, "-scale", f"{100 * args.scale}%", "-gravity", "south", "-background", "white",
                "-splice", "0x24", "-font", args.font, "-pointsize", "14", "-annotate", "+0+4", label, "-colors", "64", args.out],
               check=True)
os.remove(ppm)
print(f"{args.out}: {count} nodes, {label}")
