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

**The block is not signed off.** It has been taken to a routed GDS twice, and the
whole `signoff run` has reached its verdict on both: SIGNOFF FAIL in route-stock
(runs/route-stock.rst, stock clock tree) and in route-trunk (runs/route-trunk.rst,
designed core trunk). Setup and hold pass in both modes at every corner in
route-trunk, and DRC and LVS pass in both; route-stock also passed gate-level
simulation and equivalence, which route-trunk could not run on its netlist. The misses are
listed in `signoff/pending`. The RTL is frozen (runs/rtl-freeze.rst). The table
gives each figure with the run that made it, and the picture shows the cells of
route-trunk.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | func setup +0.09 ns at ss (lane 0), +0.84 ns at tt, +1.08 ns at ff; clk_core paths +0.67 ns at ss | route-trunk |
| hold, 5% OCV | no violation in any mode and corner | func +0.32 / +0.15 / +0.09 ns and shift +0.46 / +0.20 / +0.10 ns at ss / tt / ff | route-trunk |
| lane inputs | data valid 2.0 ns around each edge | setup +0.09 ns at ss on lane 0, after the shift hold buffers (route-stock had +1.23 ns); hold met | route-trunk |
| clk_core insertion, skew | at most 3.5 ns, 0.6 ns at ss over every register and SRAM clock pin | designed trunk, routed: 3.47 ns and 0.67 ns (skew missed, global-route estimate); stock tree 4.97 ns and 1.17 ns at placement | route-trunk, own clock tree report |
| lane clock insertion, skew, data spread | at most 3.0, 0.5 and 1.0 ns at ss and ff | at most 1.80, 0.28 and 0.18 ns at ss (lane 3), routed, global-route estimate | route-trunk, own lane report |
| port skew at port registers | signoff's limits | passes (route-stock: clk_core 0.60 ns against 0.5) | route-trunk |
| clock-pin slew at tt | at most 150 ps | 175 ps on 614 of 8,078 pins (missed; stock tree 349 ps on 167) | route-trunk |
| global route | no overflow | 0 overflow, 20.5% of the resources | route-stock |
| DRC, LVS | clean | 0 DRC violations (SRAMs as black boxes, density not checked); LVS matches | route-stock, route-trunk |
| antennas | none | 4 nets over the rule, on SRAM address pins (missed) | route-trunk |
| static IR drop | at most 3% per rail | not measured: power and IR could not read the routed netlists of either run (missed) | route-stock, route-trunk |
| utilization | 46% at start | 45.7% | route-stock |
| keep-out, pin sides, macro orientation, scan chains | requirements' floorplan | floorplan check passes: 13 chains, keep-out empty | CI run of 3e453ed |
| update interval | at most 28,800/MAC_COUNT + 3,200 | 17,600 core cycles at MAC_COUNT 2 (235 us) | bench, workload run |
| alarm to gain port | at most 6 core cycles | 5 cycles by construction, checked by assertions | bench |
| size | about 38,000 cells | 76,954 cells with the SRAMs at MAC_COUNT 2 | route-stock |
| SRAM area | seven SRAMs, 1,710,000 um2 or more | 1,710,292 um2 | route-stock |
| function | bench, coverage, mutants, gate level | 11 runs pass on RTL, the synthesized and the final netlist from three random and all-ones starts; coverage 99.9% lines, 99.5% branches; mutants 29 of 30 and 16 of 20 | route-stock |

The runs are recorded in `runs/` (`runs/index.rst`). The SRAMs have only a typical
Liberty, so every figure on a path through them is an estimate.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `python3 model/make_cases.py` | regenerates the bench cases under `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/feedback_controller/` |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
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
