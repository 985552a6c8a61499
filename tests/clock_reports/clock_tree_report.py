#!/usr/bin/env python3
import sys

from sessions import CannotRun, die_if_no_tree, figure, measure, print_table, run

INSERTION_LIMIT = 3.5
SKEW_LIMIT = 0.6
JUDGED_CORNER = "ss"
MACRO_PINS = 14
FAULTS = ["late-sram-clock"]
KINDS = {"register": "registers", "gate": "clock gates", "macro": "SRAM clock pins"}


def tree_figures(clock, sinks):
    # A clock gate's own pin is a point inside the tree, not a sink: its registers are.
    sinks = [sink for sink in sinks if sink["kind"] != "gate"]
    if not sinks:
        raise CannotRun(f"no sink traced on {clock}")
    die_if_no_tree(clock, max(sink["stages"] for sink in sinks))
    earliest = min(sinks, key=lambda sink: sink["late"])
    latest = max(sinks, key=lambda sink: sink["late"])
    return {"earliest": earliest, "latest": latest, "skew": latest["late"] - earliest["late"]}


def report(args):
    results = measure(args, "trees")
    print(f"Clock tree report on {args.odb}")
    for corner, found in results.items():
        print(f"parasitics at {corner}: {found['parasitics']}")
    print()

    rows = []
    misses = []
    details = []
    for clock in ["clk_core", "pclk"]:
        for corner, found in results.items():
            sinks = [sink for sink in found["sink"] if sink["clock"] == clock]
            figures = tree_figures(clock, sinks)
            count = {kind: sum(sink["kind"] == kind for sink in sinks) for kind in KINDS}
            judged = clock == "clk_core" and corner == JUDGED_CORNER
            if judged and count["macro"] != MACRO_PINS:
                raise CannotRun(f"{count['macro']} SRAM clock pins on clk_core, {MACRO_PINS} expected (seven macros, "
                                f"clk0 and clk1)")
            missed = []
            if judged and figures["latest"]["late"] > INSERTION_LIMIT:
                missed.append("insertion")
                misses.append(f"clk_core insertion {figure(figures['latest']['late'])} ns at {corner} (at most "
                              f"{INSERTION_LIMIT}), latest sink {figures['latest']['pin']}")
            if judged and figures["skew"] > SKEW_LIMIT:
                missed.append("skew")
                misses.append(f"clk_core skew {figure(figures['skew'])} ns at {corner} (at most {SKEW_LIMIT}), from "
                              f"{figures['earliest']['pin']} {figure(figures['earliest']['late'])} ns to "
                              f"{figures['latest']['pin']} {figure(figures['latest']['late'])} ns")
            result = ("FAIL " + ", ".join(missed) if missed else "PASS") if judged else "information"
            rows.append([clock, corner, len(sinks), count["register"], count["gate"], count["macro"],
                         figure(figures["earliest"]["late"]), figure(figures["latest"]["late"]),
                         figure(figures["skew"]), result])
            if clock == "clk_core":
                details.append((corner, sinks))

    print_table(["clock", "corner", "sinks", "registers", "gates", "macro pins", "earliest (ns)", "insertion (ns)",
                 "skew (ns)", "result"], rows)
    print()
    print(f"Target for clk_core at {JUDGED_CORNER}: insertion at most {INSERTION_LIMIT} ns and skew at most "
          f"{SKEW_LIMIT} ns over every sink. The ff figures and pclk are for information.")
    print("Arrival is the late arrival of the sink's active edge from the clock pin, counted from the edge at the "
          "pin, so the delay of the SDC's driving cell into the pin is part of it. The sinks are the register and "
          "SRAM clock pins. A clock gate's own clock pin is inside the tree and is listed below only for information.")

    print()
    for corner, sinks in details:
        print(f"clk_core sinks by kind at {corner}:")
        for kind, name in KINDS.items():
            group = [sink for sink in sinks if sink["kind"] == kind]
            if group:
                low = min(sink["late"] for sink in group)
                high = max(sink["late"] for sink in group)
                print(f"  {name:16} {len(group):5}  {figure(low)} to {figure(high)} ns, spread {figure(high - low)}")
        leaves = [sink["late"] for sink in sinks if sink["kind"] != "gate"]
        print(f"  {'without gates':16} {len(leaves):5}  {figure(min(leaves))} to {figure(max(leaves))} ns, "
              f"spread {figure(max(leaves) - min(leaves))}")
        for sink in sorted(sinks, key=lambda sink: sink["pin"]):
            if sink["kind"] != "register":
                print(f"  {sink['pin']}  {figure(sink['late'])} ns ({sink['edge']})")

    for miss in misses:
        print(f"missed: {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(run(report, FAULTS, "clock tree report"))
