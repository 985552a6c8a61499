First routed block and whole sign-off run
=========================================

The flow of commit 197c911 ran from a clean clone through ``make final`` on eight
threads, with the stock clock tree builder (H-tree from the die centre) and the
row cut and antenna changes of the routing work. ``signoff run
signoff/feedback_controller.toml`` then ran on that database with the
configuration of commit 5e277e6, which changes only the project's own clock
reports and the Makefile. It is the recipe of ``make signoff``. In this run the
recipe was started by a dry run of make, because its line calls make again, so the
project's own checks were only printed and not run. They ran on the following
routed pass (runs/route-trunk.rst).

Flow
----

=====================  ==========  =============================================
stage                  time        result
=====================  ==========  =============================================
synthesis              1.4 min     76,961 cells (sign-off counts 76,954)
global placement       20.8 min    13 chains stitched, 45.7% utilization
clock trees            6.3 min     setup and hold repaired at both corners, WNS 0
global route           12.8 min    no overflow (20.5% of the resources), WNS 0,
                                   worst slack +0.19 ns, 3,877 antenna diodes
detailed route         45.0 min    0 violations after 9 iterations (49,954 after
                                   the first), then 199 diodes in one antenna round
                                   and a reroute back to 0
final and report       4.7 min     GDS merged with the SRAMs
=====================  ==========  =============================================

Global routing stopped in the previous attempt, inside the stock antenna repair,
whose reroute allows no overflow (GRT-0232 on one tile above history last). The
repair now runs in ``flow/scripts/route_post.tcl`` with overflow allowed, and the
detailed router cleared the tile. Most first-iteration violations of detailed
routing were met1 shorts (23,471 of 32,433 in a trial on the previous clock tree),
since met1 carries 41% of the wire. A trial with global-route adjustments of 0.60,
0.45, 0.20 and 0.15 on met1 to met4 started from 35,864 violations instead of
49,954. It was stopped once this run had converged, so the setting is unchanged.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, in 40 minutes. The checks that needed the layout
ran for the first time::

    figures: synth_cells=76954 die_area_um2=5.4899e+06 cell_area_um2=6.9448e+05
      wire_length_um=3.4268e+06 period_ns=13.333 setup_slack_ns=0.95258
      hold_slack_ns=-0.040291 update_period_excess_cycles=0
    SIGNOFF FAIL feedback_controller (not signed off): 8 passed; failed: gatesim,
      equiv, rtl, crossings, placement, macros, grid, routing, drc, lvs, corners,
      goals; open: structure, antenna, power, ir, parasitics, slack, clocks,
      electrical, record

Twelve of the failures are pending rows under which nothing failed any more:
gatesim, equivalence, RTL against the netlist, crossings, placement, macros, the
power grid, routing, DRC (0 violations, SRAMs as black boxes, density not checked),
LVS, corners and goals passed. Those rows were removed. The real misses:

====================  ==========================================================
check                 figure
====================  ==========================================================
structure             18 unread inputs (``paddr[1:0]``, ``pwdata[31:16]``), now
                      listed under ``[[allow]]`` with their reason
antenna               7 nets, worst on SRAM address pins (ratio 14,482 of 4,513)
power, ir             could not run: the parasitics did not fit the layout
                      (``clkbuf_0_lane_clk[0]:A`` not found)
parasitics            90 nets without parasitics, all in the four lane trees
slack                 hold in shift at ff -0.040 ns, 100 lane endpoints
clocks                clk_core port skew 0.60 ns at ss (limit 0.5), clock-pin
                      slew at tt up to 349 ps on 167 pins (limit 150)
electrical            slew up to 1.03 ns at ss on 305 antenna diode pins, SRAM
                      ``dout`` loads up to 53.1 fF (limit 27.56), ``scan_in[4]``
                      without a port buffer
record                runs/signoff.csv not written yet
====================  ==========================================================

Setup in ``func`` is +0.95 ns at ss (FFT twiddle register to butterfly register),
+1.37 ns at tt and +1.42 ns at ff, and hold in ``func`` +0.32, +0.15 and +0.09 ns.
The worst path of each mode, corner and check is in runs/route-stock-paths.txt.

Causes and fixes for the next pass
----------------------------------

* The tree builder names the lane tree buffers and nets after the port
  (``clknet_leaf_0_lane_clk[0]``). In the written netlist such a name reads as a
  bus bit, so sign-off found no parasitics for these nets and could not run power
  and IR. ``flow/scripts/cts_post.tcl`` now renames them to ``lane_clk_0``.
* The diodes were added after the last design-rule repair, and nets with several
  of them broke the slew limit. A repair after the antenna repair was tried on the
  next pass and crashed the global route step, so only the antenna rounds after
  detailed routing grew, from one to up to three.
* The chains are stitched after the port buffers were placed, which left the scan
  inputs on their first flop directly. Every ``scan_in`` now gets a ``buf_4``.
* The shift SDC times the lane pins with a minimum of 0 from the mean clock
  arrival, and the lane nets were kept out of the shift hold repair. They now get
  a repair of their own with a 30 ps margin, inside the 1.23 ns of ``func`` setup
  slack that the lane window keeps at ss.
* The core tree is the stock H-tree, 3.63 ns of mean latency at ss with 0.92 ns of
  skew at the registers. The designed trunk replaces it.

Not run here: the project's own checks (floorplan, four-state, scan shift, lane and
tree reports), and the record.
