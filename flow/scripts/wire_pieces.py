#!/usr/bin/env python3
import argparse
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
HALF_WIDTH = 100


def fail(message):
    print(f"wire_pieces: {message}", file=sys.stderr)
    sys.exit(2)


# ROUTED WIRES
# Each net's wire as boxes per layer, from the NETS section of a DEF. A via joins its
# own layer and the one above at its point, and a RECT patch is a box on its layer.
def read_nets(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        routed = entry.find("+ ROUTED")
        if routed < 0:
            continue
        nets[name] = boxes(name, entry[routed + len("+ ROUTED"):].rstrip().rstrip(";"))
    if not nets:
        fail(f"no routed net in {path}")
    return nets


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


def pieces(shapes):
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, shape in enumerate(shapes):
        if shape[5:] == ("via above",):
            parent[root(index)] = root(index - 1)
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
    return len({root(index) for index in range(len(shapes))})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--skip", help="file of net names, one a line, that are not compared")
    args = parser.parse_args()
    skipped = set()
    if args.skip:
        try:
            skipped = set(open(args.skip).read().split())
        except OSError as error:
            fail(f"cannot read {args.skip}: {error}")
    before = read_nets(args.before)
    after = read_nets(args.after)
    broken = []
    for name, shapes in after.items():
        if name in before and name not in skipped:
            count = pieces(shapes)
            if count > pieces(before[name]):
                broken.append((name, count))
    for name, count in broken:
        print(f"{name} {count}")
    print(f"wire_pieces: {len(after)} routed nets read, {len(skipped)} skipped, {len(broken)} in more pieces "
          f"than before", file=sys.stderr)


if __name__ == "__main__":
    main()
