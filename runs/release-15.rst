release-15: the routed ECO on the area-recovery netlist
=======================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit e9670ba
with an empty build folder and an empty HOME, at twelve threads (from 07:31,
with CI and a routed-ECO test beside it). It carries both fixes of release-11:
the gated trees are balanced at the clock tree stage, and the ECO routes again
the nets that its router's report names. Release-13 (41913b8) and release-14
(e96599a) were stopped in placement when the ECO test on release-11's database
found two faults in the second fix: the report's bus names lost their escapes
(``req_addr\[7\]`` read as ``req_addr[7]``, FLW-1002), and the rerun did not
take the wires of the changed nets first.

Flow
----

=============================  ==========================================================
stage                          figure
=============================  ==========================================================
synthesis, floorplan           as release-11 (57,284 cells, 2,894.32 x 1,808.80 um)
gated trees                    two ``clkbuf_8`` on each gate: MAC registers from 2.738 to
                               3.117 ns at ss, store registers from 2.699 to 3.070 ns
                               (latest sink 3.459 ns, placement parasitics)
global route                   0 overflow
clk_core at global route       2.784 to 3.356 ns, skew 0.572 ns (own clock tree report,
                               placement parasitics); lane 3 skew 0.441 ns at ss
detailed route                 0 violations, 22.1 minutes
router's database              setup +0.462 / +1.450 ns, hold +0.327 / +0.068 ns at slow /
                               fast; 39 pins over the slew limit, 1 over the load limit,
                               2 antenna nets; clk_core 2.558 to 3.168 ns, skew 0.609 ns
                               (release-11: 0.687 ns)
routed ECO                     49 skew buffers (release-11: 156), clk_core skew 0.498 ns
                               on its estimate; 114 cells new, resized or moved
=============================  ==========================================================

The ECO's detailed route stopped again on the same pin as in release-11, a
RESET_B that neither ECO touched, and the reroutes kept the violations that the
stopped run had left:

::

    [ERROR DRT-1231] Pin u_gain_controller/px_avg\[69\]$_DFFE_PN0P_/RESET_B does not have access point
    [INFO DRT-0199]   Number of violations = 245.
    [WARNING FLW-1003] 245 routing violations left, so the 172 nets that they name are routed again

What is known
-------------

* The pin's cell and its neighbours are the same in the router's database and in
  the ECO's database before it routes (a probe of both on release-11's
  database), and the ECO passes the flow's own router arguments.
* On release-11's database the ECO test ran the router three times: after the
  stop, after taking the wires of the changed nets, and after taking the wires
  of the 227 nets that the report named. Each run ended on the same 418
  violations, box for box. So they do not sit in wires that the ECO can take,
  and they were already there at 60% of the stopped run's first iteration.
* A plain ``detailed_route`` on release-11's router database, with no ECO
  change (only the flow's routing settings and the non-default rules dropped,
  as the ECO does), stopped on the same pin at 60% of its first iteration with
  0 violations. The stop comes from the routed database itself, and the ECO's
  changes only add the violations that its first iteration leaves.
* In release-11 the rerun after the stop, with only that pin's net unrouted,
  found an access point for it.
* Release-10's ECO had no DRT-1231 stop.

``pin_access`` in a session of its own on that database gave the pin three
preferred access points, so it cannot name such pins ahead of the router.

Fix
---

A DRT-1231 stop now ends the ECO's session and lists the pin's net, and the
Makefile runs the ECO again from the same database, three sessions at most.
Each later session unroutes the listed nets before its first detailed route
(commit after 9075ebe). On release-11's router database, with the same ECO
changes (198 cells, 267 nets), the first session stopped on the same pin, and
the second unrouted ``net15490`` first and routed clean:

::

    [INFO FLW-1005] 1 nets whose pins stopped an earlier ECO's router are unrouted first
    [INFO DRT-0199]   Number of violations = 786.
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Its antenna round (5 nets at global route) routed clean too, no unchanged net
came out in more pieces, and the ECO wrote its database. No make signoff has
run with this fix yet.

Not reached: the ECO's result, fill, the final database, sign-off, the own
checks and the views. Release 1.1 stays the hand-off.

Release-16
----------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 0c4a465
with an empty build folder and an empty HOME (from 09:00) ran the fix inside the
flow. Up to the ECO it repeated release-15 figure for figure (gated trees,
clk_core 2.558 to 3.168 ns before the ECO, 49 skew buffers, 114 cells and 199
nets changed). The ECO's first session stopped on the same pin and listed its
net, and the Makefile started a second session, which unrouted it first:

::

    [ERROR FLW-0983] u_gain_controller/px_avg\[69\]$_DFFE_PN0P_/RESET_B without an access point stopped the router; ...
    [INFO FLW-1005] 1 nets whose pins stopped an earlier ECO's router are unrouted first
    [INFO DRT-0199]   Number of violations = 224.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Its antenna rounds (9 nets, then 1) routed with 0 violations as well. The run
was still in those rounds at 10:07, when this record was written, and it ends
with the session, before fill and sign-off, so it is no closing run.
