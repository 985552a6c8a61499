#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
TIME_LIMIT = 300


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def kit_path(*parts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    return Path(pdk_root, "sky130A", "libs.ref", *parts)


# The OpenRAM models print every access unless VERBOSE is 0, and Icarus needs
# the memory array declared ahead of the processes that print it.
def quiet_sram_models(out):
    models = []
    for macro in SRAM_MACROS:
        source = kit_path("sky130_sram_macros", "verilog", f"{macro}.v")
        if not source.is_file():
            fail(f"missing {source}")
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", source.read_text())
        if count != 1:
            fail(f"no VERBOSE parameter in {source}")
        array = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[[^\]]*\];\n", text, re.MULTILINE)
        first_process = text.find("  always")
        if not array or first_process < 0:
            fail(f"no memory array in {source}")
        text = text[:array.start()] + text[array.end():]
        text = text[:first_process] + array.group(0) + text[first_process:]
        copy = out / f"{macro}.v"
        copy.write_text(text)
        models.append(copy)
    return models


# Icarus 13 parses no implication in a property and no "inside", so the RTL is
# read from copies without concurrent assertions and with "inside" written out
# as equalities. Neither changes the logic.
def strip_assertions(text):
    kept = []
    position = 0
    while True:
        start = text.find("assert property", position)
        if start < 0:
            break
        depth = 0
        index = start
        while index < len(text):
            character = text[index]
            if character == '"':
                index = text.index('"', index + 1)
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            elif character == ";" and depth == 0:
                break
            index += 1
        kept.append(text[position:start])
        kept.append("\n" * text.count("\n", start, index + 1))
        position = index + 1
    kept.append(text[position:])
    return "".join(kept)


def expand_inside(match):
    subject = match.group(1)
    items = [item.strip() for item in match.group(2).split(",")]
    return "(" + " || ".join(f"{subject} == {item}" for item in items) + ")"


def icarus_copy(source, out):
    text = strip_assertions(source.read_text())
    text = re.sub(r"(\w+)\s+inside\s*\{([^{}]*)\}", expand_inside, text)
    if re.search(r"\binside\b", re.sub(r"//.*", "", text)):
        fail(f"an inside expression in {source} is left that the copy does not rewrite")
    copy = out / source.name
    copy.write_text(text)
    return copy


# Taps, fill and decap cells have no signal pin and some have no model in the
# kit's Verilog, so the simulated copy leaves them out.
def without_physical_cells(netlist, out):
    text = re.sub(r"^\s*\S+\s+\S+\s*\(\s*\);[ \t]*\n", "", netlist.read_text(), flags=re.MULTILINE)
    copy = out / f"{netlist.stem}.sim.v"
    copy.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, help="gate-level netlist of the top; the RTL of design.json if left out")
    parser.add_argument("--rtl", nargs="*", default=[], metavar="FILE=COPY",
                        help="replace an RTL file of design.json by another")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "own_checks" / "four_state")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    kind = "netlist" if args.netlist else "rtl"
    out = args.out.resolve() / kind
    out.mkdir(parents=True, exist_ok=True)

    # SOURCES
    sources = [HERE / "four_state_tb.sv"]
    defines = [f"-I{ROOT / folder}" for folder in design["inc"]]
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"missing {args.netlist}")
        sources.append(without_physical_cells(args.netlist, out))
        sources.append(kit_path("sky130_fd_sc_hd", "verilog", "primitives.v"))
        sources.append(kit_path("sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"))
        defines += ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    else:
        replaced = dict(item.split("=", 1) for item in args.rtl)
        copies = out / "src"
        copies.mkdir(exist_ok=True)
        for name in design["files"]:
            source = Path(replaced.pop(name, ROOT / name))
            if not source.is_file():
                fail(f"missing {source}")
            sources.append(icarus_copy(source, copies))
        if replaced:
            fail(f"not in design.json: {', '.join(replaced)}")
        sources.append(HERE / "sdlclkp_model.v")
    sources += quiet_sram_models(out)
    for source in sources:
        if not Path(source).is_file():
            fail(f"missing {source}")

    # BUILD
    started = time.monotonic()
    image = out / "four_state.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gsupported-assertions", *defines,
               "-s", "four_state_tb", "-o", str(image), *map(str, sources)]
    build = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0 or not image.is_file():
        print(build.stdout + build.stderr)
        fail(f"iverilog stopped with code {build.returncode}")
    built = time.monotonic()

    # RUN
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                             timeout=TIME_LIMIT, cwd=out)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish within {TIME_LIMIT} s")
    log = run.stdout + run.stderr
    (out / "run.log").write_text(log)
    print(log, end="")
    print(f"{kind}: build {built - started:.1f} s, run {time.monotonic() - built:.1f} s")

    if run.returncode != 0:
        fail(f"vvp stopped with code {run.returncode}")
    if re.search(r"^(ERROR|FATAL|Error)", log, re.MULTILINE) or "FOUR-STATE FAIL" in log:
        sys.exit(1)
    if "FOUR-STATE PASS" not in log.splitlines():
        fail("the bench gave no verdict")


if __name__ == "__main__":
    main()
