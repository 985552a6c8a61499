#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")
nets = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), len(lines))
first = next((index for index in range(nets, len(lines)) if lines[index].startswith(f"    - {args.net} ")), None)
if first is None:
    sys.exit(f"cut_wire: no net {args.net} in the NETS section of {args.def_file}")

# LONGEST STRAIGHT WIRE
# Only a NEW element with exactly two points is taken, so the routing statement's
# first element stays in place.
longest = None
index = first
while True:
    line = lines[index]
    found = re.fullmatch(r"\s+NEW (\w+) \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)( ;)?", line)
    if found:
        layer, x1, y1, x2, y2, last = found.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        if longest is None or length > longest[1]:
            longest = (index, length, layer, last)
    if line.rstrip().endswith(";"):
        break
    index += 1
if longest is None:
    sys.exit(f"cut_wire: {args.net} has no straight wire to cut")

# CUT
index, length, layer, last = longest
print(f"cut_wire: {args.net}: {length / 1000:.2f} um of {layer} taken out: {lines[index].strip()}")
if last:
    lines[index - 1] += " ;"
del lines[index]
open(args.out, "w").write("\n".join(lines))
