import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="read a hand-off GDS back and compare it with the abstract")
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("design")
parser.add_argument("--instances", nargs="*", default=[], metavar="CELL=COUNT",
                    help="cells placed in the top cell, with their count")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
failures = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    sys.exit(f"{args.gds}: top cells {tops}, expected {args.design} alone")
top = layout.cell(args.design)

# outline against the abstract
with open(args.lef) as file:
    match = re.search(rf"MACRO\s+{args.design}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", file.read(), re.S)
if not match:
    sys.exit(f"{args.lef}: no SIZE for {args.design}")
width, height = float(match.group(1)), float(match.group(2))
box = top.dbbox()
if box.empty():
    failures.append("the top cell is empty")
elif box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    failures.append(f"layout {box} reaches outside the abstract's {width} x {height} um")

for entry in args.instances:
    name, count = entry.split("=")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    if placed != int(count):
        failures.append(f"{placed} instances of {name}, expected {count}")

layers = sum(1 for layer in layout.layer_indexes() if not top.begin_shapes_rec(layer).at_end())
if not layers:
    failures.append("no layer holds a shape")

for failure in failures:
    print(f"{args.gds}: {failure}", file=sys.stderr)
if failures:
    sys.exit(1)
print(f"read back {args.gds.rsplit('/', 1)[-1]}: top cell {args.design}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {layers} layers with shapes")
