release-10: the closing run
===========================

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of commit
599a917 with an empty ``build/`` folder and an empty HOME, at twelve threads, in
132 minutes (22:56 to 01:08, with CI beside it for 21 minutes). Every stage was
built by that make. It differs from release-9 only in the routed ECO's drive
buffer, which goes halfway to the loads again, as in release-3.

Flow
----

Up to detailed routing the figures are release-9's and release-3's: 76,954
synthesized cells, no global-route overflow, 0 violations after detailed routing,
and at the router's database 31 pins over the slew limit, 1 over the load limit,
3 nets over the antenna rule, setup +0.527 / +1.471 ns and hold +0.299 /
+0.086 ns at slow / fast.

The routed ECO (26 minutes, 00:06 to 00:32):

* clk_core from 2.630 to 3.247 ns at ss before (skew 0.617 ns); 91 buffers
  before early leaves (0.502 ns on estimated wires); no lane over its aim (lane
  3 at 0.291 ns).
* 3 SRAM input buffers, 19 drive buffers, 5 hold buffers; 150 cells new, resized
  or moved and 226 nets changed.
* Nets in more pieces than before: ``u_correlator/g_mac[1].u_mac/iq[23]`` and
  ``clknet_4_11__leaf_clk_core_tap_15`` once, then
  ``clknet_3_6__leaf_u_ringing_detector/u_fft32/store_clk`` and ``net16116`` in
  every one of the five rounds (FLW-1000 at the end). Sign-off's LVS found every
  net connected, so these two are pieces that join through a pin's own metal,
  which ``wire_pieces.py`` does not read. The extra rounds cost about ten minutes.
* After, on the ECO's extraction: 0 pins over the slew or load limit, 0 nets over
  the antenna rule, setup +0.521 / +1.473 ns, hold +0.473 / +0.102 ns,
  clk_core from 2.762 to 3.262 ns (0.499 ns).

Verdict
-------

::

    SIGNOFF PASS feedback_controller: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

``make`` exited with status 0, so every own check and the hand-off views passed
as well.

====================  =========================================================
figure                release-10 (sign-off)
====================  =========================================================
setup, worst          +0.522 ns at ss in ``func`` (clk_core)
hold, worst           +0.101 ns at ff
clock pins            122 ps worst at tt (at most 150)
slew, load, antenna   none over
DRC, LVS              0 violations (SRAMs black boxes, density not checked);
                      LVS matches
power, IR drop        128.6 mW at tt on the workload; 0.06%
cells, area           87,672 placed cells; 706,405 um2 of cells; die
                      5,489,869 um2 (goal at most 5,500,000); 45.92%
timed endpoints       46,054; 9,382 excepted
====================  =========================================================

``runs/signoff.csv`` was written by this run (``--record``).

Own checks
----------

============================  ======  ============================================
script                        result  figures
============================  ======  ============================================
check-floorplan               PASS    keep-out, pin sides, macros, 13 chains
four-state                    PASS    RTL and synthesized netlist
scan shift                    PASS    13 chains on the final netlist
lane report                   PASS    as release-9 (runs/release-10-lanes.txt)
clock tree report             PASS    clk_core at ss from 2.763 to 3.263 ns, skew
                                      0.500 ns (target 0.6), insertion 3.263 ns
                                      (target 3.5)
views                         PASS    16 views written and read back
============================  ======  ============================================

The lane report prints the same figures as release-9's. The worst paths of every
clock group, mode and corner are in ``runs/release-10-paths.txt`` (``make
worst-paths RUN=release-10``), and ``runs/layout.png`` is this run's final
layout.

Release run
-----------

``signoff run --release`` ran on this layout from a clean clone of 26ac572 (this
run's ``runs/signoff.csv`` committed), with its build folder linked in, in 34
minutes. Its last lines::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS feedback_controller: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

``lock`` is not applicable outside the project's own checkout, where the locked
limits are not beside it.
