#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CHAINS = 13
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
TIME_LIMIT = 600

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|bufbuf|probec?_p)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
LATCH = re.compile(r"__dlx(tn|tp|bn)_\d+$")
PLAIN_FLOP = re.compile(r"__e?df\w+$")
SPARE_FLOP = re.compile(r"spare_\w+_flop_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


def fail(message):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(1)


def chain_clock(chain):
    if chain < 4:
        return f"lane_clk[{chain}]"
    return "pclk" if chain == 4 else "clk_core"


# NETLIST
# Reads the flat Verilog that OpenROAD writes: one module, named cell
# connections, escaped names and assign statements between nets.
class Netlist:
    def __init__(self, path):
        text = re.sub(r"\(\*.*?\*\)", "", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.parent = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if statement.startswith("module") or not statement:
                continue
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                self.union(self.net_name(assignment.group(1)), self.net_name(assignment.group(2)))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"cannot read the statement '{statement[:80]}'")
            cell, name, body = instance.groups()
            self.cells[name] = cell
            self.pins[name] = {pin: self.net_name(net) for pin, net in connections(body)}

        self.sinks = defaultdict(list)
        self.driver = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[self.find(net)] = (name, pin)
                else:
                    self.sinks[self.find(net)].append((name, pin))

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("{") or "'" in text or not text:
            return None
        return text

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        if first and second:
            self.parent[self.find(first)] = self.find(second)

    def net(self, name, pin):
        net = self.pins[name].get(pin)
        return self.find(net) if net else None

    # Nets reached from a net through buffers, inverters and latches.
    def spread(self, net):
        reached = [net]
        for current in reached:
            for name, pin in self.sinks[current]:
                cell = self.cells[name]
                if (pin == "A" and (BUFFER.search(cell) or INVERTER.search(cell))) or (pin == "D" and LATCH.search(cell)):
                    for output in ("X", "Y", "Q"):
                        following = self.net(name, output)
                        if following and following not in reached:
                            reached.append(following)
        return reached

    # Clock port and edge of a flop, through buffers, inverters and clock gates.
    def clock_of(self, name):
        falling = "CLK_N" in self.pins[name]
        net = self.net(name, "CLK_N" if falling else "CLK")
        while net:
            if net in self.inputs:
                return net, falling
            if net not in self.driver:
                break
            driver, _ = self.driver[net]
            cell = self.cells[driver]
            if BUFFER.search(cell):
                net = self.net(driver, "A")
            elif INVERTER.search(cell):
                net = self.net(driver, "A")
                falling = not falling
            elif CLOCK_GATE.search(cell):
                net = self.net(driver, "CLK")
            else:
                break
        return None, falling


def connections(body):
    index = 0
    while True:
        index = body.find(".", index)
        if index < 0:
            return
        match = re.match(r"\.(\w+)\s*\(", body[index:])
        if not match:
            index += 1
            continue
        start = index + match.end()
        depth = 1
        position = start
        while depth > 0 and position < len(body):
            character = body[position]
            if character == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        yield match.group(1), body[start:position - 1]
        index = position


# CHAINS
def trace_chains(netlist):
    ends = {netlist.find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    scan_flops = {name for name, pins in netlist.pins.items() if "SCD" in pins}
    # Spare flops for metal-only ECOs stay out of the chains.
    plain_flops = [name for name, cell in netlist.cells.items()
                   if PLAIN_FLOP.search(cell) and name not in scan_flops and not SPARE_FLOP.match(name)]
    chains = []
    problems = []
    on_chain = set()

    for chain in range(CHAINS):
        members = []
        net = netlist.find(f"scan_in[{chain}]")
        while True:
            reached = netlist.spread(net)
            following = [name for current in reached for name, pin in netlist.sinks[current]
                         if pin == "SCD" and name in scan_flops]
            outputs = sorted(ends[current] for current in reached if current in ends)
            place = f"after {members[-1]}" if members else "at scan_in"
            if len(following) > 1:
                problems.append(f"chain {chain} forks {place} into {len(following)} scan inputs")
                break
            if following and outputs:
                problems.append(f"chain {chain} reaches scan_out[{outputs[0]}] {place} and goes on")
                break
            if not following:
                if outputs != [chain]:
                    where = f"scan_out[{outputs[0]}]" if outputs else "no scan output"
                    problems.append(f"chain {chain} ends {place} on {where}")
                break
            flop = following[0]
            if flop in on_chain:
                problems.append(f"chain {chain} meets {flop} a second time")
                break
            on_chain.add(flop)
            members.append(flop)
            net = netlist.net(flop, "Q") or netlist.net(flop, "Q_N")
            if net is None:
                problems.append(f"chain {chain} stops at {flop}, whose output is open")
                break
        if not members:
            problems.append(f"chain {chain} holds no flop")
        chains.append(members)

    # Every flop on its chain's own clock, and a lane chain's falling-edge
    # flops ahead of its rising-edge ones.
    for chain, members in enumerate(chains):
        rising_seen = False
        for flop in members:
            port, falling = netlist.clock_of(flop)
            if port != chain_clock(chain):
                problems.append(f"chain {chain}: {flop} is clocked from {port or 'no clock port'}")
                break
            if falling and (chain >= 4 or rising_seen):
                problems.append(f"chain {chain}: falling-edge flop {flop} follows a rising-edge one")
                break
            rising_seen |= not falling

    # The core flops are split into chains of equal length.
    core_lengths = [len(members) for members in chains[5:]]
    if max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops")

    left = len(scan_flops - on_chain)
    if left:
        problems.append(f"{left} scan flops are on no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, for example {plain_flops[0]}")
    return chains, problems


# The OpenRAM models print every access unless VERBOSE is 0, and Icarus needs
# the memory array declared ahead of the processes that print it.
def quiet_sram_models(out, kit):
    models = []
    for macro in SRAM_MACROS:
        source = kit / "sky130_sram_macros" / "verilog" / f"{macro}.v"
        if not source.is_file():
            fail(f"missing {source}")
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", source.read_text())
        array = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[[^\]]*\];\n", text, re.MULTILINE)
        first_process = text.find("  always")
        if count != 1 or not array or first_process < 0:
            fail(f"unexpected model text in {source}")
        text = text[:array.start()] + text[array.end():]
        text = text[:first_process] + array.group(0) + text[first_process:]
        copy = out / f"{macro}.v"
        copy.write_text(text)
        models.append(copy)
    return models


def write_netlist(odb, out):
    netlist = out / f"{odb.stem}.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_splash", "-threads", "4", str(script)],
                            capture_output=True, text=True, timeout=TIME_LIMIT)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout + result.stderr)
        fail(f"openroad could not write the netlist of {odb}")
    return netlist


# Taps, fill and decap cells have no signal pin and some have no model in the
# kit's Verilog, so the simulated copy leaves them out.
def without_physical_cells(netlist, out):
    text = re.sub(r"^\s*\S+\s+\S+\s*\(\s*\);[ \t]*\n", "", netlist.read_text(), flags=re.MULTILINE)
    copy = out / f"{netlist.stem}.sim.v"
    copy.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="stitched netlist written by OpenROAD")
    source.add_argument("--odb", type=Path, help="stitched database, written out as Verilog first")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "own_checks" / "scan_shift")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    if args.odb:
        if not args.odb.is_file():
            fail(f"missing {args.odb}")
        netlist_path = write_netlist(args.odb.resolve(), out)
    else:
        netlist_path = args.netlist.resolve()
        if not netlist_path.is_file():
            fail(f"missing {netlist_path}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(pdk_root, "sky130A", "libs.ref")

    # TRACE
    netlist = Netlist(netlist_path)
    chains, problems = trace_chains(netlist)
    traced = time.monotonic()
    for chain, members in enumerate(chains):
        falling = sum(netlist.clock_of(flop)[1] for flop in members)
        edges = f", {falling} of them on the falling edge" if chain < 4 else ""
        print(f"chain {chain} on {chain_clock(chain)}: {len(members)} flops{edges}")
    for problem in problems:
        print(f"trace: {problem}")
    if any(not members for members in chains):
        fail("a chain holds no flop")

    # SIMULATE
    sources = [HERE / "scan_shift_tb.sv", without_physical_cells(netlist_path, out),
               kit / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
               kit / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v", *quiet_sram_models(out, kit)]
    for path in sources:
        if not path.is_file():
            fail(f"missing {path}")
    image = out / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                            "-o", str(image), *map(str, sources)], capture_output=True, text=True, timeout=TIME_LIMIT)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0 or not image.is_file():
        print(build.stdout + build.stderr)
        fail(f"iverilog stopped with code {build.returncode}")
    built = time.monotonic()
    lengths = [f"+length{chain}={len(members)}" for chain, members in enumerate(chains)]
    try:
        run = subprocess.run(["vvp", "-n", str(image), *lengths], capture_output=True, text=True,
                             timeout=TIME_LIMIT, cwd=out)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish within {TIME_LIMIT} s")
    log = run.stdout + run.stderr
    (out / "run.log").write_text(log)
    print(log, end="")
    print(f"trace {traced - started:.1f} s, build {built - traced:.1f} s, run {time.monotonic() - built:.1f} s")

    if run.returncode != 0:
        fail(f"vvp stopped with code {run.returncode}")
    if "SCAN-SHIFT PASS" not in log.splitlines():
        fail("the shift did not pass" if "SCAN-SHIFT FAIL" in log else "the bench gave no verdict")
    if problems:
        fail(f"{len(problems)} trace problems")


if __name__ == "__main__":
    main()
