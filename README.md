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

![Placed layout](runs/layout.png)

**The block is not signed off.** It has been synthesized, placed, given its clock trees
and put through the function checks; routing and the full sign-off run are still
open. The
table gives the figures measured so far and the run that made each one.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C | clk_core paths +1.33 ns at global placement, ideal clocks | placement-mac2 |
| lane inputs | data valid 2.0 ns around each edge | lane_clk3 -0.69 ns (TNS -19.74 ns) at global placement, ideal clocks; to be judged with the lane trees | placement-mac2 |
| setup after the clock trees | no violation at ss | WNS -0.52 ns, TNS -3.12 ns in the flow's report, on the core reset release | cts-mac2 |
| hold at ff, 5% OCV | no violation | not measured by sign-off yet | - |
| clk_core insertion, skew | at most 3.5 ns, 0.6 ns | latest sink 4.05 ns in the flow's report (missed); skew not yet measured by our own script | cts-mac2 |
| lane clock insertion, skew | at most 3.0 ns, 0.5 ns | not measured | - |
| lane data spread | at most 1.0 ns at ss and ff | not measured | - |
| gain port, APB | 6.0 ns out; 16 ns in, 20 ns out | constrained in `flow/constraints/func.sdc`; early sign-off passes | placement-mac2 |
| utilization | 46% at start | 45% after global placement (46% planned by the floorplan) | placement-mac2 |
| keep-out, pin sides, macro orientation, scan chains | requirements' floorplan | floorplan check passes: 13 chains, keep-out empty | placement-mac2 |
| static IR drop | at most 3% per rail | not measured | - |
| update interval | at most 28,800/MAC_COUNT + 3,200 | 17,600 core cycles at MAC_COUNT 2 (235 us) | bench, workload run |
| alarm to gain port | at most 6 core cycles | 5 cycles by construction, checked by assertions | bench |
| size | about 38,000 cells | 76,961 cells with the SRAMs at MAC_COUNT 2 | placement-mac2 |
| SRAM area | seven SRAMs, 1,710,000 um2 or more | 1,710,292 um2 | placement-mac2 |
| function | bench, coverage, mutants | 11 runs pass; coverage 99.9% lines, 99.5% branches; mutants 29 of 30 and 16 of 20 | signoff --only design,bench,coverage,mutants |

The runs are recorded in `runs/` (`runs/index.rst`). The SRAMs have only a typical
Liberty, so every figure on a path through them is an estimate.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `python3 model/make_cases.py` | regenerates the bench cases under `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/feedback_controller/` |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the whole `signoff run` and the project's own checks |
| `make four-state`, `make scan-shift` | the four-state Icarus run and the scan shift simulation |

`.ci/run` calls `make ci` on a clean checkout. `build/` is a working folder and
is never committed.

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

What is not met yet stands in `signoff/pending`, one row each with its figure.
