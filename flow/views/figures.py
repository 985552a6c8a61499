import argparse
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SHORT = {"ss_100C_1v60": "ss", "tt_025C_1v80": "tt", "ff_n40C_1v95": "ff"}
CLOCKS = ["clk_core", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "pclk"]
LOAD_PF = 0.020
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([^\s(){};:,"]+)|([(){};:,]))', re.S)


class CannotRead(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def tokens(text):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CannotRead(f"Liberty text cannot be read at offset {position}: {text[position:position + 40]!r}")
            return found
        position = match.end()
        value = match.group(1) or match.group(2) or match.group(3)
        if value:
            found.append(value.strip('"') if match.group(1) else value)


def parse(items, start, group):
    index = start
    while index < len(items):
        if items[index] == "}":
            return index + 1
        name = items[index]
        if items[index + 1] == ":":
            group.attributes[name] = items[index + 2]
            index += 3
            if items[index] == ";":
                index += 1
        elif items[index + 1] == "(":
            close = items.index(")", index)
            arguments = [item for item in items[index + 2:close] if item != ","]
            if items[close + 1] == "{":
                child = Group(name, arguments)
                group.groups.append(child)
                index = parse(items, close + 2, child)
            else:
                group.attributes[name] = arguments
                index = close + 1
            if index < len(items) and items[index] == ";":
                index += 1
        else:
            raise CannotRead(f"unexpected Liberty item {name!r}")
    return index


def read_model(path, design):
    if not path.is_file():
        raise CannotRead(f"no model {path}")
    root = Group("root", [])
    parse(tokens(path.read_text()), 0, root)
    cells = [group for library in root.groups for group in library.groups
             if group.kind == "cell" and group.names == [design]]
    if len(cells) != 1:
        raise CannotRead(f"{path} has no cell {design}")
    arcs = []
    capacitance = {}
    for pin in pins(cells[0]):
        if pin.attributes.get("direction") == "input":
            capacitance[pin.names[0]] = float(pin.attributes["capacitance"])
        for timing in [group for group in pin.groups if group.kind == "timing"]:
            tables = {group.kind: group for group in timing.groups}
            arcs.append((pin.names[0], timing.attributes.get("related_pin", "-"),
                         timing.attributes.get("timing_type"), tables))
    return arcs, capacitance


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins(child)


def values(table):
    return [float(value) for row in table.attributes["values"] for value in row.split(",")]


def at_load(table):
    points = values(table)
    if "index_1" not in table.attributes:
        return points[0]
    index = [float(value) for value in table.attributes["index_1"][0].split(",")]
    for low, high, first, second in zip(index, index[1:], points, points[1:]):
        if low <= LOAD_PF <= high:
            return first + (second - first) * (LOAD_PF - low) / (high - low)
    raise CannotRead(f"the load table does not span {LOAD_PF} pF")


# FIGURES
def constraint(arcs, pin_names, clock, kind):
    found = [max(max(values(tables[table])) for table in ("rise_constraint", "fall_constraint") if table in tables)
             for pin, related, timing_type, tables in arcs
             if pin in pin_names and related == clock and timing_type == kind]
    if len(found) != len(pin_names):
        raise CannotRead(f"{kind} against {clock} found for {len(found)} of {len(pin_names)} pins")
    return max(found)


def clock_to_output(arcs, pin_names, clock):
    found = [[at_load(tables[table]) for table in ("cell_rise", "cell_fall") if table in tables]
             for pin, related, timing_type, tables in arcs
             if pin in pin_names and related == clock and timing_type in ("rising_edge", "falling_edge")]
    if len(found) != len(pin_names):
        raise CannotRead(f"clock to output against {clock} found for {len(found)} of {len(pin_names)} pins")
    flat = [value for pair in found for value in pair]
    return min(flat), max(flat)


def read_table(path):
    if not path.is_file():
        raise CannotRead(f"no {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def read_delays(path):
    if not path.is_file():
        raise CannotRead(f"no {path}")
    delays = {}
    pattern = r"set_(input|output)_delay (\S+) -clock \[get_clocks \{\S+\}\]( -clock_fall)? -(min|max) " \
              r"-add_delay \[get_ports \{(\S+)\}\]"
    for line in path.read_text().splitlines():
        match = re.fullmatch(pattern, line.strip())
        if match:
            kind, value, fall, bound, port = match.groups()
            key = (kind, bound, port)
            if key in delays and delays[key] != float(value):
                raise CannotRead(f"{path.name}: {port} has two {kind} delays -{bound}")
            delays[key] = float(value)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise CannotRead(f"{path.name}: unread line {line.strip()}")
    return delays


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# Consecutive bits of one bus make one run, and so do pairs of single pins that
# alternate between two ports with the same bit (scan_in[0], scan_out[0], ...).
def pin_runs(entries):
    runs = []
    for position, pin, layer in entries:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        last = runs[-1] if runs else None
        if last and last["name"] == name and bit is not None and last["to"] is not None \
                and abs(bit - last["to"]) == 1 and last["step"] in (None, bit - last["to"]):
            last.update(step=bit - last["to"], to=bit, last=position)
        else:
            runs.append({"name": name, "from": bit, "to": bit, "step": None, "first": position,
                         "last": position, "layer": layer, "pair": None})
    merged = []
    for run in runs:
        if len(merged) >= 1 and run["from"] is not None and run["from"] == run["to"]:
            last = merged[-1]
            if last["pair"] and run["name"] == last["pair"][1] and run["from"] == last["to"]:
                last["last"] = run["last"]
                continue
            if last["pair"] and run["name"] == last["pair"][0] and run["from"] == last["to"] + 1:
                last.update(to=run["from"], last=run["last"])
                continue
            if last["pair"] is None and last["from"] == last["to"] and last["from"] == run["from"] \
                    and last["name"] != run["name"]:
                last["pair"] = (last["name"], run["name"])
                last["last"] = run["last"]
                continue
        merged.append(run)
    found = []
    for run in merged:
        if run["pair"]:
            label = f"{run['pair'][0]}[{run['from']}], {run['pair'][1]}[{run['from']}] ... {run['pair'][1]}[{run['to']}]"
        elif run["from"] is None:
            label = run["name"]
        elif run["from"] == run["to"]:
            label = f"{run['name']}[{run['from']}]"
        else:
            label = f"{run['name']}[{run['from']}] ... {run['name']}[{run['to']}]"
        found.append((run["first"], run["last"], label, run["layer"]))
    return found


def lane_pins(lane):
    return [f"lane_data[{bit}]" for bit in range(24 * lane, 24 * lane + 24)] + [f"lane_frame[{lane}]"]


def main():
    parser = argparse.ArgumentParser(description="Print the integration note's figures from the views of one run.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()
    figures = args.work / "figures"
    read = {(mode, corner): read_model(args.views / f"lib/{args.design}_{mode}_{corner}.lib", args.design)
            for mode in ("func", "shift") for corner in CORNERS}
    models = {key: arcs for key, (arcs, capacitance) in read.items()}
    out = [f".. Printed by flow/views/figures.py from the views of run {args.run} (make integration-figures)."]

    # CLOCK INSERTION
    insertion = {corner: {row["clock"]: row for row in read_table(figures / f"insertion_func_{corner}.tsv")}
                 for corner in CORNERS}
    rows = []
    for clock in CLOCKS:
        cells = [clock, insertion[CORNERS[0]][clock]["registers"]]
        for corner in CORNERS:
            row = insertion[corner][clock]
            cells.append(f"{float(row['mean_ns']):.2f} ({float(row['min_ns']):.2f} to {float(row['max_ns']):.2f})")
        rows.append(cells)
    out += ["", "Clock insertion delay, mean (min to max) over the registers, ns", "",
            rst_table(["clock", "registers", "ss", "tt", "ff"], rows)]

    # LANE WINDOW
    rows = []
    for lane in range(4):
        cells = [f"lane {lane}"]
        for corner in CORNERS:
            arcs = models[("func", corner)]
            clock = f"lane_clk[{lane}]"
            setup = max(constraint(arcs, lane_pins(lane), clock, f"setup_{edge}") for edge in ("rising", "falling"))
            hold = max(constraint(arcs, lane_pins(lane), clock, f"hold_{edge}") for edge in ("rising", "falling"))
            cells.append(f"{setup:.2f} / {hold:.2f}")
        rows.append(cells)
    out += ["", "Lane inputs against their clock pin, worst setup / hold over both edges, ns (window 2.0 / 2.0)", "",
            rst_table(["lane", "ss", "tt", "ff"], rows)]

    slacks = {corner: {row["port"]: row for row in read_table(figures / f"slacks_func_{corner}.tsv")}
              for corner in CORNERS}
    rows = []
    for lane in range(4):
        cells = [f"lane {lane}"]
        for corner in CORNERS:
            setup = min(float(slacks[corner][pin]["setup_ns"]) for pin in lane_pins(lane))
            hold = min(float(slacks[corner][pin]["hold_ns"]) for pin in lane_pins(lane))
            cells.append(f"{setup:+.2f} / {hold:+.2f}")
        rows.append(cells)
    out += ["", "Lane inputs in the block's own STA (func, buf_4 on every input, clock uncertainty), "
            "worst setup / hold slack, ns", "", rst_table(["lane", "ss", "tt", "ff"], rows)]

    # APB AND GAIN PORT
    apb_inputs = ["psel", "penable", "pwrite"] + [f"paddr[{bit}]" for bit in range(2, 12)] + \
        [f"pwdata[{bit}]" for bit in range(16)]
    apb_outputs = ["pready", "pslverr"] + [f"prdata[{bit}]" for bit in range(32)]
    gain = [f"gain_atten[{bit}]" for bit in range(24)] + [f"gain_strobe[{band}]" for band in range(4)]
    rows = []
    for label, check in [("APB inputs, setup on pclk", lambda arcs: constraint(arcs, apb_inputs, "pclk", "setup_rising")),
                         ("APB inputs, hold on pclk", lambda arcs: constraint(arcs, apb_inputs, "pclk", "hold_rising")),
                         ("APB outputs, pclk to output", lambda arcs: clock_to_output(arcs, apb_outputs, "pclk")),
                         ("gain port, clk_core to output", lambda arcs: clock_to_output(arcs, gain, "clk_core"))]:
        cells = [label]
        for corner in CORNERS:
            value = check(models[("func", corner)])
            cells.append(f"{value[0]:.2f} to {value[1]:.2f}" if isinstance(value, tuple) else f"{value:.2f}")
        rows.append(cells)
    out += ["", f"APB and gain port in the models (func), worst constraint or output delay range at {LOAD_PF * 1000:.0f} fF, ns",
            "", rst_table(["arc", "ss", "tt", "ff"], rows)]

    # SCAN
    rows = []
    for label, chains, clock, edge in [("0 to 3", range(4), "lane_clk", "falling"), ("4", [4], "pclk", "rising"),
                                       ("5 to 12", range(5, 13), "clk_core", "rising")]:
        cells = [label]
        for corner in CORNERS:
            arcs = models[("shift", corner)]
            setups, holds, outputs = [], [], []
            for chain in chains:
                pin_clock = f"lane_clk[{chain}]" if clock == "lane_clk" else clock
                setups.append(constraint(arcs, [f"scan_in[{chain}]"], pin_clock, f"setup_{edge}"))
                holds.append(constraint(arcs, [f"scan_in[{chain}]"], pin_clock, f"hold_{edge}"))
                outputs.append(clock_to_output(arcs, [f"scan_out[{chain}]"], pin_clock)[1])
            cells.append(f"{max(setups):.2f} / {max(holds):.2f} / {max(outputs):.2f}")
        rows.append(cells)
    out += ["", "Scan chains in shift, worst scan_in setup / hold and latest scan_out, ns", "",
            rst_table(["chains", "ss", "tt", "ff"], rows)]

    # PORT BUDGETS
    # The hand-off SDC gives each budget as a plain delay against the clock pin,
    # so every port of a group must carry one value per corner.
    budget_groups = [("APB inputs", "input", apb_inputs), ("APB outputs", "output", apb_outputs),
                     ("gain port", "output", gain), ("scan_in[4]", "input", ["scan_in[4]"]),
                     ("scan_out[4]", "output", ["scan_out[4]"]),
                     ("scan_in[5] to [12]", "input", [f"scan_in[{chain}]" for chain in range(5, 13)]),
                     ("scan_out[5] to [12]", "output", [f"scan_out[{chain}]" for chain in range(5, 13)])]
    budget_groups += [(f"lane {lane} data and frame", "input", lane_pins(lane)) for lane in range(4)]
    rows = []
    delays = {corner: read_delays(args.views / f"sdc/func_{corner}.sdc") for corner in CORNERS}
    for label, kind, ports in budget_groups:
        cells = [label, kind]
        for corner in CORNERS:
            pair = []
            for bound in ("max", "min"):
                found = {delays[corner].get((kind, bound, port)) for port in ports}
                if None in found or len(found) != 1:
                    raise CannotRead(f"{label}: {kind} delay -{bound} at {corner} is {sorted(map(str, found))}")
                pair.append(found.pop())
            cells.append(f"{pair[0]:.3f} / {pair[1]:.3f}")
        rows.append(cells)
    out += ["", "Port budgets of the hand-off SDC (func) against the clock pin, -max / -min, ns", "",
            rst_table(["ports", "delay", "ss", "tt", "ff"], rows)]

    # PIN LOADS
    capacitance = read[("func", CORNERS[0])][1]
    heavy = sorted((value, pin) for pin, value in capacitance.items() if value > LOAD_PF)
    out += ["", f"Input pins of more than {LOAD_PF * 1000:.0f} fF in the func model at ss: " +
            (", ".join(f"{pin} {value * 1000:.0f} fF" for value, pin in reversed(heavy)) if heavy else "none")]

    # SRAM PORTS
    touched = sorted({row["port"] for mode in ("func", "shift") for corner in CORNERS
                      for row in read_table(figures / f"sram_ports_{mode}_{corner}.tsv")})
    out += ["", f"Ports whose model arcs start or end at an SRAM: {', '.join(touched) if touched else 'none'}"]

    # PINS
    sides = {}
    for row in read_table(figures / "pins.tsv"):
        if row["side"] != "grid":
            sides.setdefault(row["side"], []).append((float(row["position_um"]), row["pin"], row["layer"]))
    rows = []
    for side in ("west", "south", "east", "north"):
        for first, last, label, layer in pin_runs(sorted(sides.get(side, []))):
            rows.append([side, layer, label, f"{first:.2f}", f"{last:.2f}"])
    out += ["", "Pins in order along each edge, from the south on the west and east edges and from the west on "
            "the south and north edges, positions in um", "",
            rst_table(["side", "layer", "pins", "first", "last"], rows)]
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except (CannotRead, KeyError, IndexError, ValueError) as error:
        print(f"figures.py: {error}", file=sys.stderr)
        sys.exit(1)
