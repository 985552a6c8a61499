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

**The block is not signed off.** One `make signoff` has run to its verdict from
an empty build folder (release-1, runs/release-1.rst) and one from a clean
checkout of the current flow (release-2, runs/release-2.rst), whose stages make
found current in a reused build folder (its record says how they were built).
Release-1 ended in SIGNOFF FAIL, on stale pending rows among others, and release-2
in SIGNOFF OPEN: every item that fails is on the pending list. In release-2 setup and hold pass in both modes at every corner, DRC and LVS
pass, and gate-level simulation, equivalence, crossings, power and IR drop pass on
the routed netlist. The misses are listed in `signoff/pending`: antennas on four
SRAM inputs, 8 pins over the slew limit and 4 SRAM outputs over their load limit,
one clock pin over 150 ps at tt, and the clk_core skew of the own clock tree
report (0.63 ns against 0.6). The RTL is frozen (runs/rtl-freeze.rst). The table
gives each figure with the run that made it, and the picture shows the cells of
release-2.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | func setup +0.08 ns at ss (lane 0), +0.84 ns at tt, +1.06 ns at ff | release-2 |
| hold, 5% OCV | no violation in any mode and corner | func +0.30 / +0.14 / +0.09 ns and shift +0.49 / +0.19 / +0.09 ns at ss / tt / ff | release-2 |
| lane inputs | data valid 2.0 ns around each edge | setup +0.08 ns at ss on lane 0, after the shift hold buffers (route-stock had +1.23 ns); hold met | release-2 |
| clk_core insertion, skew | at most 3.5 ns, 0.6 ns at ss over every register and SRAM clock pin | 3.27 ns and 0.63 ns routed (skew missed; 0.52 ns at placement); release-1 3.29 and 0.69 ns; stock tree 4.97 and 1.17 ns at placement | release-2, own clock tree report |
| lane clock insertion, skew, data spread | at most 3.0, 0.5 and 1.0 ns at ss and ff | at most 1.82, 0.37 and 0.16 ns at ss (lane 3 insertion, lane 2 skew), routed, sign-off parasitics | release-2, own lane report |
| port skew at port registers | signoff's limits | passes (route-stock: clk_core 0.60 ns against 0.5) | release-2 |
| clock-pin slew at tt | at most 150 ps | 182 ps on 1 of 8,078 pins, a lane 3 flop (missed); release-1 175 ps on 614 pins | release-2 |
| global route | no overflow | 0 overflow, 20.8% of the resources | release-2 |
| DRC, LVS | clean | 0 DRC violations (SRAMs as black boxes, density not checked); LVS matches | release-1, release-2 |
| antennas | none | 4 nets over the rule, on inputs of one SRAM (missed) | release-2 |
| slew, load | 0.75 ns at ss; Liberty loads | 8 pins over 0.75 ns (0.98 ns worst), 4 SRAM outputs over 27.56 fF (missed); release-1 246 and 9 | release-2 |
| static IR drop | at most 3% per rail | 0.06% (1.09 mV), ideal supplies over the met5 pins; power 127 mW at tt on the workload | release-2 |
| utilization | 46% at start | 45.86% without the keep-out at placement; 703,116 um2 of cells after routing | release-2 |
| keep-out, pin sides, macro orientation, scan chains | requirements' floorplan | floorplan check passes: 13 chains, keep-out empty | release-2, CI run of 3756898 |
| update interval | at most 28,800/MAC_COUNT + 3,200 | 17,600 core cycles at MAC_COUNT 2 (235 us) | bench, workload run |
| alarm to gain port | at most 6 core cycles | 5 cycles by construction, checked by assertions | bench |
| size | about 38,000 cells in the requirements; the plan's corrected 77,000 (limits: 76,000, bound 1.5 times) | 76,954 cells with the SRAMs at MAC_COUNT 2; the ringing detector's working store, bin sums and squarers take about 40,000 | release-2 |
| SRAM area | seven SRAMs, 1,710,000 um2 or more | 1,710,292 um2 | route-stock |
| function | bench, coverage, mutants, gate level | 11 runs pass on RTL, the synthesized and the final netlist from three random and all-ones starts; coverage 99.9% lines, 99.5% branches; mutants 29 of 30 and 16 of 20 | release-2 |

The runs are recorded in `runs/` (`runs/index.rst`). The SRAMs have only a typical
Liberty, so every figure on a path through them is an estimate.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `python3 model/make_cases.py` | regenerates the bench cases under `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/feedback_controller/` |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run`, the project's own checks and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | the hand-off views of the current final database (GDS, abstract, netlists, SPEF, SDC and timing models per mode and corner) under `build/feedback_controller/views/`, each read back with the tool that consumes it |
| `make views-fault`, `make integration-figures` | the read-back on copies with one view cut in half, which must fail; the figures of the integration notes printed from the views |
| `make four-state`, `make scan-shift` | the four-state Icarus run and the scan shift simulation |
| `make lane-report`, `make clock-tree-report` | per-lane data spread, capture-flop skew and insertion at ss and ff, and the clk_core tree over every register and SRAM clock pin |
| `make check-floorplan-fault`, `make clock-reports-fault` | each own check on a damaged copy, which must fail |

`.ci/run` calls `make ci` on a clean checkout. `build/` is a working folder and
is never committed.
Each flow stage reruns when the content of its inputs changes (RTL, SDC, its
section of `flow/config.mk` and its scripts), not their dates, so a fresh
checkout reuses a build folder whose results match.

### Tools

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3.11 (standard library only), and the sky130A
kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; sizes and register offsets in `fc_pkg.sv` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | cases written by `model/make_cases.py` (generated, committed with their generator) |
| `tests/` | the project's own checks: floorplan and scan check, four-state run, scan shift run |
| `flow/` | ORFS settings by stage, constraints by mode, floorplan, pin, macro, power-grid and scan scripts |
| `signoff/` | the sign-off configuration, the specification's locked limits, and the list of open items (`pending`) |
| `doc/` | specification, interface, physical design, constraints, verification, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

What is not met yet stands in `signoff/pending`, one row each with its figure. The SDC sets no clock-path slew limit, so no own clock-slew script is needed; signoff's clock check holds the clock pins to 150 ps at tt.
