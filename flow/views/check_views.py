import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSION_LIMIT = 1800
CHECKS = ["lef", "netlist", "pg_netlist", "gds", "lib", "sdc", "spares"]
SLACK_TOLERANCE_NS = 0.001

# Ports that reach no register, so the models give them no arc (Feedback controller: interface, Registers).
UNREAD = {"paddr[0]", "paddr[1]"} | {f"pwdata[{bit}]" for bit in range(16, 32)}


class ViewError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Read every hand-off view back with the tool that consumes it.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="the figures of the view sessions, and the read-back's own files")
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--kit-lib", required=True, type=Path, help="folder of the cell Liberty files")
    parser.add_argument("--sram-views", required=True, type=Path, help="run-time SRAM LEF and Liberty")
    parser.add_argument("--sram-gds", required=True, type=Path, help="the kit's SRAM GDS folder")
    parser.add_argument("--macro", action="append", default=[], help="NAME=COUNT of each SRAM master")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--cell-lef", required=True, type=Path)
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--python-exe", default=os.environ.get("PYTHON_EXE", "python3"))
    return parser.parse_args()


# NETLIST PORTS
def netlist_ports(netlist, design):
    with open(netlist, errors="replace") as handle:
        head = handle.read(400000)
    match = re.search(rf"^module {re.escape(design)} \((.*?)\);\n(.*?)\n(?! (input|output|inout) )", head, re.S | re.M)
    if not match:
        raise ViewError(f"no module {design} header in {netlist}")
    declared = re.findall(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\w+);$", match.group(2), re.M)
    names = [name.strip() for name in match.group(1).split(",")]
    if not declared or sorted(names) != sorted(entry[3] for entry in declared):
        raise ViewError(f"the port declarations of {design} in {netlist} cannot be read")
    return declared


def port_bits(declared):
    bits = []
    for direction, high, low, name in declared:
        if direction == "inout":
            continue
        if high:
            step = -1 if int(high) >= int(low) else 1
            bits += [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        else:
            bits.append(name)
    return bits


def write_stub(declared, design, path):
    lines = [f"module views_stub ({', '.join(entry[3] for entry in declared)});"]
    for direction, high, low, name in declared:
        lines.append(f" {direction} {f'[{high}:{low}] ' if high else ''}{name};")
    lines.append(f" {design} u_block ({', '.join(f'.{entry[3]}({entry[3]})' for entry in declared)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# SESSIONS
def run(command, log, settings):
    environment = dict(os.environ)
    environment.update({f"VIEWS_{name.upper()}": str(value) for name, value in settings.items()})
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=SESSION_LIMIT).returncode
        except subprocess.TimeoutExpired:
            raise ViewError(f"{command[0]} took over {SESSION_LIMIT} s (log {log})")
    text = Path(log).read_text(errors="replace")
    errors = [line.split(" ", 1)[1] for line in text.splitlines() if line.startswith("VIEWS-ERROR ")]
    if errors:
        raise ViewError(errors[0])
    tool_errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if code != 0 or tool_errors:
        raise ViewError(f"{Path(command[0]).name} ended with code {code}: "
                        f"{tool_errors[-1] if tool_errors else 'see ' + str(log)}")
    return text


def openroad(args, script, log, settings):
    return run([args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / script)], log, settings)


def sta(args, script, log, settings):
    return run([args.sta, "-no_splash", "-no_init", "-exit", str(HERE / script)], log, settings)


def libraries(args, corner):
    files = [args.kit_lib / f"sky130_fd_sc_hd__{corner}.lib"]
    files += [args.sram_views / f"{entry.split('=')[0]}.lib" for entry in args.macro]
    return " ".join(str(path) for path in files)


def table(path):
    if not path.is_file():
        raise ViewError(f"the session wrote no {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    header = rows[0]
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise ViewError(f"{path.name} line {number} cannot be read")
    return [dict(zip(header, row)) for row in rows[1:]]


# CHECKS
def check_lef(args, work, ports_file):
    text = openroad(args, "read_layout.tcl", work / "lef.log", {
        "check": "abstract", "design": args.design, "ports": ports_file, "tech_lef": args.tech_lef,
        "lef": args.views / f"{args.design}.lef", "outline": args.work / "figures/outline.tsv",
        "pins": args.work / "figures/pins.tsv"})
    return [line for line in text.splitlines() if line.startswith("abstract:")][-1]


def check_netlist(args, work, ports_file, name):
    cell_lefs = [args.cell_lef] + [args.sram_views / f"{entry.split('=')[0]}.lef" for entry in args.macro]
    text = openroad(args, "read_layout.tcl", work / f"{name}.log", {
        "check": "netlist", "design": args.design, "ports": ports_file, "tech_lef": args.tech_lef,
        "cell_lefs": " ".join(str(path) for path in cell_lefs), "netlist": args.views / name})
    return [line for line in text.splitlines() if line.startswith("netlist:")][-1]


def check_gds(args, work):
    outline = (args.work / "figures/outline.tsv").read_text().split()
    command = [args.python_exe, str(HERE / "check_gds.py"), "--gds", str(args.views / f"{args.design}.gds"),
               "--top", args.design, "--size", outline[0], outline[1], "--kit-gds", str(args.sram_gds)]
    command += [f"--macro={entry}" for entry in args.macro]
    text = run(command, work / "gds.log", {})
    return text.strip().splitlines()[-1]


def required_arcs(mode):
    # (pin, clock pin, check, clock edges) for every port that the mode times.
    needed = []
    for lane in range(4):
        for pin in [f"lane_data[{bit}]" for bit in range(24 * lane, 24 * lane + 24)] + [f"lane_frame[{lane}]"]:
            for check in ("setup", "hold"):
                needed.append((pin, f"lane_clk[{lane}]", check, {"rise", "fall"}))
    if mode == "func":
        apb_inputs = ["psel", "penable", "pwrite"] + [f"paddr[{bit}]" for bit in range(12)] + \
            [f"pwdata[{bit}]" for bit in range(32)]
        for pin in apb_inputs:
            if pin not in UNREAD:
                needed += [(pin, "pclk", "setup", {"rise"}), (pin, "pclk", "hold", {"rise"})]
        for pin in ["pready", "pslverr"] + [f"prdata[{bit}]" for bit in range(32)]:
            needed.append((pin, "pclk", "Reg Clk to Q", {"rise"}))
        for pin in [f"gain_atten[{bit}]" for bit in range(24)] + [f"gain_strobe[{band}]" for band in range(4)]:
            needed.append((pin, "clk_core", "Reg Clk to Q", {"rise"}))
    else:
        for chain in range(13):
            clock = f"lane_clk[{chain}]" if chain < 4 else "pclk" if chain == 4 else "clk_core"
            edge = "fall" if chain < 4 else "rise"
            needed += [(f"scan_in[{chain}]", clock, "setup", {edge}), (f"scan_in[{chain}]", clock, "hold", {edge}),
                       (f"scan_out[{chain}]", clock, "Reg Clk to Q", None)]
    return needed


def check_lib(args, work, ports_file, stub, mode, corner):
    name = f"{args.design}_{mode}_{corner}"
    arcs_file = work / f"arcs_{mode}_{corner}.tsv"
    sta(args, "read_timing.tcl", work / f"lib_{mode}_{corner}.log", {
        "check": "model", "lib": args.views / f"lib/{name}.lib", "stub": stub, "stub_top": "views_stub",
        "instance": "u_block", "ports": ports_file, "arcs": arcs_file})
    found = {}
    for arc in table(arcs_file):
        found.setdefault((arc["to"], arc["from"], arc["role"]), set()).add(arc["edge"])
    missing = []
    for pin, clock, check, edges in required_arcs(mode):
        have = found.get((pin, clock, check), set())
        if not have or (edges and not edges <= have):
            missing.append(f"{check} of {pin} on {'/'.join(sorted(edges)) if edges else 'an'} edge of {clock}")
    if missing:
        raise ViewError(f"{name}.lib lacks {len(missing)} arcs, first {missing[0]}")
    return f"{name}.lib: {len(required_arcs(mode))} required arcs present, {len(found)} arc sets"


def check_sdc(args, work, mode, corner):
    slacks_file = work / f"slacks_{mode}_{corner}.tsv"
    sta(args, "read_timing.tcl", work / f"sdc_{mode}_{corner}.log", {
        "check": "sdc", "design": args.design, "libs": libraries(args, corner),
        "netlist": args.views / f"{args.design}.v", "spef": args.views / f"spef/{corner}.spef",
        "sdc": args.views / f"sdc/{mode}_{corner}.sdc", "slacks": slacks_file})
    flow = {row["port"]: row for row in table(args.work / f"figures/slacks_{mode}_{corner}.tsv")}
    handed = {row["port"]: row for row in table(slacks_file)}
    if set(flow) != set(handed):
        raise ViewError(f"{mode}_{corner}.sdc: the port lists of the two slack tables differ")
    worst = 0.0
    for port, row in flow.items():
        for check in ("setup_ns", "hold_ns"):
            values = [row[check], handed[port][check]]
            if not all(re.fullmatch(r"-?\d+(\.\d+)?(e-?\d+)?", value) for value in values):
                if values[0] != values[1]:
                    raise ViewError(f"{mode}_{corner}.sdc: {check[:-3]} of {port} is {values[1]}, "
                                    f"under the flow's SDC {values[0]}")
                continue
            difference = abs(float(values[0]) - float(values[1]))
            worst = max(worst, difference)
            if difference > SLACK_TOLERANCE_NS:
                raise ViewError(f"{mode}_{corner}.sdc: {check[:-3]} slack of {port} is {values[1]} ns, "
                                f"under the flow's SDC {values[0]} ns")
    return f"{mode}_{corner}.sdc: stands alone, {len(flow)} port slacks within {worst * 1000:.1f} ps of the flow's SDC"


def check_spares(args, ports):
    rows = table(args.views / f"{args.design}.spares.tsv")
    text = (args.views / f"{args.design}.v").read_text(errors="replace")
    placed = dict((name, cell) for cell, name in re.findall(r"^\s*(\w+)\s+(spare_\w+)\s*\(", text, re.M))
    listed = {row["instance"]: row["cell"] for row in rows}
    if listed != placed:
        missing = sorted(set(placed) - set(listed))[:3]
        wrong = sorted(name for name in listed if placed.get(name) != listed[name])[:3]
        raise ViewError(f"{len(listed)} spares listed, {len(placed)} in the netlist; "
                        f"not listed: {' '.join(missing) or 'none'}; not in the netlist as listed: {' '.join(wrong) or 'none'}")
    width, height = (float(value) for value in (args.work / "figures/outline.tsv").read_text().split()[:2])
    groups = {}
    for row in rows:
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise ViewError(f"spare {row['instance']} has no location")
        if not (0 <= x <= width and 0 <= y <= height):
            raise ViewError(f"spare {row['instance']} at {x} {y} lies outside the block")
        if row["domain"] not in ports:
            raise ViewError(f"spare {row['instance']} has domain {row['domain']}, which is no port")
        match = re.match(r"(spare_\w+?_\d+)_", row["instance"])
        if not match:
            raise ViewError(f"spare {row['instance']} names no group")
        group = groups.setdefault(match.group(1), {"cells": [], "domains": set()})
        group["cells"].append(row["cell"])
        group["domains"].add(row["domain"])
    kinds = sorted(next(iter(groups.values()))["cells"])
    uneven = [name for name, group in groups.items() if sorted(group["cells"]) != kinds or len(group["domains"]) != 1]
    if uneven:
        raise ViewError(f"spare groups differ in cells or domain: {' '.join(uneven[:3])}")
    domains = sorted({row["domain"] for row in rows})
    return f"{len(rows)} cells in {len(groups)} groups of {len(kinds)}, all in the netlist, domains {' '.join(domains)}"


def main():
    args = arguments()
    work = args.work / "read_back"
    work.mkdir(parents=True, exist_ok=True)
    results = {}
    try:
        declared = netlist_ports(args.views / f"{args.design}.v", args.design)
    except (ViewError, OSError) as error:
        print(f"FAIL netlist: {error}")
        print("0 passed, 1 failed")
        return 1
    ports_file = work / "ports.txt"
    ports_file.write_text("\n".join(port_bits(declared)) + "\n")
    stub = work / "stub.v"
    write_stub(declared, args.design, stub)

    tasks = {}
    if "lef" in args.only:
        tasks["lef"] = lambda: check_lef(args, work, ports_file)
    if "netlist" in args.only:
        tasks["netlist"] = lambda: check_netlist(args, work, ports_file, f"{args.design}.v")
    if "pg_netlist" in args.only:
        tasks["pg_netlist"] = lambda: check_netlist(args, work, ports_file, f"{args.design}.pg.v")
    if "gds" in args.only:
        tasks["gds"] = lambda: check_gds(args, work)
    if "spares" in args.only:
        tasks["spares"] = lambda: check_spares(args, set(port_bits(declared)))
    for mode in args.modes:
        for corner in args.corners:
            if "lib" in args.only:
                tasks[f"lib {mode} {corner}"] = lambda m=mode, c=corner: check_lib(args, work, ports_file, stub, m, c)
            if "sdc" in args.only:
                tasks[f"sdc {mode} {corner}"] = lambda m=mode, c=corner: check_sdc(args, work, m, c)

    def attempt(task):
        try:
            return True, tasks[task]()
        except (ViewError, OSError) as error:
            return False, str(error)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for task, outcome in zip(tasks, pool.map(attempt, tasks)):
            results[task] = outcome
            print(f"{'PASS' if outcome[0] else 'FAIL'} {task}: {outcome[1]}", flush=True)
    passed = sum(1 for ok, _ in results.values() if ok)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
