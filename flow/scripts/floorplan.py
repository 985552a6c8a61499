import argparse
import json
import math
import os

import odb

UTILIZATION = 0.46
ASPECT = 1.6                  # die width over height
KEEPOUT_SHARE = 0.2           # keep-out side over die height
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MARGIN_X = 22 * SITE_WIDTH
MARGIN_Y = 4 * ROW_HEIGHT
TAP_SHARE = 1.2512 / (28.0 * ROW_HEIGHT)   # one tap every 28 um of each row
PLACEMENT_GROWTH = 0.06       # port buffers and timing-driven repair in global placement
CHANNEL = 60.0
SOUTH_STRIP = 200.0           # lane receivers and capture writers below the south macro row
NORTH_CHANNEL = 100.0         # APB and scan pins above the north macro row
LOGIC_BAND_MIN = 300.0

SNAPSHOT = "sky130_sram_2kbyte_1rw1r_32x512_8"
HISTORY = "sky130_sram_1kbyte_1rw1r_32x256_8"


def scan_twin(name):
    prefix = "sky130_fd_sc_hd__"
    cell = name[len(prefix):]
    if cell.startswith("df") or cell.startswith("edf"):
        return prefix + "s" + cell
    return None


def measure(block, database):
    micron = block.getDbUnitsPerMicron()
    masters = {}
    for library in database.getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master

    def area(master):
        return master.getWidth() * master.getHeight() / micron / micron

    cells = 0
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    macros = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            size = (master.getWidth() / micron, master.getHeight() / micron)
            macros.setdefault(master.getName(), [size, 0])[1] += 1
            continue
        cells += 1
        cell_area += area(master)
        twin = scan_twin(master.getName())
        if twin in masters:
            flops += 1
            scan_area += area(masters[twin]) - area(master)
    macro_area = sum(width * height * count for (width, height), count in macros.values())
    return {
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "flops": flops,
        "scan_area_um2": round(scan_area, 1),
        "macros": {name: count for name, (size, count) in macros.items()},
        "macro_area_um2": round(macro_area, 1),
    }


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def outline(height):
    width = ASPECT * height
    core_width = width - 2 * MARGIN_X
    core_height = height - 2 * MARGIN_Y
    keepout_side = KEEPOUT_SHARE * height
    inside = (keepout_side - MARGIN_X) * (keepout_side - MARGIN_Y)
    return width, core_width * core_height - inside


def macro_size(database, name):
    master = database.findMaster(name)
    if master is None:
        raise SystemExit(f"floorplan.py: no master {name} in the database")
    micron = database.getTech().getDbUnitsPerMicron()
    return master.getWidth() / micron, master.getHeight() / micron


def height_bounds(database):
    # Rows of macros with their channels must fit beside and above the keep-out.
    snapshot_width, snapshot_height = macro_size(database, SNAPSHOT)
    history_width, history_height = macro_size(database, HISTORY)
    south_row = 3 * snapshot_width + 4 * CHANNEL
    north_row = 3 * history_width + snapshot_width + 5 * CHANNEL
    return {
        "south macro row": (south_row + 2 * MARGIN_X) / (ASPECT - KEEPOUT_SHARE),
        "north macro row": (north_row + 2 * MARGIN_X) / ASPECT,
        "height stack": (SOUTH_STRIP + snapshot_height + 2 * CHANNEL + LOGIC_BAND_MIN
                         + max(snapshot_height, history_height) + NORTH_CHANNEL + 2 * MARGIN_Y),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    measured = measure(block, database)

    # AREA TO PLACE
    # Taps fill a fixed share of the rows that macros leave free. Global placement
    # adds port buffers and its own repair, 6% of the logic on the first full run.
    logic = (measured["cell_area_um2"] + measured["scan_area_um2"]) * (1 + PLACEMENT_GROWTH)
    macros = measured["macro_area_um2"]
    target = arguments.utilization
    available = (logic + macros * (1 - TAP_SHARE)) / (target - TAP_SHARE)

    # OUTLINE
    low, high = 100.0, 10000.0
    for _ in range(100):
        middle = (low + high) / 2
        if outline(middle)[1] < available:
            low = middle
        else:
            high = middle

    # BINDING BOUND
    # The highest of the four heights sets the die. When a macro bound binds, the
    # core holds less than the target and utilization_expected gives the figure.
    bounds = {"utilization": high, **height_bounds(database)}
    binding = max(bounds, key=bounds.get)
    height = bounds[binding]
    rows = math.ceil((height - 2 * MARGIN_Y) / ROW_HEIGHT)
    height = round(rows * ROW_HEIGHT + 2 * MARGIN_Y, 3)
    width = round(snap(ASPECT * height, SITE_WIDTH), 3)
    keepout = round(snap(KEEPOUT_SHARE * height, SITE_WIDTH), 3)
    core = [round(MARGIN_X, 3), round(MARGIN_Y, 3), round(width - MARGIN_X, 3), round(height - MARGIN_Y, 3)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_in_core = (keepout - MARGIN_X) * (keepout - MARGIN_Y)
    taps = TAP_SHARE * (core_area - keepout_in_core - macros)
    expected = (logic + taps + macros) / (core_area - keepout_in_core)

    plan = {
        "measured": measured,
        "utilization_target": target,
        "utilization_expected": round(expected, 4),
        "binding_bound": binding,
        "height_bounds_um": {name: round(value, 2) for name, value in bounds.items()},
        "die": [0.0, 0.0, width, height],
        "core": core,
        "keepout": [round(width - keepout, 3), 0.0, width, keepout],
        "tap_area_um2": round(taps, 1),
    }
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    with open(os.path.join(arguments.out, "floorplan.mk"), "w") as handle:
        handle.write("# Generated by flow/scripts/floorplan.py from the synthesized netlist.\n")
        handle.write(f"export DIE_AREA = 0 0 {width} {height}\n")
        handle.write(f"export CORE_AREA = {' '.join(str(value) for value in core)}\n")
        handle.write(f"export KEEPOUT_SIDE = {keepout}\n")
    print(json.dumps(plan, indent=2))
    for name, value in bounds.items():
        print(f"{name:16} height {value:9.2f} um{'  binds' if name == binding else ''}")
    print(f"die {width} x {height} um, utilization {100 * expected:.2f}% expected "
          f"against {100 * target:.0f}% targeted")


if __name__ == "__main__":
    main()
