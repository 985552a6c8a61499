release-9: the core skew step on release-3's placement
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of commit
f1a6b19 with an empty ``build/`` folder and an empty HOME, at twelve threads, in
116 minutes. Every stage was built by that make.

Changes against release-3
-------------------------

* The routed ECO evens out the clock trees before it repairs anything: each leaf
  buffer of ``clk_core`` with a register more than 0.50 ns under the latest gets a
  ``clkbuf_16`` before it, and each lane tree likewise over its capture flops with
  an aim of 0.40 ns (record clock-skew, doc/physical.rst, Routed ECO).
* The ECO compares each net that it did not change with its wire before the ECO,
  and routes a net that came out in more pieces again (record release-4).
* A drive buffer of the ECO went at most 200 um from its driver (taken back after
  this run, below).
* Six assertions on the clock-domain crossings in the RTL, which leave the
  synthesized netlist unchanged (record crossing-assertions).
* The SRAM edge cells, merged after release-3, are held back (``SRAM_EDGE = 0``,
  record release-4). Up to detailed routing the run is release-3 again: the
  router's database had the same figures (31 pins over the slew limit, 1 over
  the load limit, 3 nets over the antenna rule, setup +0.527 / +1.471 ns, hold
  +0.299 / +0.086 ns at slow / fast).

Flow
----

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1 min       76,954 cells
floorplan           2 min
global placement    14 min      13 scan chains stitched
resize, legalize    5 min
clock trees         9 min       with the shift hold repair
global route        7 min       no overflow
detailed route      30 min      0 violations
routed ECO          12 min      clk_core from 2.630 to 3.247 ns (skew 0.617 ns)
                                before; 91 buffers before early leaves (0.502 ns
                                on estimated wires); no lane tree over its aim
                                (lane 3 0.291 ns); 3 SRAM input buffers, 14
                                buffers and 12 resized cells from repair_design,
                                19 buffers on nets near a limit, 5 hold buffers;
                                one data net routed again for coming out in two
                                pieces; after: 8 pins over the slew limit, setup
                                +0.528 / +1.473 ns, hold +0.473 / +0.102 ns,
                                clk_core 2.762 to 3.262 ns (0.500 ns)
fill, final, GDS    3 min
sign-off, own       34 min      beside the hand-off views
==================  ==========  ==================================================

Verdict
-------

::

    SIGNOFF FAIL feedback_controller (not signed off): 27 passed; failed:
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

    fail slew/func/ss_100C_1v60: 8 pins over; worst scan_out[6] 1.098 ns (at most
         0.75), scan_out[7] 1.029 ns (at most 0.75)

The eight pins are the ports ``scan_out[0]``, ``[3]``, ``[6]``, ``[7]`` and
``gain_atten[18]`` and three of the ECO's drive buffers. The ECO placed the
``buf_8`` of each of these nets (1.7 to 1.9 mm from driver to port) 200 um from
the driver, so the buffer then drove the remaining 1.6 mm alone. Release-3, with
the buffer halfway, had no pin over. The bound was meant for an SRAM edge buffer
of release-4 that is no longer in the flow, and it is taken back in 599a917.

Every other check passed, antenna, clocks, routing, DRC and LVS included:

====================  =========================================================
figure                release-9 (sign-off)
====================  =========================================================
setup, worst          +0.530 ns at ss in ``func``, inside the FFT (clk_core)
hold, worst           +0.101 ns at ff
clock pins            122 ps worst at tt (at most 150)
DRC, LVS              0 violations (SRAMs black boxes, density not checked);
                      LVS matches
power, IR drop        128.6 mW at tt on the workload; 0.06%
cells, area           87,672 placed cells; 706,405 um2 of cells; die
                      5,489,869 um2 (goal at most 5,500,000)
timed endpoints       46,054; 9,382 excepted
====================  =========================================================

``runs/signoff.csv`` was not taken from this run. The worst paths of every clock
group, mode and corner are in ``runs/release-9-paths.txt`` and the lane report in
``runs/release-9-lanes.txt``. ``runs/layout.png`` is this run's final layout.

Own checks
----------

============================  ======  ============================================
script                        result  figures
============================  ======  ============================================
check-floorplan               PASS    keep-out, pin sides, macros, 13 chains
four-state                    PASS    RTL and synthesized netlist
scan shift                    PASS    13 chains on the final netlist, 8,078 flops
lane report                   PASS    spread at most 0.39 ns, skew at most 0.30 ns,
                                      insertion at most 1.81 ns (lane 3, ss);
                                      setup and hold slack at least +0.76 ns
clock tree report             PASS    clk_core at ss from 2.763 to 3.263 ns, skew
                                      0.500 ns (target 0.6), insertion 3.263 ns
                                      (target 3.5)
views                         PASS    16 views written and read back
============================  ======  ============================================

The clk_core skew, missed from release-1 to release-3 (0.686, 0.630, 0.618 ns),
meets its target for the first time, on sign-off's SPEF. The pending row
clock_tree_report is removed.

Not run
-------

* ``signoff run --release`` was not run on this layout, since its verdict is FAIL.
* ``make views-fault`` ran on release-4's views (record release-4), not on these.
