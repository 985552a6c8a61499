#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
MAC_LINE = re.compile(r"^(\s*localparam int MAC_COUNT = )\d+;", re.MULTILINE)
BUILD_LIMIT = 600
RUN_LIMIT = 300


class CheckFailed(Exception):
    pass


def fail(message):
    print(f"MAC-COUNT FAIL: {message}")
    sys.exit(1)


def interval_limit(mac_count):
    return 28800 // mac_count + 3200


def kit_path(*parts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    return Path(pdk_root, "sky130A", "libs.ref", *parts)


def need_file(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path)


# SIMULATION MODELS
# The OpenRAM models print every access unless VERBOSE is 0.
def models(out):
    text = "`timescale 1ns/1ps\n"
    for macro in SRAM_MACROS:
        source = need_file(kit_path("sky130_sram_macros", "verilog", f"{macro}.v"))
        model, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", source.read_text())
        if count != 1:
            fail(f"no VERBOSE parameter in {source}")
        text += model + "\n"
    text += need_file(ROOT / "tests" / "four_state" / "sdlclkp_model.v").read_text()
    path = out / "models.sv"
    path.write_text(text)
    return path


# RTL COPY AND CASES
# The committed cases program UPDATE_PERIOD for the MAC_COUNT of fc_pkg, so each
# copy gets its cases from the committed generator, which reads the copied package.
def prepare(design, mac_count, replaced, out):
    rtl = out / "rtl"
    shutil.rmtree(out, ignore_errors=True)
    rtl.mkdir(parents=True)
    sources = []
    for name in design["files"]:
        source = need_file(replaced.get(name, ROOT / name))
        copy = rtl / Path(name).name
        text = source.read_text()
        if Path(name).name == "fc_pkg.sv":
            text, count = MAC_LINE.subn(rf"\g<1>{mac_count};", text)
            if count != 1:
                fail(f"{count} MAC_COUNT lines in {source}, expected 1")
        copy.write_text(text)
        sources.append(copy)

    shutil.copytree(ROOT / "model", out / "model", ignore=shutil.ignore_patterns("__pycache__"))
    generate = subprocess.run([sys.executable, str(out / "model" / "make_cases.py")],
                              capture_output=True, text=True, timeout=BUILD_LIMIT)
    (out / "cases.log").write_text(generate.stdout + generate.stderr)
    if generate.returncode != 0:
        raise CheckFailed(f"make_cases.py stopped with code {generate.returncode} (see {out / 'cases.log'})")
    return sources


# BENCH BUILD
# The options are those of the sign-off bench build.
def build(design, sources, models_file, threads, out):
    bench = design["bench"]
    obj = out / "obj"
    command = ["verilator", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(obj), "--cc", "--main", "--exe",
               "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(threads),
               "--output-split-cfuncs", "1000"]
    command += [f"-I{ROOT / folder}" for folder in bench["inc"]] + [f"-I{out / 'rtl'}"]
    command += [str(models_file)] + [str(path) for path in sources]
    command += [str(need_file(ROOT / name)) for name in bench["files"]]
    log = out / "build.log"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        step = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT)
        if step.returncode == 0:
            step = subprocess.run(["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", str(threads),
                                   "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT)
    if step.returncode != 0 or not (obj / "bench").is_file():
        raise CheckFailed(f"bench build stopped with code {step.returncode} (see {log})")
    return obj / "bench"


# RUNS
def run(image, test, period_ns, out):
    log = out / f"run.{test}.log"
    try:
        step = subprocess.run([str(image), "+verilator+seed+1", f"+test={test}", f"+period_ns={period_ns}"],
                              capture_output=True, text=True, timeout=RUN_LIMIT, cwd=out)
    except subprocess.TimeoutExpired:
        log.write_text("")
        return f"no end within {RUN_LIMIT} s"
    text = step.stdout + step.stderr
    log.write_text(text)
    if step.returncode != 0:
        return f"bench stopped with code {step.returncode}"

    # Verilator's own report follows the bench's last line.
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        verdict = next((line for line in lines if line.startswith("BENCH FAIL")), lines[-1] if lines else "no output")
        return f"last line '{verdict}'"
    return None


def judge_workload(mac_count, out):
    text = (out / "run.workload.log").read_text()
    cycles = re.findall(r"^FIGURE update_cycles (\d+)$", text, re.MULTILINE)
    reported = re.findall(r"^FIGURE mac_count (\d+)$", text, re.MULTILINE)
    if len(cycles) != 1 or len(reported) != 1:
        return None, "workload run printed no single FIGURE update_cycles and mac_count"
    interval = int(cycles[0])
    if int(reported[0]) != mac_count:
        return interval, f"ID reports {reported[0]} MACs"
    if not 0 < interval <= interval_limit(mac_count):
        return interval, f"update interval {interval} above {interval_limit(mac_count)}"
    return interval, None


def check(design, mac_count, tests, replaced, threads, out):
    started = time.monotonic()
    sources = prepare(design, mac_count, replaced, out)
    image = build(design, sources, models(out), threads, out)
    built = time.monotonic()
    period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    with ThreadPoolExecutor(max_workers=threads) as pool:
        errors = dict(zip(tests, pool.map(lambda test: run(image, test, period_ns, out), tests)))
    interval = None
    if "workload" in tests and errors["workload"] is None:
        interval, errors["workload"] = judge_workload(mac_count, out)
    for test in tests:
        state = "FAIL" if errors[test] else "pass"
        figure = f", update interval {interval} of {interval_limit(mac_count)}" if test == "workload" and interval else ""
        print(f"MAC_COUNT {mac_count} {test}: {state}{figure}{': ' + errors[test] if errors[test] else ''}")
    print(f"MAC_COUNT {mac_count}: build {built - started:.1f} s, runs {time.monotonic() - built:.1f} s")
    return sum(1 for error in errors.values() if error)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mac-count", type=int, nargs="+", default=[4, 8], choices=[2, 4, 8])
    parser.add_argument("--tests", nargs="+", default=["workload", "noise_tone", "overrun"])
    parser.add_argument("--rtl", nargs="*", default=[], metavar="FILE=COPY",
                        help="replace an RTL file of design.json by another")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "mac_count")
    args = parser.parse_args()

    design = json.loads(need_file(ROOT / "design.json").read_text())
    if shutil.which("verilator") is None:
        fail("verilator is not on the path")
    replaced = dict(item.split("=", 1) for item in args.rtl)
    unknown = set(replaced) - set(design["files"])
    if unknown:
        fail(f"not in design.json: {', '.join(sorted(unknown))}")
    listed = [f"+test={test}" for test in args.tests]
    missing = [test for test, plusarg in zip(args.tests, listed) if plusarg not in design["bench"]["plusargs"]]
    if missing:
        fail(f"no bench run {', '.join(missing)} in design.json")

    failed = 0
    for mac_count in args.mac_count:
        try:
            failed += check(design, mac_count, args.tests, replaced, args.threads,
                            args.out.resolve() / f"mac{mac_count}")
        except (CheckFailed, subprocess.TimeoutExpired) as error:
            print(f"MAC_COUNT {mac_count}: FAIL: {error}")
            failed += len(args.tests)
    total = len(args.mac_count) * len(args.tests)
    print(f"mac_count: {total - failed} passed, {failed} failed")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
