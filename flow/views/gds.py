import argparse
import sys
from pathlib import Path

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Write the hand-off GDS from the flow's merged GDS.")
parser.add_argument("--gds", required=True, help="the flow's merged GDS")
parser.add_argument("--out", required=True)
parser.add_argument("--kit-gds", required=True, type=Path, help="folder of the kit's SRAM GDS")
parser.add_argument("--macro", action="append", default=[], help="name of each SRAM master")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)

# SRAM CELLS
# The flow's merge reads both SRAM files into one layout, and every leaf cell that
# both contain (bit cells, decoder gates, flops) ends up with each shape twice.
# Each SRAM cell takes back the shapes of the kit's own file.
restored = 0
for name in args.macro:
    kit = kdb.Layout()
    kit.read(str(args.kit_gds / f"{name}.gds"))
    cells = [kit.cell(name)] + [kit.cell(index) for index in kit.cell(name).called_cells()]
    for kit_cell in cells:
        if not layout.has_cell(kit_cell.name):
            sys.exit(f"{args.gds} has no cell {kit_cell.name} of {name}")
        cell = layout.cell(kit_cell.name)
        for layer in layout.layer_indexes():
            cell.shapes(layer).clear()
        for kit_layer in kit.layer_indexes():
            cell.shapes(layout.layer(kit.get_info(kit_layer))).insert(kit_cell.shapes(kit_layer))
        restored += 1

options = kdb.SaveLayoutOptions()
options.format = "GDS2"
layout.write(args.out + ".part", options)
Path(args.out + ".part").rename(args.out)
print(f"{args.out}: {restored} SRAM cells as in the kit")
