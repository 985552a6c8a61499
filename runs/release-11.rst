release-11: the first routed run of the area-recovery netlist
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit eb601d9
with an empty build folder and an empty HOME, at twelve threads, beside CI for
its first 14 minutes. It built every stage to detailed routing and stopped in the
routed ECO after 58 minutes (05:50 to 06:48). A second run from commit 9510c54
(release-12, with the balance of the gated clock trees below) was stopped in its
placement when this cause was found, since it could only end the same way.

Flow
----

=============================  ==========================================================
stage                          figure
=============================  ==========================================================
synthesis                      57,284 cells, 457,221 um2 (release-10: 76,954, 556,292)
floorplan                      2,894.32 x 1,808.80 um (5,235,246 um2), keep-out 362.02 um,
                               bound by utilization, 45.96% expected
clock trees                    clk_core 2.700 to 3.457 ns at ss on placement parasitics,
                               skew 0.757 ns (release-10 at the same stage: 0.521 ns)
global route                   0 overflow, met1 23.5% used
detailed route                 0 violations, 19.6 minutes (release-10: 31.8)
router's database              setup +0.375 / +1.450 ns and hold +0.330 / +0.088 ns at
                               slow / fast; 42 pins over the slew limit, 2 over the load
                               limit, 0 antenna nets; clk_core 2.477 to 3.164 ns, skew
                               0.687 ns
=============================  ==========================================================

Cause
-----

The clock tree report on the clock-tree database put the earliest registers of
``clk_core`` behind the two clock gates: the FFT store's 1,152 registers at 2.70
to 2.90 ns and the MAC array's at 2.74 to 2.91 ns, against a latest sink at
3.46 ns. The store now lies in two compact banks, and the tree builder's H-tree
below its gate came out with segments of 12, 4 and 6 units against 28, 4 and 14
in release-10. The routed ECO's skew step then put a ``clkbuf_16`` before 156
early leaves, 0.498 ns on its estimate.

The ECO's detailed route stopped in its first iteration on a pin without an
access point (DRT-1231, ``u_gain_controller/px_avg[69]`` RESET_B). Its handler
took that net's wire and ran the router again, which started from the 418
violations that the stopped run had left and still had 418 after 64 iterations
(378 shorts, 40 spacing errors, on the ECO's drive and hold nets, ``scan_out[7]``
and their neighbours on met1 to met4):

::

    [ERROR DRT-1231] Pin u_gain_controller/px_avg\[69\]$_DFFE_PN0P_/RESET_B does not have access point
    [WARNING FLW-0983] u_gain_controller/px_avg\[69\]$_DFFE_PN0P_/RESET_B has no access point, so net15490 is routed again from scratch
    [INFO DRT-0199]   Number of violations = 418.
    [ERROR FLW-0979] 418 routing violations are left after the ECO's detailed routing

Fix
---

* ``flow/scripts/gated_balance.tcl`` (commit 9510c54): after the tree is built,
  a gated tree whose earliest register lies more than 0.45 ns under the latest
  sink gets a ``clkbuf_8`` between its gate and its tree, up to three. On this
  run's clock-tree database two on each gate moved the gated registers to 3.07
  to 3.29 ns and the spread of ``clk_core`` from 0.757 to 0.593 ns.
* ``flow/scripts/eco.tcl`` (commit 41913b8): after a detailed route that leaves
  violations, the nets that its report names lose their wires and are routed
  again, twice at most.

Not reached: the ECO's result, fill, the final database, sign-off, the own
checks and the views.
