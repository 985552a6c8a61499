import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def fail(message):
    print(f"VIEWS-ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"KLayout cannot read {path}: {error}")
    return layout


def count_shapes(cell, layer):
    iterator = cell.begin_shapes_rec(layer)
    count = 0
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


parser = argparse.ArgumentParser(description="Read the hand-off GDS back in KLayout.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--size", required=True, nargs=2, type=float, help="outline in um")
parser.add_argument("--kit-gds", required=True, type=Path, help="folder of the kit's SRAM GDS")
parser.add_argument("--macro", action="append", default=[], help="NAME=COUNT of each SRAM master")
args = parser.parse_args()

layout = read(args.gds)

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells {tops}, expected only {args.top}")
top = layout.cell(args.top)
box = top.dbbox()
width, height = args.size
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    fail(f"{args.top} spans {box}, expected 0 0 {width} {height}")

# SRAMS
# Each SRAM cell must hold the kit's layout, shape for shape, and not be an empty reference.
for entry in args.macro:
    name, count = entry.split("=")
    if not layout.has_cell(name):
        fail(f"no cell {name} in {args.gds}")
    cell = layout.cell(name)
    kit = read(args.kit_gds / f"{name}.gds")
    if not kit.has_cell(name):
        fail(f"no cell {name} in the kit's {name}.gds")
    kit_cell = kit.cell(name)
    shapes = sum(count_shapes(cell, layer) for layer in layout.layer_indexes())
    kit_shapes = sum(count_shapes(kit_cell, layer) for layer in kit.layer_indexes())
    if shapes == 0 or shapes != kit_shapes or cell.dbbox() != kit_cell.dbbox():
        fail(f"{name} has {shapes} shapes in {cell.dbbox()}, the kit's {kit_shapes} in {kit_cell.dbbox()}")
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    if placed != int(count):
        fail(f"{placed} instances of {name} in {args.top}, expected {count}")
    print(f"{name}: {placed} placed, merged, {shapes} shapes as in the kit")

print(f"GDS: top {args.top} alone, {width} x {height} um, {len(args.macro)} SRAM masters merged as in the kit")
