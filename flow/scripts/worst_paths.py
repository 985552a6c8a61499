#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
import textwrap

CLOCK_GROUPS = ["clk_core", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "pclk"]
CHECKS = ["setup", "hold"]
LIBRARY_PREFIX = "sky130_fd_sc_hd__"
WIDTH = 118

PATH_START = re.compile(r"^Startpoint: ", re.M)
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_ROW = re.compile(r"^(\S+) \(([^()]+)\)$")
SLACK = re.compile(r"^(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCK_LATENCY = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}
ADJUSTMENTS = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "reconvergence",
               "library setup time": "setup", "library hold time": "hold", "library recovery time": "recovery",
               "library removal time": "removal", "output external delay": "output delay",
               "clock gating setup time": "gating setup", "clock gating hold time": "gating hold",
               "max_delay": "max_delay", "min_delay": "min_delay"}


class ReportError(Exception):
    pass


# REPORT ROWS
def parse_row(line, where):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if words and words[0] in ("^", "v"):
        words.pop(0)
    description = " ".join(words)
    if not numbers or not description:
        raise ReportError(f"{where}: cannot read the row '{line.strip()}'")
    delay = numbers[-2] if len(numbers) >= 2 else None
    return {"delay": delay, "time": numbers[-1], "text": description}


def pin_of(row):
    match = PIN_ROW.match(row["text"])
    if not match:
        return None
    name, cell = match.groups()
    if cell in ("in", "out"):
        return {"port": name, "instance": None, "pin": None, "cell": cell}
    if "/" not in name:
        return None
    instance, pin = name.rsplit("/", 1)
    return {"port": None, "instance": instance, "pin": pin, "cell": cell.replace(LIBRARY_PREFIX, "")}


def header_field(lines, key, where):
    for index, line in enumerate(lines):
        if line.startswith(key + ":"):
            text = line.split(":", 1)[1].strip()
            if "(" not in text and index + 1 < len(lines) and lines[index + 1].strip().startswith("("):
                text += " " + lines[index + 1].strip()
            return text
    raise ReportError(f"{where}: no '{key}' line")


def point(lines, key, where):
    name, _, kind = header_field(lines, key, where).partition(" ")
    return name, kind.strip().strip("()")


# PATHS
def parse_path(block, where):
    lines = ("Startpoint: " + block).splitlines()
    start, start_kind = point(lines, "Startpoint", where)
    end, end_kind = point(lines, "Endpoint", where)
    group = header_field(lines, "Path Group", where)
    table = [index for index, line in enumerate(lines) if line.startswith("-----")]
    if len(table) < 3:
        raise ReportError(f"{where}: path to {end} has no complete table")
    body = lines[table[0] + 1:table[1]]
    arrival_at = next((i for i, line in enumerate(body) if line.strip().endswith("data arrival time")), None)
    required_at = next((i for i, line in enumerate(body) if line.strip().endswith("data required time")), None)
    if arrival_at is None or required_at is None or required_at < arrival_at:
        raise ReportError(f"{where}: path to {end} lacks its arrival or required time")
    launch_rows = [parse_row(line, where) for line in body[:arrival_at] if line.strip()]
    capture_rows = [parse_row(line, where) for line in body[arrival_at + 1:required_at] if line.strip()]
    arrival = parse_row(body[arrival_at], where)["time"]
    required = parse_row(body[required_at], where)["time"]
    slack = next((SLACK.match(line.strip()) for line in lines[table[2]:] if SLACK.match(line.strip())), None)
    if not slack:
        raise ReportError(f"{where}: path to {end} has no slack line")
    path = {"start": start, "start_kind": start_kind, "end": end, "end_kind": end_kind, "group": group,
            "slack": float(slack.group(1)), "status": slack.group(2), "arrival": arrival, "required": required}
    path.update(read_launch(launch_rows, start, start_kind, where))
    path.update(read_capture(capture_rows, where))
    return path


def read_launch(rows, start, start_kind, where):
    launch = {"launch_clock": None, "launch_edge": None, "launch_at": 0.0, "input_delay": None}
    index = 0
    match = CLOCK_EDGE.match(rows[0]["text"])
    if match:
        launch["launch_clock"], launch["launch_edge"] = match.groups()
        launch["launch_at"] = rows[0]["time"]
        index = 1
    while index < len(rows) and rows[index]["text"] in CLOCK_LATENCY:
        index += 1
    is_port = "input port" in start_kind
    clock_pin = None
    tree = 0
    clock_time = launch["launch_at"]
    while index < len(rows):
        row = rows[index]
        if is_port and row["text"] == "input external delay":
            launch["input_delay"] = row["delay"]
            launch["data_start"] = row["time"]
            index += 1
            continue
        pin = pin_of(row)
        if pin is None:
            raise ReportError(f"{where}: unexpected row '{row['text']}' in the launch clock path")
        if is_port and pin["port"] == start:
            break
        clock_time = row["time"]
        if not is_port and pin["instance"] == start:
            clock_pin = f"{pin['instance']}/{pin['pin']}"
            index += 1
            break
        clock_pin = pin["port"] or f"{pin['instance']}/{pin['pin']}"
        tree += 1
        index += 1
    else:
        raise ReportError(f"{where}: the launch path never reaches {start}")
    launch["launch_latency"] = clock_time - launch["launch_at"]
    launch["launch_pin"] = clock_pin
    launch["launch_cells"] = tree
    launch.setdefault("data_start", clock_time)
    stages = []
    for row in rows[index:]:
        pin = pin_of(row)
        if pin is None:
            raise ReportError(f"{where}: unexpected row '{row['text']}' in the data path")
        stages.append(pin)
    if len(stages) < 2:
        raise ReportError(f"{where}: the data path to its end has fewer than two pins")
    launch["stages"] = stages
    return launch


def read_capture(rows, where):
    capture = {"capture_clock": None, "capture_edge": None, "capture_at": None, "capture_pin": None,
               "adjustments": []}
    index = 0
    if rows and CLOCK_EDGE.match(rows[0]["text"]):
        capture["capture_clock"], capture["capture_edge"] = CLOCK_EDGE.match(rows[0]["text"]).groups()
        capture["capture_at"] = rows[0]["time"]
        index = 1
    clock_time = capture["capture_at"]
    for row in rows[index:]:
        if row["text"] in CLOCK_LATENCY:
            clock_time = row["time"]
        elif row["text"] in ADJUSTMENTS:
            capture["adjustments"].append((ADJUSTMENTS[row["text"]], row["delay"]))
        elif pin_of(row) is not None and not capture["adjustments"]:
            pin = pin_of(row)
            capture["capture_pin"] = pin["port"] or f"{pin['instance']}/{pin['pin']}"
            clock_time = row["time"]
        else:
            raise ReportError(f"{where}: unexpected row '{row['text']}' in the capture clock path")
    if capture["capture_at"] is not None:
        capture["capture_latency"] = clock_time - capture["capture_at"]
        capture["capture_time"] = clock_time
    return capture


def read_report(report, check):
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    blocks = PATH_START.split(report.read_text())[1:]
    if not blocks:
        raise ReportError(f"{report} holds no path")
    worst = {}
    for number, block in enumerate(blocks, 1):
        path = parse_path(block, f"{report}, path {number}")
        computed = path["required"] - path["arrival"] if check == "setup" else path["arrival"] - path["required"]
        if abs(computed - path["slack"]) > 0.0002:
            raise ReportError(f"{report}, path {number}: slack {path['slack']} does not follow from its times")
        if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
            worst[path["group"]] = path
    missing = [group for group in CLOCK_GROUPS if group not in worst]
    if missing:
        raise ReportError(f"{report} has no path of the group {', '.join(missing)}")
    return worst


# NETLIST
# A bus pin is connected by a concatenation, most significant bit first. The
# SRAM buses all run from their width less one down to 0.
def connected(text):
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", text):
        if value.startswith("{"):
            bits = [bit.strip().lstrip("\\") for bit in value.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = value.strip().lstrip("\\")
    return pins


def read_netlist(netlist):
    if not netlist.is_file():
        raise ReportError(f"{netlist} is missing")
    connections = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    for text in netlist.read_text().split(";"):
        match = statement.match(text)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections[match.group(2).lstrip("\\")] = connected(match.group(3))
    if not connections:
        raise ReportError(f"{netlist} holds no instance")
    return connections


def net_of(connections, stage, where):
    if stage["port"]:
        return stage["port"]
    pins = connections.get(stage["instance"])
    if pins is None or stage["pin"] not in pins:
        raise ReportError(f"{where}: {stage['instance']}/{stage['pin']} is not in the netlist")
    return pins[stage["pin"]]


# EXCERPTS
def hierarchy(path):
    names = [stage["instance"] for stage in path["stages"] if stage["instance"] and "/" in stage["instance"]]
    if len(names) < 2:
        return ""
    parts = [name.split("/")[:-1] for name in names]
    common = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        common.append(level[0])
    return "/".join(common) + "/" if common else ""


def short(name, prefix):
    return "~/" + name[len(prefix):] if prefix and name.startswith(prefix) else name


def wrapped(label, text):
    return textwrap.wrap(text, WIDTH, initial_indent=f"  {label:<9}", subsequent_indent=" " * 11,
                         break_long_words=False, break_on_hyphens=False)


def excerpt(path, check, connections, where):
    stages = path["stages"]
    nets = [net_of(connections, stage, where) for stage in stages[:-1]]
    last = stages[-1]
    if last["instance"] is not None and net_of(connections, last, where) != nets[-1]:
        raise ReportError(f"{where}: the netlist does not join {last['instance']}/{last['pin']} to {nets[-1]}")
    base = path.get("capture_time", 0.0)
    if abs(base + sum(value for _, value in path["adjustments"]) - path["required"]) > 0.0002:
        raise ReportError(f"{where}: the required time does not follow from the capture clock and its terms")

    prefix = hierarchy(path)
    out = [f"{path['group']} {check}: slack {path['slack']:.4f} ns ({path['status']})"]
    if prefix:
        out += wrapped("within", f"{prefix[:-1]} (~)")
    end = path["end"] if last["port"] else f"{path['end']}/{last['pin']}"
    out += wrapped("from", f"{short(path['start'], prefix)} ({path['start_kind']})")
    out += wrapped("to", f"{short(end, prefix)} ({path['end_kind']})")

    if not path["launch_clock"] and path["input_delay"] is None:
        launch = f"no clock edge, data from {path['data_start']:.4f} ns at {short(path['launch_pin'], prefix)}"
    elif not path["launch_clock"]:
        reference = ""
        if path["launch_cells"]:
            reference = f"latency {path['launch_latency']:.4f} at {short(path['launch_pin'], prefix)} + "
        launch = f"no clock edge, {reference}input delay {path['input_delay']:.4f} = {path['data_start']:.4f} ns"
    elif path["input_delay"] is None:
        launch = (f"{path['launch_clock']} {path['launch_edge']} at {path['launch_at']:.4f} + latency "
                  f"{path['launch_latency']:.4f} = {path['data_start']:.4f} ns at {short(path['launch_pin'], prefix)}")
    else:
        reference = f" at {short(path['launch_pin'], prefix)}" if path["launch_cells"] else ""
        launch = (f"{path['launch_clock']} {path['launch_edge']} at {path['launch_at']:.4f} + latency "
                  f"{path['launch_latency']:.4f}{reference} + input delay {path['input_delay']:.4f} = "
                  f"{path['data_start']:.4f} ns")
    out += wrapped("launch", launch)
    if path["capture_clock"]:
        at = f" at {short(path['capture_pin'], prefix)}" if path["capture_pin"] else ""
        out += wrapped("capture", f"{path['capture_clock']} {path['capture_edge']} at {path['capture_at']:.4f} + "
                                  f"latency {path['capture_latency']:.4f} = {path['capture_time']:.4f} ns{at}")
        terms = f"{path['capture_time']:.4f}"
    else:
        terms = "0"
    for label, value in path["adjustments"]:
        terms += f" {'-' if value < 0 else '+'} {abs(value):.4f} {label}"
    out += wrapped("required", f"{path['required']:.4f} = {terms}")
    origin = "port" if path["input_delay"] is not None else "clock pin"
    count = len(stages) - 2
    out += wrapped("arrival", f"{path['arrival']:.4f} ns, {path['arrival'] - path['data_start']:.4f} ns from the "
                              f"{origin} through {count} {'cell' if count == 1 else 'cells'}")

    cells = []
    for stage in stages:
        if stage["port"]:
            cells.append(f"{stage['port']} ({stage['cell']})")
        else:
            cells.append(f"{short(stage['instance'], prefix)} {stage['cell']}")
    out += wrapped("cells", " > ".join(cells))
    out += wrapped("nets", " > ".join(short(net, prefix) for net in nets))
    return out


# RUN
def timed_corners(signoff):
    report = signoff / "report.json"
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    timing = signoff / "timing"
    if not timing.is_dir():
        raise ReportError(f"{timing} is missing")
    folders = {f"{corner.parent.name}_{corner.name}": (corner.parent.name, corner.name)
               for corner in timing.glob("*/*") if corner.is_dir()}
    timed = []
    for key in figures:
        match = re.match(r"^(setup|hold)_slack_(.+)_ns$", key)
        if not match:
            continue
        if match.group(2) not in folders:
            raise ReportError(f"sign-off timed {match.group(2)} ({key}), and {timing} has no reports for it")
        mode, corner = folders[match.group(2)]
        if (mode, corner) not in timed:
            timed.append((mode, corner))
    if not timed:
        raise ReportError(f"{report} names no timed mode and corner")
    return timed, figures


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each clock group of a sign-off run.")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff = pathlib.Path(args.signoff)
    try:
        corners, figures = timed_corners(signoff)
        connections = read_netlist(signoff / "layout" / "final.v")
        out = [f"Worst setup and hold path of each path group of the run {args.run}, per mode and corner:",
               f"the clocks {', '.join(CLOCK_GROUPS)}, then the other groups of the reports.",
               f"Generated by flow/scripts/worst_paths.py (make worst-paths RUN={args.run}) from the sign-off",
               "timing reports of that run (timing/MODE/CORNER/setup.rpt and hold.rpt) and the netlist that",
               "sign-off timed (layout/final.v). Times in ns. A latency is the clock's source and network delay",
               "to the pin named, and ~ stands for the hierarchy given on the path's 'within' line.", ""]
        for mode, corner in corners:
            out.append(f"{mode} {corner}")
            out.append("=" * len(out[-1]))
            worst = {}
            for check in CHECKS:
                report = signoff / "timing" / mode / corner / f"{check}.rpt"
                worst[check] = read_report(report, check)
                overall = min(path["slack"] for path in worst[check].values())
                figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                if figure is None or abs(figure - overall) > 0.0001:
                    raise ReportError(f"{report}: worst slack {overall} against {figure} in report.json")
            groups = CLOCK_GROUPS + sorted((set(worst["setup"]) | set(worst["hold"])) - set(CLOCK_GROUPS))
            for group in groups:
                for check in CHECKS:
                    if group not in worst[check]:
                        continue
                    where = f"{mode}/{corner}/{check}.rpt, group {group}"
                    out.extend(excerpt(worst[check][group], check, connections, where))
                    out.append("")
    except ReportError as error:
        sys.exit(f"worst_paths: {error}")
    pathlib.Path(args.out).write_text("\n".join(out))
    print(f"wrote {args.out}: {len(corners)} modes and corners")


if __name__ == "__main__":
    main()
