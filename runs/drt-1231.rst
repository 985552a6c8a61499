drt-1231: the routed ECO's stop on px_avg[69]
==============================================

The routed ECO's first router session stopped in release-15 to release-18 on one
pin without an access point, a pin of a net that the ECO had not touched::

   Completing 60% with 1090 violations.
   [ERROR DRT-1231] Pin u_gain_controller/px_avg\[69\]$_DFFE_PN0P_/RESET_B does not have access point
   Completing 70% with 1090 violations.

The Makefile then runs the ECO again with that net (net15490) unrouted first, and
the second session routes clean. We read the pin's access on release-18's routed
database (``5_2_drt.odb``, before the ECO) at two threads in a scratch folder.

What was read
-------------

==========================  ============================================================
item                        reading
==========================  ============================================================
cell                        ``sdfrtp_1``, MX, row 435, (1197.38, 1194.08) to (1208.88, 1196.80) um
RESET_B                     met1 bar (1203.825, 1195.880) to (1207.555, 1196.020), li1 below
access points (odb)         li1 (1203.970, 1195.950), li1 (1207.410, 1195.950),
                            met1 (1207.270, 1195.610); the abutting px_avg[100] has the same
neighbours                  tap cell abutting on the west, px_avg[100] on the east; no
                            blockage, obstruction or halo within 50 um; no fill yet
power grid                  met1 rails above and below; a VDD met4 strap over the west end
                            of the bar, its via stack on the VDD rail 1.5 um below the pin;
                            nothing of it on met1 or met2 over the bar
other wires                 a clock leaf on met1 0.155 um above the tabs, four met2 verticals
                            across the cell; none covers an access point
ECO changes                 no cell within 38 um moved or resized
==========================  ============================================================

Cause
-----

The net's own met1 wire through the pin is stored in two pieces that meet at
x = 1207.500 um, on top of the bar::

   net15490 NEW met1 ( 1207270 1195950 0 ) ( 1207500 * 0 )
   net15490 NEW met1 ( 1207500 1195950 ) ( 1215550 * 0 )

That x is a line of the detailed router's first-iteration worker grid (seven
global-route tiles of 6.9 um, 48.3 um). The bar reaches 55 nm east of it and every
access point lies west of it. ``detailed_route -droute_end_iter 1`` on the unchanged
database stops on the same pin between 60% and 70%, so the ECO's edits play no
part. With only the split joined (a DEF round trip showed no other change), both
iterations completed. A scan of every met1 wire end of ``5_2_drt.def`` that lies on
a grid line inside a signal pin found this one place. After the ECO's second
session the wire is one segment, 1207.270 to 1215.550.

That the router then takes the pin as a terminal of the worker east of the line,
without an access point inside it, is read from the two runs, not from the
router's source. The 48.3 um worker size is taken from the split's position and
the tile size, not from a router report.

Outcome
-------

The cause lies in the routed wire, not in the placement, so no placement change
would remove it: padding or a blockage would only move this cell off the line. The
rerun that destroys the stopping net's wires is the fix at the cause and stays in
the Makefile. Not done: a step before the ECO's first router session that joins
or unroutes every net whose met1 wire ends on a worker line inside a signal pin.
It would save the first session's ten minutes on a database that has such a wire.
