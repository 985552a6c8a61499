import argparse
import json
import re

UNITS = ["g_lane", "u_snapshot_store", "u_correlator", "u_ringing_detector", "u_gain_controller",
         "u_update_sequencer", "u_apb_bridge", "u_register_file"]
COLORS = [0x3070d0, 0x30a0a0, 0xd04040, 0xe09020, 0x9050c0, 0x60a030, 0xc05090, 0x807040, 0xb0b0b0]


# Boxes of the placed design by kind, in microns, read with OpenROAD's Python.
def dump(odb_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]

    shapes = {"die": box(block.getDieArea()), "macros": [], "blockages": [], "pins": [],
              "cells": [[] for _ in range(len(UNITS) + 1)]}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            shapes["macros"].append(box(inst.getBBox()))
            continue
        if re.search(r"tapvpwrvgnd|fill|decap", master.getName()):
            continue
        unit = next((index for index, name in enumerate(UNITS) if inst.getName().startswith(name)), len(UNITS))
        shapes["cells"][unit].append(box(inst.getBBox()))
    for blockage in block.getBlockages():
        shapes["blockages"].append(box(blockage.getBBox()) + [1 if blockage.isSoft() else 0])
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() != "met5":
                    shapes["pins"].append(box(shape))
    with open(json_path, "w") as handle:
        json.dump(shapes, handle)


# Picture of those boxes with KLayout.
def render(json_path, png_path, width):
    import klayout.db as kdb
    import klayout.lay as klay

    with open(json_path) as handle:
        shapes = json.load(handle)
    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("placed")

    def add(layer, boxes):
        index = layout.layer(layer, 0)
        for corners in boxes:
            top.shapes(index).insert(kdb.DBox(*corners[:4]))
        return index

    add(1, [shapes["die"]])
    add(2, [corners for corners in shapes["blockages"] if not corners[4]])
    add(3, [corners for corners in shapes["blockages"] if corners[4]])
    for unit, boxes in enumerate(shapes["cells"]):
        add(10 + unit, boxes)
    add(4, shapes["macros"])
    add(5, shapes["pins"])

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    styles = {1: (0x000000, 1), 2: (0x404040, 2), 3: (0xa0a0a0, 2), 4: (0x203060, 1), 5: (0x000000, 0)}
    for unit in range(len(UNITS) + 1):
        styles[10 + unit] = (COLORS[unit], 0)
    view.clear_layers()
    for layer, (color, pattern) in styles.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    die = shapes["die"]
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--json", required=True)
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    if arguments.odb:
        dump(arguments.odb, arguments.json)
    if arguments.png:
        render(arguments.json, arguments.png, arguments.width)


if __name__ == "__main__":
    main()
