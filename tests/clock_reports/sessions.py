import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT_LIB = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM_VIEWS = ROOT / "build/feedback_controller/platform"
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
RC_SETTINGS = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/sky130hd/setRC.tcl"
CORNERS = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
SESSION_LIMIT = 1800

# Fields of each record that arrivals.tcl writes, after the record's name.
RECORDS = {
    "parasitics": ["text"],
    "other": ["lane", "port", "pin"],
    "flop": ["lane", "port", "pin", "clock_pin", "edge", "late_rise", "late_fall", "early_rise", "early_fall",
             "clock_late", "clock_early", "stages", "setup_slack", "hold_slack"],
    "sink": ["clock", "kind", "pin", "edge", "late", "early", "stages"],
    "end": ["count"],
}
TIMES = {"late_rise", "late_fall", "early_rise", "early_fall", "clock_late", "clock_early", "late", "early",
         "setup_slack", "hold_slack"}


class CannotRun(Exception):
    pass


def arguments(description, faults):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--odb", required=True, type=Path, help="database from the clock tree on")
    parser.add_argument("--spef-dir", type=Path, help="folder with CORNER.spef for each corner (signoff's parasitics)")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/constraints/func.sdc")
    parser.add_argument("--work", type=Path, default=ROOT / "build/clock_reports")
    parser.add_argument("--plant", choices=faults, help="write a damaged copy of the database instead")
    parser.add_argument("--write", type=Path, help="the damaged copy")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    return parser.parse_args()


def libraries(corner):
    files = [KIT_LIB / f"sky130_fd_sc_hd__{CORNERS[corner]}.lib"]
    files += [SRAM_VIEWS / f"{macro}.lib" for macro in SRAM_MACROS]
    for path in files:
        if not path.is_file():
            raise CannotRun(f"no Liberty file {path}")
    return " ".join(str(path) for path in files)


def spef_file(args, corner):
    if args.spef_dir is None:
        return ""
    path = args.spef_dir / f"{CORNERS[corner]}.spef"
    if not path.is_file():
        raise CannotRun(f"no SPEF for the {corner} corner: {path} is missing")
    return str(path.resolve())


def start(args, script, corner, log, settings):
    environment = dict(os.environ)
    environment.update({f"CLOCK_REPORT_{name.upper()}": str(value) for name, value in settings.items()})
    environment["CLOCK_REPORT_LIBS"] = libraries(corner)
    environment["CLOCK_REPORT_ODB"] = str(args.odb.resolve())
    # Two sessions run at once, with two threads each.
    command = [args.openroad, "-threads", "2", "-no_splash", "-exit", str(HERE / script)]
    return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)


def finish(process, log_path, what):
    try:
        code = process.wait(timeout=SESSION_LIMIT)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CannotRun(f"the {what} session took over {SESSION_LIMIT} s (log {log_path})")
    text = log_path.read_text(errors="replace")
    errors = [line.split(" ", 1)[1] for line in text.splitlines() if line.startswith("CLOCK-REPORT-ERROR ")]
    if errors:
        raise CannotRun(errors[0])
    if code != 0:
        last = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise CannotRun(f"the {what} session ended with code {code}: {last[-1] if last else 'see ' + str(log_path)}")


def check_inputs(args):
    for path, name in [(args.odb, "database"), (args.sdc, "SDC"), (RC_SETTINGS, "layer RC settings")]:
        if not path.is_file():
            raise CannotRun(f"no {name} file {path}")
    if args.spef_dir is not None and not args.spef_dir.is_dir():
        raise CannotRun(f"no SPEF folder {args.spef_dir}")
    args.work.mkdir(parents=True, exist_ok=True)


# SESSIONS
# One openroad session for each corner, so that only one corner's Liberty is
# loaded at a time; both corners run side by side.
def measure(args, what, sdc=None, tag=""):
    check_inputs(args)
    sdc = sdc or args.sdc
    if not sdc.is_file():
        raise CannotRun(f"no SDC file {sdc}")
    running = {}
    for corner in CORNERS:
        table = args.work / f"{what}{tag}_{corner}.tsv"
        table.unlink(missing_ok=True)
        log_path = args.work / f"{what}{tag}_{corner}.log"
        settings = {"what": what, "sdc": sdc.resolve(), "spef": spef_file(args, corner),
                    "rc": RC_SETTINGS, "out": table}
        log = open(log_path, "w")
        running[corner] = (start(args, "arrivals.tcl", corner, log, settings), log, log_path, table)
    results = {}
    try:
        for corner, (process, log, log_path, table) in running.items():
            finish(process, log_path, f"{corner} {what}")
            log.close()
            results[corner] = read_table(table)
    finally:
        for process, log, _, _ in running.values():
            if process.poll() is None:
                process.kill()
            log.close()
    return results


def read_table(path):
    if not path.is_file():
        raise CannotRun(f"the session wrote no {path}")
    found = {"parasitics": None, "other": [], "flop": [], "sink": []}
    ended = False
    count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in RECORDS or len(fields) != len(RECORDS[kind]) + 1 or ended:
            raise CannotRun(f"{path.name} line {number} cannot be read: {line[:120]}")
        record = dict(zip(RECORDS[kind], fields[1:]))
        for name in TIMES & record.keys():
            if record[name] == "none":
                pin = record["clock_pin"] if name.startswith("clock") else record["pin"]
                raise CannotRun(f"no {name.replace('_', ' ')} arrival at {pin} ({path.name} line {number})")
            try:
                record[name] = float(record[name])
            except ValueError:
                raise CannotRun(f"{path.name} line {number} has no number for {name}: {line[:120]}")
        if kind == "parasitics":
            found["parasitics"] = record["text"]
        elif kind == "end":
            ended = True
            if int(record["count"]) != count:
                raise CannotRun(f"{path.name} ends after {count} records but announces {record['count']}")
        else:
            if "stages" in record:
                record["stages"] = int(record["stages"])
            found[kind].append(record)
            count += 1
    if not ended:
        raise CannotRun(f"{path.name} is incomplete")
    if found["parasitics"] is None:
        raise CannotRun(f"{path.name} does not say which parasitics were used")
    return found


# FAULTS
def plant(args, fault):
    check_inputs(args)
    if args.write is None:
        raise CannotRun("--plant needs --write")
    args.write.parent.mkdir(parents=True, exist_ok=True)
    note = args.write.with_suffix(".pin")
    log_path = args.write.with_suffix(".log")
    with open(log_path, "w") as log:
        process = start(args, "plant.tcl", "ss", log,
                        {"plant": fault, "write": args.write.resolve(), "out": note.resolve()})
        finish(process, log_path, f"{fault} plant")
    if not args.write.is_file() or not note.is_file():
        raise CannotRun(f"the {fault} plant wrote no database (log {log_path})")
    print(f"planted {fault} at {note.read_text().strip()}; damaged copy {args.write}, pin name in {note}")


def run(main, faults, title):
    args = arguments(title, faults)
    try:
        if args.plant:
            plant(args, args.plant)
            return 0
        return main(args)
    except CannotRun as error:
        print(f"FAIL: {title} cannot run: {error}")
        return 2


def figure(value):
    return f"{value:.3f}"


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def die_if_no_tree(clock, stages):
    if stages < 2:
        raise CannotRun(f"{clock} reaches its sinks through {stages} cell(s) at most; the database has no clock tree")
