#!/usr/bin/env python3
import sys
from collections import defaultdict

from sessions import ROOT, CannotRun, die_if_no_tree, figure, measure, print_table, run

SPREAD_LIMIT = 1.0
SKEW_LIMIT = 0.5
INSERTION_LIMIT = 3.0
LANES = 4
BITS = 25
FAULTS = ["late-capture"]
SHIFT_SDC = ROOT / "flow/constraints/shift.sdc"


def lane_ports(lane):
    return [f"lane_frame[{lane}]"] + [f"lane_data[{bit}]" for bit in range(24 * lane, 24 * lane + 24)]


def check_bits(lane, corner, flops):
    by_port = defaultdict(list)
    for flop in flops:
        by_port[flop["port"]].append(flop)
    missing = [port for port in lane_ports(lane) if port not in by_port]
    if missing:
        raise CannotRun(f"lane {lane} at {corner}: {BITS - len(missing)} of {BITS} bits traced to a capture flop, "
                        f"none for {', '.join(missing[:4])}")
    for port, found in by_port.items():
        edges = sorted(flop["edge"] for flop in found)
        if edges != ["fall", "rise"]:
            raise CannotRun(f"lane {lane} at {corner}: {port} reaches {len(found)} capture flops on edges "
                            f"{', '.join(edges)}, one rising-edge and one falling-edge flop expected")


def lane_figures(lane, corner, flops):
    check_bits(lane, corner, flops)
    die_if_no_tree(f"lane_clk[{lane}]", max(flop["stages"] for flop in flops))
    for flop in flops:
        flop["data"] = max(flop["late_rise"], flop["late_fall"])
    first = min(flops, key=lambda flop: flop["data"])
    last = max(flops, key=lambda flop: flop["data"])
    earliest = min(flops, key=lambda flop: flop["clock_late"])
    latest = max(flops, key=lambda flop: flop["clock_late"])
    return {
        "first": first, "last": last, "earliest": earliest, "latest": latest,
        "spread": last["data"] - first["data"],
        "skew": latest["clock_late"] - earliest["clock_late"],
        "insertion": latest["clock_late"],
    }


def window_rows(lane, mode, results):
    rows = []
    misses = []
    for corner, found in results.items():
        flops = [flop for flop in found["flop"] if int(flop["lane"]) == lane]
        for edge in ("rise", "fall"):
            on_edge = [flop for flop in flops if flop["edge"] == edge]
            if not on_edge:
                raise CannotRun(f"lane {lane} in {mode} at {corner}: no capture flop on the {edge} edge")
            setup = min(on_edge, key=lambda flop: flop["setup_slack"])
            hold = min(on_edge, key=lambda flop: flop["hold_slack"])
            missed = [name for name, flop in (("setup", setup), ("hold", hold)) if flop[f"{name}_slack"] < 0]
            for name, flop in (("setup", setup), ("hold", hold)):
                if flop[f"{name}_slack"] < 0:
                    misses.append(f"lane {lane} {edge} edge {name} slack {figure(flop[name + '_slack'])} ns in {mode} "
                                  f"at {corner}, at {flop['pin']}")
            rows.append([lane, mode, corner, edge, figure(setup["setup_slack"]), figure(hold["hold_slack"]),
                         "FAIL " + ", ".join(missed) if missed else "PASS"])
    return rows, misses


def report(args):
    window = {"func": measure(args, "lanes"), "shift": measure(args, "lanes", SHIFT_SDC, "_shift")}
    results = window["func"]
    print(f"Lane capture report on {args.odb}")
    for corner, found in results.items():
        print(f"parasitics at {corner}: {found['parasitics']}")
    print()

    rows = []
    misses = []
    notes = []
    for lane in range(LANES):
        for corner, found in results.items():
            flops = [flop for flop in found["flop"] if int(flop["lane"]) == lane]
            figures = lane_figures(lane, corner, flops)
            first, last, earliest, latest = (figures[name] for name in ("first", "last", "earliest", "latest"))
            missed = []
            if figures["spread"] > SPREAD_LIMIT:
                missed.append("spread")
                misses.append(f"lane {lane} data spread {figure(figures['spread'])} ns at {corner} (at most "
                              f"{SPREAD_LIMIT}), from {first['port']} {figure(first['data'])} ns to {last['port']} "
                              f"{figure(last['data'])} ns at {last['pin']}")
            if figures["skew"] > SKEW_LIMIT:
                missed.append("skew")
                misses.append(f"lane {lane} clock skew {figure(figures['skew'])} ns at {corner} (at most "
                              f"{SKEW_LIMIT}), from {earliest['clock_pin']} {figure(earliest['clock_late'])} ns to "
                              f"{latest['clock_pin']} {figure(latest['clock_late'])} ns")
            if figures["insertion"] > INSERTION_LIMIT:
                missed.append("insertion")
                misses.append(f"lane {lane} insertion {figure(figures['insertion'])} ns at {corner} (at most "
                              f"{INSERTION_LIMIT}), at {latest['clock_pin']}")
            rows.append([lane, corner, len(flops) // 2, len(flops),
                         f"{figure(first['data'])} to {figure(last['data'])}", figure(figures["spread"]),
                         f"{figure(earliest['clock_late'])} to {figure(latest['clock_late'])}",
                         figure(figures["skew"]), figure(figures["insertion"]),
                         "FAIL " + ", ".join(missed) if missed else "PASS"])
            others = [other for other in found["other"] if int(other["lane"]) == lane]
            if others and corner == "ss":
                notes.append(f"lane {lane}: {len(others)} other loads behind the lane pins' buffers, "
                             f"e.g. {others[0]['pin']} on {others[0]['port']}")

    print_table(["lane", "corner", "bits", "flops", "data delay (ns)", f"spread (max {SPREAD_LIMIT})",
                 "clock arrival (ns)", f"skew (max {SKEW_LIMIT})", f"insertion (max {INSERTION_LIMIT})", "result"],
                rows)
    print()

    slack_rows = []
    centre_rows = []
    for lane in range(LANES):
        for mode, found in window.items():
            found_rows, found_misses = window_rows(lane, mode, found)
            slack_rows += found_rows
            misses += found_misses
            for edge in ("rise", "fall"):
                setup = [row[4] for row in found_rows if row[2] == "ss" and row[3] == edge]
                hold = [row[5] for row in found_rows if row[2] == "ff" and row[3] == edge]
                if setup and hold:
                    centre_rows.append([lane, mode, edge, setup[0], hold[0],
                                        figure(float(setup[0]) - float(hold[0]))])
    print("Lane window: worst setup and hold slack of the capture flops on each edge (target: at least 0 ns)")
    print_table(["lane", "mode", "corner", "edge", "setup slack (min 0)", "hold slack (min 0)", "result"],
                slack_rows)
    print()
    print("Centring: setup slack at ss against hold slack at ff")
    print_table(["lane", "mode", "edge", "setup at ss", "hold at ff", "difference"], centre_rows)
    print()
    print(f"Targets at ss and ff: data spread at most {SPREAD_LIMIT} ns, capture-flop skew at most {SKEW_LIMIT} ns, "
          f"insertion at most {INSERTION_LIMIT} ns.")
    print("Data delay is the late arrival at D, the later of a rising and a falling bit, from the data pin. Clock "
          "arrival is the late arrival of the flop's active edge from the lane clock pin. Both count from the edge "
          "at the pin, so the delay of the SDC's driving cell into the pin is part of them.")
    for note in notes:
        print(f"note: {note}")
    for miss in misses:
        print(f"missed: {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(run(report, FAULTS, "lane report"))
