# Feedback controller

The feedback controller is the four-band feedback and oscillation gain
controller of a smart cellular repeater. Each isolation update it captures 256
samples of the input and output taps of every band from four DDR lanes,
correlates the input tap against the output tap over 32 lags, runs a 32-point
FFT over eight segments of the output tap to find ringing, and moves a 6-bit
attenuation per band by one 0.5 dB step. Software reaches thresholds, status and
results through a 32-bit APB3 slave. The block is one flat level,
`feedback_controller`, in sky130hd at 75 MHz (ss, 1.60 V, 100 C), with seven
OpenRAM SRAMs.

![Routed layout](runs/layout.png)

**Release 1.3 is the hand-off, and it is signed off: SIGNOFF PASS.** It is the
block of the closing run release-19 (runs/release-19.rst, runs/release-1.3.rst):
one `make signoff SIGNOFF_ARGS=--record` from a clean clone of commit 33dc9a7
with an empty build folder and an empty HOME, every stage built by that make, in
93 minutes. Sign-off passed all 28 of its checks in both modes at every
corner, and every own check passed: floorplan and scan check, four-state, scan
shift, lane report and clock tree report (clk_core skew 0.498 ns against 0.6,
insertion 3.15 ns against 3.5, on sign-off's parasitics). The hand-off views,
the spare list among them, were written and read back, and each cut view was
refused (`make views`, `make views-fault`), and `signoff run --release` on its
layout passed all 29 checks, the record among them. The views' figures are in
the integration notes (doc/integration.rst). To rebuild release 1.3, check out
commit 33dc9a7 and run `make signoff` with an empty `build/` folder. The flow runs at a pinned
twelve threads, and a trial build of the same flow inputs wrote the same
databases.

Release 1.3 is release 1.2 with what a block needs for metal-only ECOs and the
interface's same-cycle cases under test:

- 84 groups of spare cells (924 cells, 8,618 um2, 1.4% of the other cells) over
  every unit and lane fence, inputs tied, gates `dont_touch`, flops on their
  region's clock, listed with cell, clock domain, region and place in the
  hand-off view `feedback_controller.spares.tsv` (doc/physical.rst and
  doc/integration.rst, sections Spare cells);
- the SRAM edge cells, which leave the routed ECO a third less to repair
  (runs/sram-edge.rst);
- the `collisions` bench run, which aims every meeting that the interface gives
  an outcome for at its exact core cycle, the proofs of the update counters and
  the bench at `MAC_COUNT` 4 and 8 (doc/verification.rst).

The RTL, registers, update interval and alarm latency are those of release 1.2.

| figure | release 1.2 (release-18, 92bf743) | release 1.3 (release-19, 33dc9a7) |
|---|---|---|
| cells after synthesis | 57,284 | 57,284 |
| spare cells | none | 924 in 84 groups, 8,618 um2 |
| placed cells, cell area | 66,775, 607,892 um2 | 67,979, 622,120 um2 (without spares 67,055, 613,502 um2) |
| die, utilization | 2,894.32 x 1,808.80 um (5,235,246 um2), 46.18% | 2,894.32 x 1,808.80 um (5,235,246 um2), 46.45% |
| power at tt on the workload | 124.5 mW (72.3 mW in the SRAMs) | 125.3 mW (72.3 mW in the SRAMs) |
| setup at ss, hold at ff | +0.455 ns, +0.091 ns | +0.526 ns, +0.100 ns |
| clk_core insertion, skew at ss | 3.17 ns, 0.499 ns | 3.15 ns, 0.498 ns |
| lane insertion, skew, data spread (worst lane, ss) | 1.95, 0.34, 0.40 ns (lane 3) | 2.00, 0.35 ns (lane 3), spread 0.38 ns (lane 1) |
| lane window, worst slack | +0.63 ns (hold at ss, lane 3) | +0.62 ns (hold at ss, lane 3) |
| clock-pin slew at tt, worst (at most 150 ps) | 111 ps | 134 ps |
| routed ECO: cells changed, nets changed, router sessions | 353, 633, 2 | 207, 415, 1 |
| coverage, lines and branches | 921 of 922, 392 of 394 | 921 of 922, 393 of 394 |
| mutants caught, all and control | 29 of 30, 15 of 20 | 29 of 30, 16 of 20 |

Release 1.2 (run release-18, commit 92bf743, runs/release-1.2.rst) was the
hand-off before, and release 1.1 (run release-10, commit 599a917) before it.
Their figures stay in their run records. Release 1.0 was the closing run
release-3 (runs/release-1.0.rst), the first hand-off, which missed the clk_core
skew.

The routed ECO evens out the clock trees (runs/clock-skew.rst) and repairs what
routing leaves over the slew, load and antenna rules (runs/release-17.rst). The
RTL is frozen (runs/rtl-freeze.rst) apart from six assertions on the crossings
(runs/crossing-assertions.rst) and the area restructure of release 1.2. The
picture shows release-19.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | func setup +0.526 ns at ss (clk_core, inside the power spectrum); release-2 +0.08 ns on lane 0 | release-19 |
| hold, 5% OCV | no violation in any mode and corner | worst +0.100 ns at ff, both modes | release-19 |
| lane inputs | data valid 2.0 ns around each edge, in both modes | setup at ss 1.27 to 1.74 ns, hold at ff 1.41 to 1.64 ns on every lane and edge; worst slack +0.62 ns (hold at ss, lane 3) | release-19, runs/release-19-lanes.txt |
| clk_core insertion, skew | at most 3.5 ns, 0.6 ns at ss over every register and SRAM clock pin | 3.15 ns and 0.498 ns routed, sign-off parasitics; release-3 3.26 and 0.618 ns | release-19, own clock tree report |
| lane clock insertion, skew, data spread | at most 3.0, 0.5 and 1.0 ns at ss and ff | at most 2.00, 0.35 and 0.38 ns (lane 3 at ss; spread 0.38 ns on lane 1), routed, sign-off parasitics | release-19, own lane report |
| port skew at port registers | signoff's limits | passes (clocks check) | release-19 |
| clock-pin slew at tt | at most 150 ps | 134 ps worst; release-2 had 182 ps on one lane 3 pin | release-19 |
| global route | no overflow | 0 overflow | release-19 |
| DRC, LVS | clean, with the spare cells in | 0 DRC violations (SRAMs as black boxes, density not checked); LVS matches; release-4 had 3 open trunk nets (runs/release-4.rst) | release-19 |
| antennas | none | 0 nets after the routed ECO (0 before it); release-17 had 1 net left by the ECO (runs/release-17.rst) | release-19 |
| slew, load | 0.75 ns at ss; Liberty loads | none over after the routed ECO (9 slew pins before it); release-17 had 11 slew pins left by the ECO | release-19 |
| static IR drop | at most 3% per rail | 0.06%, ideal supplies over the met5 pins; power 125.3 mW at tt on the workload | release-19 |
| utilization | 46% at start; die at most 5,500,000 um2 | 46.14% without the keep-out at placement, spares aside; die 5,235,246 um2; 622,120 um2 of cells after routing, 8,618 um2 of them spares | release-19 |
| keep-out, pin sides, macro orientation, scan chains, spares | requirements' floorplan; spare groups in every unit | floorplan check passes: 13 chains, keep-out empty, 84 spare groups in 15 regions (1.43% of the other cells) | release-19 |
| update interval | at most 28,800/MAC_COUNT + 3,200 | 17,600 core cycles at MAC_COUNT 2 (235 us); 10,400 at 4 and 6,800 at 8 | bench, workload run; `make bench-mac` |
| alarm to gain port | at most 6 core cycles | 5 cycles by construction, checked by assertions | bench |
| size | about 38,000 cells in the requirements; the plan's corrected 77,000 (limits: 76,000, bound 1.5 times) | 57,284 cells with the SRAMs at MAC_COUNT 2, spares excluded (release 1.1: 76,954); the flops take half of the cell area | release-19 (synthesis) |
| SRAM area | seven SRAMs, 1,710,000 um2 or more | 1,710,292 um2 | route-stock |
| function | bench, coverage, mutants, gate level | 12 runs pass on RTL, the synthesized and the final netlist from three random and all-ones starts; coverage 99.9% lines, 99.7% branches; mutants 29 of 30 and 16 of 20 | release-19 |

The runs are recorded in `runs/` (`runs/index.rst`). The SRAMs have only a typical
Liberty, so every figure on a path through them is an estimate.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the counter proofs (`make formal-counters`), the bench at `MAC_COUNT` 4 and 8 (`make bench-mac`), the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `python3 model/make_cases.py` | regenerates the bench cases under `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/feedback_controller/` |
| `make cts`, `make route`, `make final` | clock trees, routing and the routed ECO, fill and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run`, the project's own checks and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views of the current final database (GDS, abstract, netlists, SPEF, SDC and timing models per mode and corner, spare list) under `build/feedback_controller/views/`, each read back with the tool that consumes it |
| `make views-fault`, `make integration-figures` | the read-back on copies with one view cut in half, which must fail; the figures of the integration notes printed from the views |
| `make edge-report`, `make worst-paths RUN=name` | SRAM edge cells within 20 um of their pins; the worst paths of each clock group from a sign-off run |
| `make four-state`, `make scan-shift` | the four-state Icarus run and the scan shift simulation |
| `make bench-mac` | the `workload`, `noise_tone` and `overrun` bench runs at `MAC_COUNT` 4 and 8, each on a copy of the RTL with its own generated cases, under `build/mac_count/` |
| `make formal-counters` | SymbiYosys proofs of `UPDATE_COUNT` and `UPDATE_INTERVAL` on the update sequencer, under `build/formal/` |
| `make lane-report`, `make clock-tree-report` | per-lane data spread, capture-flop skew and insertion at ss and ff, and the clk_core tree over every register and SRAM clock pin |
| `make check-floorplan-fault`, `make clock-reports-fault` | each own check on a damaged copy, which must fail |
| `make wire-pieces`, `make wire-pieces-fault` | the routed ECO's check for nets left in pieces, on the ECO's DEFs; and on a copy with a trunk wire cut out, which it must flag |

`.ci/run` calls `make ci` on a clean checkout. `build/` is a working folder and
is never committed.
Each flow stage reruns when the content of its inputs changes (RTL, SDC, its
section of `flow/config.mk` and its scripts), not their dates, so a fresh
checkout reuses a build folder whose results match.

### Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
SymbiYosys with Yices, Verilator, Icarus Verilog, Python 3.11 (standard library
only), and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and
`sky130_sram_macros`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; sizes and register offsets in `fc_pkg.sv` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | cases written by `model/make_cases.py` (generated, committed with their generator) |
| `tests/` | the project's own checks: floorplan and scan check, four-state run, scan shift run, bench runs at other `MAC_COUNT` sizes, proofs of the update counters |
| `flow/` | ORFS settings by stage, constraints by mode, floorplan, pin, macro, power-grid and scan scripts |
| `signoff/` | the sign-off configuration, the specification's locked limits, and the list of open items (`pending`) |
| `doc/` | specification, interface, physical design, constraints, verification, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

What is not met yet stands in `signoff/pending`, one row each with its figure;
it has no row now. The SDC sets no clock-path slew limit, so no own clock-slew
script is needed; signoff's clock check holds the clock pins to 150 ps at tt.

- Four control mutants and one of all survive (16 of 20 and 29 of 30; the bars
  are 14 and 26), and no port of the RTL shows any of them (doc/verification.rst,
  section Known gaps and weaknesses). One writes the FFT's last stage back into
  its store, which every next segment reloads before reading. One frees the FFT
  early, which only `MAC_COUNT` 8 reaches: `make bench-mac` catches it there,
  but the mutant runs use the sign-off bench at `MAC_COUNT` 2.
- The cells number 57,284 after synthesis against the requirements' estimate of
  about 38,000. The flops take half of the cell area (runs/area-recovery.rst),
  and the SRAMs take 72.3 mW of the power at tt.
- `UPDATE_INTERVAL` has no saturating logic. A proof shows that it cannot
  exceed 97,553 cycles, but only under assumed limits on the correlator's and
  the FFT's run time (6,000 and 2,000 cycles a band, against 3,661 and 1,140
  measured), which are not proved (doc/verification.rst, section Proofs of the
  update counters).
- The bench at `MAC_COUNT` 4 and 8 (`make bench-mac`) checks one band per update,
  and half the spectrum words at 8. Its `lane_faults`, `apb_reset` and `resets`
  runs don't fit the shorter period at 8.
- The routed ECO's first router session can stop on a pin without an access
  point (DRT-1231) and is then run again with that pin's net unrouted first.
  In release-15 to release-18 it stopped on a net whose own met1 wire was split
  on a line of the router's worker grid inside the pin (runs/drt-1231.rst).
  The cause lies in the routed wire, so no placement change removes it. A step
  that joins or unroutes such wires before the first session is not written.
- The routed ECO's router can leave a net that the ECO did not change in pieces
  without reporting it (three trunk nets in release-4). The ECO finds such nets,
  now through the pins' own metal too, and routes them again, but the rerouted
  trunk was slower (runs/release-4.rst). The cause inside the router is not
  known.
