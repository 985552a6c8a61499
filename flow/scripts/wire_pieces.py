#!/usr/bin/env python3
import argparse
import os
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
HALF_WIDTH = 100


# Orientations as in OpenDB, before the shift that brings the box back to its corner.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"wire_pieces: {message}", file=sys.stderr)
    sys.exit(2)


def turn(orient, x1, y1, x2, y2):
    if orient not in ORIENTATIONS:
        fail(f"unknown orientation {orient}")
    (u1, v1), (u2, v2) = ORIENTATIONS[orient](x1, y1), ORIENTATIONS[orient](x2, y2)
    return min(u1, u2), min(v1, v2), max(u1, u2), max(v1, v2)


# PIN METAL OF THE CELLS
# Each macro's size and the port rectangles of its pins on the routing layers, in
# microns. Shapes on the cut layers lie inside the metal of their port.
def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = pin = layer = None
        in_port = in_obstruction = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "PIN" and not in_obstruction:
                pin = macro["pins"].setdefault(words[1], [])
            elif keyword == "PORT" and pin is not None:
                in_port = True
                layer = None
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                if layer in LAYERS:
                    pin.append((layer, *map(float, values)))
            elif keyword in ("POLYGON", "VIA") and in_port:
                fail(f"{path}:{number}: {keyword} in a pin port is not read")
            elif keyword == "END":
                if in_port:
                    in_port = False
                elif in_obstruction:
                    in_obstruction = False
                elif pin is not None:
                    pin = None
                else:
                    macro = None
    return macros


def lef_paths(given):
    if given:
        return given
    paths = os.environ.get("SC_LEF", "").split() + os.environ.get("ADDITIONAL_LEFS", "").split()
    if not paths:
        fail("no cell LEF given with --lef, and SC_LEF is not set")
    return paths


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"no {name} section in {path}")
    return text[start:end].split("\n    - ")[1:]


# ROUTED WIRES
# Each net's wire as boxes per layer, from the NETS section of a DEF. A via joins its
# own layer and the one above at its point, and a RECT patch is a box on its layer.
# The pins that a net connects are kept with it, and the placed cells and block pins
# of the same DEF give their metal.
class Design:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
        if not units:
            fail(f"no UNITS DISTANCE in {path}")
        self.units = int(units.group(1))
        self.nets = {}
        self.connections = {}
        for entry in section(text, "NETS", path):
            name = entry.split(None, 1)[0]
            routed = entry.find("+ ROUTED")
            if routed < 0:
                continue
            head = entry[len(name):].split("+", 1)[0]
            self.connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = boxes(name, entry[routed + len("+ ROUTED"):].rstrip().rstrip(";"))
        if not self.nets:
            fail(f"no routed net in {path}")
        self.components = {}
        for entry in section(text, "COMPONENTS", path):
            found = re.match(r"(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             entry, re.DOTALL)
            if found:
                name, master, x, y, orient = found.groups()
                self.components[name] = (master, int(x), int(y), orient)
        self.block_pins = {}
        for entry in section(text, "PINS", path):
            self.block_pins[entry.split(None, 1)[0]] = block_pin(entry, path)

    # Each pin's metal as boxes in DEF units, all tagged with the pin so that they join.
    def pin_shapes(self, net, macros):
        shapes = []
        for instance, pin in self.connections[net]:
            if instance == "PIN":
                if pin not in self.block_pins:
                    fail(f"{net}: block pin {pin} is not in the PINS section of {self.path}")
                shapes.extend((*box, "pin", pin) for box in self.block_pins[pin])
                continue
            if instance not in self.components:
                fail(f"{net}: instance {instance} is not placed in {self.path}")
            master, x, y, orient = self.components[instance]
            if master not in macros:
                fail(f"{net}: no LEF macro {master} for {instance}")
            macro = macros[master]
            if pin not in macro["pins"] or macro["size"] is None:
                fail(f"{net}: LEF macro {master} has no pin {pin} or no size")
            width, height = (round(value * self.units) for value in macro["size"])
            left, bottom, _, _ = turn(orient, 0, 0, width, height)
            shift_x, shift_y = (round(value * self.units) for value in macro["origin"])
            for layer, *corners in macro["pins"][pin]:
                x1, y1, x2, y2 = (round(value * self.units) for value in corners)
                u1, v1, u2, v2 = turn(orient, x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y)
                shapes.append((layer, u1 - left + x, v1 - bottom + y, u2 - left + x, v2 - bottom + y,
                               "pin", (instance, pin)))
        return shapes


# A block pin's ports, each a set of layer boxes around its own placed point.
def block_pin(entry, path):
    shapes = []
    pending = []
    for part in entry.split("+")[1:]:
        words = part.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            numbers = [word for word in words[1:] if re.fullmatch(r"-?\d+", word)][-4:]
            if words[1] not in LAYERS or len(numbers) != 4:
                fail(f"{path}: pin {entry.split(None, 1)[0]}: cannot read '{part.strip()}'")
            pending.append((words[1], *map(int, numbers)))
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"{path}: pin {entry.split(None, 1)[0]}: {words[0]} is not read")
        elif words[0] in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[1]), int(words[2]), words[3].rstrip(";")
            for layer, x1, y1, x2, y2 in pending:
                u1, v1, u2, v2 = turn(orient, x1, y1, x2, y2)
                shapes.append((layer, u1 + x, v1 + y, u2 + x, v2 + y))
            pending = []
    return shapes


def boxes(name, routing):
    shapes = []
    for element in re.split(r"\bNEW\b", routing):
        tokens = element.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in LAYERS:
            fail(f"{name}: unknown layer in '{element.strip()}'")
        points = []
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
            elif token == "RECT":
                close = tokens.index(")", index + 2)
                dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:close])
                x, y = last
                shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif token == "TAPER":
                index += 1
            elif token == "TAPERRULE":
                index += 2
            elif token == "VIRTUAL":
                fail(f"{name}: virtual wire in '{element.strip()}'")
            else:
                if not points:
                    fail(f"{name}: via without a point in '{element.strip()}'")
                x, y = points[-1]
                upper = LAYERS.index(layer) + 1
                if upper >= len(LAYERS):
                    fail(f"{name}: via above the top layer in '{element.strip()}'")
                shapes.append((layer, x, y, x, y, "via"))
                shapes.append((LAYERS[upper], x, y, x, y, "via above"))
                index += 1
        if not points:
            fail(f"{name}: no point in '{element.strip()}'")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, min(x1, x2) - HALF_WIDTH, min(y1, y2) - HALF_WIDTH,
                           max(x1, x2) + HALF_WIDTH, max(y1, y2) + HALF_WIDTH))
        if len(points) == 1:
            x, y = points[0]
            shapes.append((layer, x, y, x, y))
    return shapes


# Pieces of wire, where wires that touch the metal of the same pin count as one piece.
# A pin that no wire touches is not counted.
def pieces(wires, pins):
    shapes = wires + pins
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, shape in enumerate(wires):
        if shape[5:] == ("via above",):
            parent[root(index)] = root(index - 1)
    first_shape = {}
    for index in range(len(wires), len(shapes)):
        key = shapes[index][6]
        parent[root(index)] = root(first_shape.setdefault(key, index))
    by_layer = {}
    for index, shape in enumerate(shapes):
        by_layer.setdefault(shape[0], []).append(index)
    for members in by_layer.values():
        members.sort(key=lambda index: shapes[index][1])
        for position, first in enumerate(members):
            x1, y1, x2, y2 = shapes[first][1:5]
            for second in members[position + 1:]:
                u1, v1, u2, v2 = shapes[second][1:5]
                if u1 > x2:
                    break
                if v1 <= y2 and y1 <= v2:
                    parent[root(first)] = root(second)
    return len({root(index) for index in range(len(wires))})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--skip", help="file of net names, one a line, that are not compared")
    parser.add_argument("--lef", action="append", help="cell or macro LEF, by default those of SC_LEF and ADDITIONAL_LEFS")
    args = parser.parse_args()
    skipped = set()
    if args.skip:
        try:
            skipped = set(open(args.skip).read().split())
        except OSError as error:
            fail(f"cannot read {args.skip}: {error}")
    macros = read_lef(lef_paths(args.lef))
    before = Design(args.before)
    after = Design(args.after)
    broken = []
    for name, shapes in after.nets.items():
        if name in before.nets and name not in skipped:
            count = pieces(shapes, after.pin_shapes(name, macros))
            if count > pieces(before.nets[name], before.pin_shapes(name, macros)):
                broken.append((name, count))
    for name, count in broken:
        print(f"{name} {count}")
    print(f"wire_pieces: {len(after.nets)} routed nets read, {len(skipped)} skipped, {len(broken)} in more pieces "
          f"than before", file=sys.stderr)


if __name__ == "__main__":
    main()
