#!/usr/bin/env python3
import argparse
import collections
import re
import signal
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
CLASSES = [
    ("scan flops", re.compile(r"^s(e)?df")),
    ("clock gates", re.compile(r"^s?dlclkp")),
    ("flops", re.compile(r"^(e)?df")),
    ("latches", re.compile(r"^dl")),
]

# Unit areas come from the stat lines themselves. Counts above a few hundred are
# printed with three digits only (1.2E+04), so the most precise line of each type wins.
UNIT_AREA = {}


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = collections.Counter()     # local leaf cells by type
        self.children = collections.Counter()  # submodule name -> instances
        self.area = None                       # local area as reported, if any


def base_name(module):
    return module.split("$", 1)[0].lstrip("\\")


# STATISTICS
def read_stat(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    starts = [match.start() for match in re.finditer(r"^\d+(\.\d+)*\. Printing statistics\.$", text, re.M)]
    if starts:
        text = text[starts[-1]:]
    blocks = re.split(r"^=== (.+) ===$", text, flags=re.M)
    if len(blocks) < 3:
        raise ParseError(f"{path}: no '=== module ===' block")

    modules = {}
    hierarchy = None
    for name, body in zip(blocks[1::2], blocks[2::2]):
        if name == "design hierarchy":
            hierarchy = body
            continue
        module = Module(name)
        section = None
        for line in body.splitlines():
            fields = line.split()
            if not fields or line.lstrip().startswith(("+", "|")):
                continue
            area_match = re.match(r"\s*Chip area for module '\\?(.+)': ([0-9.]+)$", line)
            if area_match:
                if area_match.group(1) != name.lstrip("\\"):
                    raise ParseError(f"{path}: area line of {area_match.group(1)} inside block {name}")
                module.area = float(area_match.group(2))
                section = "done"
                continue
            if line.strip().startswith("of which used for sequential"):
                continue
            if len(fields) == 3 and fields[2] == "cells":
                section = "cells"
                continue
            if len(fields) == 3 and fields[2] == "submodules":
                section = "submodules"
                continue
            if section is None and fields[0].isdigit() and fields[1] == "-":
                continue
            if len(fields) == 3 and section == "cells":
                module.cells[fields[2]] += int(fields[0])
                record_unit_area(fields[2], int(fields[0]), fields[1])
                continue
            if len(fields) == 3 and section == "submodules":
                module.children[fields[2]] += int(fields[0])
                continue
            raise ParseError(f"{path}: unparsed line in block {name}: {line.strip()!r}")
        if module.area is None:
            raise ParseError(f"{path}: block {name} has no 'Chip area' line")
        modules[name.lstrip("\\")] = module

    # A type printed only as 1.2E+04 takes its exact unit area from a module in
    # which it is the one such type, by the module's exact total.
    changed = True
    while changed:
        changed = False
        for module in modules.values():
            rough = [cell for cell in module.cells if UNIT_AREA[cell][1] < 10]
            if len(rough) != 1:
                continue
            known = sum(count * UNIT_AREA[cell][0] for cell, count in module.cells.items() if cell != rough[0])
            UNIT_AREA[rough[0]] = ((module.area - known) / module.cells[rough[0]], 10)
            changed = True

    if hierarchy is None:
        raise ParseError(f"{path}: no 'design hierarchy' block")
    top_match = re.search(r"Chip area for top module '\\?(.+)': ([0-9.]+)", hierarchy)
    if not top_match:
        raise ParseError(f"{path}: no 'Chip area for top module' line")
    return modules, top_match.group(1), float(top_match.group(2))


def record_unit_area(cell, count, area_text):
    if area_text == "-":
        raise ParseError(f"cell {cell} without area")
    digits = len(re.sub(r"[^0-9]", "", area_text.split("E")[0].split("e")[0]))
    precision = digits + (10 if "E" not in area_text.upper() else 0)
    unit = float(area_text) / count
    if cell not in UNIT_AREA or precision > UNIT_AREA[cell][1]:
        UNIT_AREA[cell] = (unit, precision)


# NETLIST
def read_liberty(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path, encoding="utf-8", errors="replace"):
            cell_match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if cell_match:
                cell = cell_match.group(1)
                continue
            area_match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if area_match and cell and cell not in areas:
                areas[cell] = float(area_match.group(1))
    if not areas:
        raise ParseError("no cell areas in the Liberty files")
    return areas


def read_netlist(path, liberty):
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    bodies = re.findall(r"^module\s+(\\\S+|\w+)\s*\((.*?)^endmodule", text, flags=re.M | re.S)
    if text.count("endmodule") != len(bodies) or not bodies:
        raise ParseError(f"{path}: module and endmodule do not pair up")
    for name, body in bodies:
        module = Module(name.lstrip("\\"))
        if ");" not in body:
            raise ParseError(f"{path}: no port list in {module.name}")
        for statement in body.split(");", 1)[1].split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|reg|assign|supply[01])\b", statement):
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
            if not instance:
                raise ParseError(f"{path}: unparsed statement in {module.name}: {statement[:80]!r}")
            module.cells[instance.group(1).lstrip("\\")] += 1
        modules[module.name] = module
    for module in modules.values():
        for cell in list(module.cells):
            if cell in modules:
                module.children[cell] += module.cells.pop(cell)
            elif cell in liberty:
                UNIT_AREA[cell] = (liberty[cell], 99)
            else:
                raise ParseError(f"{path}: {cell} in {module.name} is neither a module nor a Liberty cell")
        module.area = sum(count * liberty[cell] for cell, count in module.cells.items())
    referenced = {child for module in modules.values() for child in module.children}
    tops = [name for name in modules if name not in referenced]
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(tops)} top modules ({' '.join(tops[:5])})")
    return modules, tops[0], None


# TABLES
def flatten(modules, name, multiplier, totals, seen=()):
    if name in seen:
        raise ParseError(f"module {name} instantiates itself")
    if name not in modules:
        raise ParseError(f"submodule {name} has no block")
    module = modules[name]
    for cell, count in module.cells.items():
        totals[cell] += count * multiplier
    for child, count in module.children.items():
        flatten(modules, child, multiplier * count, totals, seen + (name,))
    return totals


def unit_area(cell):
    return UNIT_AREA[cell][0]


def summarize(cells):
    standard = {cell: count for cell, count in cells.items() if cell.startswith(CELL_PREFIX)}
    macros = {cell: count for cell, count in cells.items() if not cell.startswith(CELL_PREFIX)}
    flops = sum(count for cell, count in standard.items()
                if cell_class(cell) in ("flops", "scan flops"))
    return (sum(standard.values()), sum(count * unit_area(cell) for cell, count in standard.items()),
            flops, sum(macros.values()), sum(count * unit_area(cell) for cell, count in macros.items()))


def cell_class(cell):
    short = cell[len(CELL_PREFIX):]
    for label, pattern in CLASSES:
        if pattern.match(short):
            return label
    return None


def unit_rows(modules, top, depth):
    rows = []

    def visit(name, level):
        groups = collections.OrderedDict()
        for child, count in sorted(modules[name].children.items()):
            groups.setdefault(base_name(child), []).append((child, count))
        for base, members in groups.items():
            instances = sum(count for _, count in members)
            cells = collections.Counter()
            for child, count in members:
                flatten(modules, child, count, cells)
            label = base if instances == 1 else f"{base} x{instances}"
            rows.append(("  " * level + label, summarize(cells)))
            if level + 1 < depth and len(members) == 1 and modules[members[0][0]].children:
                visit(members[0][0], level + 1)

    own = collections.Counter(modules[top].cells)
    rows.append((f"{top} (own logic)", summarize(own)))
    visit(top, 0)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Cells and area per unit and per cell type of a synthesized netlist.")
    parser.add_argument("source", help="synth_stat.txt or a Yosys log with its stat output, or 1_2_yosys.v")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, needed for a netlist")
    parser.add_argument("--depth", type=int, default=2, help="levels of the unit table")
    parser.add_argument("--types", type=int, default=15, help="cell types listed by area")
    args = parser.parse_args()

    try:
        if args.source.endswith(".v"):
            if not args.liberty:
                raise ParseError("a netlist needs --liberty")
            modules, top, reported_area = read_netlist(args.source, read_liberty(args.liberty))
        else:
            modules, top, reported_area = read_stat(args.source)
        totals = flatten(modules, top, 1, collections.Counter())

        # Each module's cells must add up to its reported area, so no line went unread.
        for module in modules.values():
            local = sum(count * unit_area(cell) for cell, count in module.cells.items())
            if abs(local - module.area) > max(0.01, 1e-4 * module.area):
                raise ParseError(f"{module.name}: cells add up to {local:.3f} um2, the report says {module.area:.3f}")
        total_area = sum(count * unit_area(cell) for cell, count in totals.items())
        if reported_area is not None and abs(total_area - reported_area) > 1e-4 * reported_area:
            raise ParseError(f"cells add up to {total_area:.1f} um2, the top module's area is {reported_area:.1f}")
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    # UNITS
    cells, area, flops, macros, macro_area = summarize(totals)
    print(f"{'unit':36} {'cells':>8} {'area um2':>11} {'flops':>7} {'macros':>6}")
    for label, (unit_cells, unit_area_sum, unit_flops, unit_macros, _) in unit_rows(modules, top, args.depth):
        print(f"{label:36} {unit_cells:8d} {unit_area_sum:11.1f} {unit_flops:7d} {unit_macros:6d}")
    print(f"{'total standard cells':36} {cells:8d} {area:11.1f} {flops:7d} {macros:6d}")
    print(f"{'total with macros':36} {cells + macros:8d} {area + macro_area:11.1f}")
    print()

    # CELL TYPES
    standard = {cell: count for cell, count in totals.items() if cell.startswith(CELL_PREFIX)}
    ranked = sorted(standard, key=lambda cell: -standard[cell] * unit_area(cell))
    print(f"{'cell type':36} {'cells':>8} {'area um2':>11} {'share':>6}")
    for cell in ranked[:args.types]:
        type_area = standard[cell] * unit_area(cell)
        print(f"{cell[len(CELL_PREFIX):]:36} {standard[cell]:8d} {type_area:11.1f} {100 * type_area / area:5.1f}%")
    for label, _ in CLASSES:
        members = [cell for cell in standard if cell_class(cell) == label]
        class_cells = sum(standard[cell] for cell in members)
        class_area = sum(standard[cell] * unit_area(cell) for cell in members)
        print(f"{'all ' + label:36} {class_cells:8d} {class_area:11.1f} {100 * class_area / area:5.1f}%")
    return 0


if __name__ == "__main__":
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    sys.exit(main())
