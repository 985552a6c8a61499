release-3: the closing run
==========================

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of commit
9a823f6 with an empty ``build/`` folder and an empty HOME, at twelve threads.
Every stage was built by that one make: synthesis, floorplan, placement, clock
trees, routing with the routed ECO, fill and GDS, then the whole ``signoff run``
beside the hand-off views, and the project's own checks. It is the release run of
release 1.0.

A first start from commit ca8eff9 stopped after two minutes at the floorplan's
macro placement, on the narrowed crossing bounds (record narrowed-exceptions,
section Outcome). They were taken back in 9a823f6, and the run was started again
from a new clone.

Changes against release-2
-------------------------

* Lane window in ``shift`` as in ``func`` (2.0 to 18.0 ns against the pin on both
  edges), from the new locked limits, and no separate hold repair of the lane
  pins (design review finding 11).
* Crowded branches of the lane trees split by load, lane flops above the leaves
  moved to a leaf, and the lane window centred per lane and edge by a delay cell
  before the capture flops (``flow/scripts/lane_centre.tcl``).
* The routed ECO between detailed routing and fill (record routed-eco).
* Hand-off views written beside the sign-off run.
* The core clock trees are those of release-2; the attempts on them are in the
  record clock-skew.

Not in this run: the SRAM edge cells (record sram-edge), merged after it and
judged to global route only.

Flow
----

The run started at 15:07 and reached the sign-off run at 16:57, at twelve
threads on a machine that also ran CI and other work part of the time.

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1.1 min     as release-2 (RTL frozen)
floorplan           1 min       46% utilization, keep-out empty
global placement    16.6 min    13 scan chains stitched, placement checks pass
resize, legalize    5.1 min
clock trees         9.6 min     lane trees: 13 crowded branches split; 175 hold
                                buffers; lane window centred on lanes 1 and 3;
                                shift hold repair: 1 buffer (100 delay cells on
                                the lane pins in release-2)
global route        8.6 min     no overflow, 20.81% of the resources; 360
                                buffers and 553 resized cells from the
                                design-rule repair; 3,589 diodes from five antenna
                                rounds, 1 net left
detailed route      34 min      0 violations after nine iterations (49,560 after
                                the first); three antenna rounds (4, 4 and 3 nets)
routed ECO          12.8 min    before: 31 pins over the slew limit, 1 over the
                                load limit, 3 nets over the antenna rule, setup
                                +0.527 / +1.471 ns and hold +0.299 / +0.086 ns at
                                slow / fast; 3 SRAM input buffers, 14 buffers and
                                12 resized cells from repair_design, 19 buffers on
                                nets still near a limit, 5 hold buffers (59 cells,
                                112 nets); rerouted to 0 violations in four
                                iterations, one antenna round (1 diode); after: 0,
                                0 and 0, setup +0.521 / +1.473 ns, hold +0.473 /
                                +0.102 ns
fill, final, GDS    4.4 min
==================  ==========  ==================================================

The ECO's figures are its own, on OpenRCX extraction with the kit's max and min
decks, and the functional SDC only. Sign-off's are below.

Verdict
-------

::

    SIGNOFF FAIL feedback_controller (not signed off): 24 passed; failed: routing,
    antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

The run took 141 minutes; ``make`` exited with status 2. No check found a fault
in the layout:

* antenna, clocks and electrical failed only on their pending rows, which the
  commit still carried from release-2 (``nothing fails under the pending row
  ...: remove the row``). Every item of the three passed: no net over the antenna
  rule, the worst clock pin at 122 ps at tt against 150, no pin over the slew,
  load or fanout limits. The rows are gone from ``signoff/pending``.
* routing ended in ERROR on one item: the tile 37 process of its rule check was
  killed by the kernel for lack of memory (``Out of memory: Killed process ...
  openroad.bin``, 8.5 GB). At that time a second sign-off run on the same layout
  was started beside it, which took the memory. That second run, ``signoff run
  --release`` from a clone of 9a823f6 without the stale rows (runs/release-1.0.rst),
  checked the routing rules of the same layout and passed all six items. It failed
  only on ``runs/signoff.csv``, which still held release-2's figures.

====================  =========================================================
figure                release-3 (sign-off)
====================  =========================================================
setup, worst          +0.522 ns at ss in ``func``, inside the FFT (clk_core);
                      release-2 +0.083 ns on lane 0
hold, worst           +0.101 ns at ff (pclk)
lane window           setup at ss 1.15 to 1.73 ns, hold at ff 1.47 to 1.63 ns,
                      every lane and edge, both modes (own lane report)
DRC, LVS              pass (SRAMs black boxes, density not checked)
gatesim, equiv, rtl   pass
power, IR drop        127.5 mW at tt on the workload; IR pass
cells, area           87,581 placed cells; 704,130 um2 of cells; die
                      5,489,870 um2 (goal at most 5,500,000)
timed endpoints       46,054; 9,382 excepted (a sum over 16 exceptions)
====================  =========================================================

``runs/signoff.csv`` was written by this run (``--record``). The worst setup and
hold path of every clock group, mode and corner are in
``runs/release-3-paths.txt`` (``make worst-paths RUN=release-3``).

Own checks
----------

============================  ======  ============================================
script                        result  figures
============================  ======  ============================================
check-floorplan               PASS    keep-out, pin sides, macros, 13 chains
four-state                    PASS    RTL and synthesized netlist
scan shift                    PASS    13 chains on the final netlist, 8,078 flops
lane report                   PASS    spread at most 0.39 ns, skew 0.30 ns,
                                      insertion 1.81 ns (lane 3, ss); setup and
                                      hold slack on every lane, edge, mode and
                                      corner at least +0.76 ns
clock tree report             FAIL    clk_core skew 0.618 ns at ss (target 0.6),
                                      insertion 3.263 ns (target 3.5)
views                         PASS    16 views written and read back
============================  ======  ============================================

The lane report is kept as ``runs/release-3-lanes.txt``. The skew miss is the
pending row clock_tree_report: the earliest sink is a lane 1 FIFO pointer
synchronizer flop on the south strip tap (2.645 ns), the latest an FFT store flop
(3.263 ns), as in release-2 (record clock-skew).

Not run or not judged
---------------------

* ``make views-fault`` was not run on this run's views (it passed on release-2's).
* ``make clock-reports-fault`` ran on the clock tree database of the lane work
  (both reports failed on their planted faults, as they must), not on this run.
* The SRAM edge cells, merged after 9a823f6, are not in this layout.
