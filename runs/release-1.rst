release-1: one make signoff from an empty build folder
======================================================

Commit 40cbe89 was cloned afresh, its ``build/`` linked to an empty folder, and
``make signoff SIGNOFF_ARGS=--record`` ran once, uninterrupted, on eight threads
(cores 0 to 7), with an empty HOME. It rebuilt every stage from the RTL and ran the
whole ``signoff run`` and the project's own checks: 130 minutes in all. This is the
first pass in which one ``make signoff`` ran from synthesis to its verdict; the
flow is that of route-trunk (runs/route-trunk.rst) with the fix of the clock-gate
enable net names.

Flow
----

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
synthesis           1.4 min     76,954 cells
global placement    18 min      placement and scan stitching as in route-trunk
clock trees         7.9 min     the designed trunk of route-trunk
global route        8 min       no overflow
detailed route      45 min      0 violations after the third antenna round
fill, GDS           5 min
sign-off            35 min      28 of it in DRC
own checks          4 min
==================  ==========  ==================================================

The routed database, timing and antenna results equal those of route-trunk figure
for figure: the flow repeats exactly at eight threads.

Verdict
-------

``SIGNOFF FAIL feedback_controller (not signed off): 17 passed; failed: gatesim,
equiv, rtl, structure, crossings, power, ir, parasitics; open: antenna, clocks,
electrical``

Every check that failed did so only on its pending row, which named the netlist
name clash of route-trunk: ``nothing fails under the pending row ...: remove the
row``. The routed netlist now reads, and gate-level simulation from three random
starts and all ones, equivalence, the RTL comparison, structure, crossings, power,
IR drop and parasitics all pass on it. The rows are gone from ``signoff/pending``.

========================  =======================================================
figure                    value
========================  =======================================================
setup, func (ss/tt/ff)    +0.09 / +0.84 / +1.08 ns (ss: lane 0 falling capture)
hold, func (ss/tt/ff)     +0.32 / +0.15 / +0.09 ns
setup, shift (ss/tt/ff)   +1.06 / +2.16 / +2.52 ns
hold, shift (ss/tt/ff)    +0.46 / +0.20 / +0.10 ns
DRC, LVS                  0 violations; LVS matches (SRAMs as black boxes)
power (tt, workload)      123 mW, of which 72 mW in the SRAMs (Liberty only)
static IR drop            0.06% (1.09 mV), ideal supplies over the met5 pins
antenna                   4 nets over the rule, all on u_snapshot3 SRAM inputs
electrical                246 pins over 0.75 ns of slew at ss (most with
                          diodes), 9 SRAM outputs over 27.56 fF (41.5 fF worst)
clocks                    clock-pin slew at tt 175 ps on 614 of 8,078 pins
                          (limit 150); port skew 0.31 ns passes
========================  =======================================================

Own checks
----------

==================  ======  =====================================================
check               result  figure
==================  ======  =====================================================
floorplan check     PASS    13 chains, keep-out empty
four-state          PASS    RTL and synthesized netlist
scan shift          PASS    13 chains on the routed database, every bit out
                            unchanged
lane report         PASS    spread at most 0.17 ns, skew at most 0.34 ns,
                            insertion at most 1.94 ns at ss (lane 3)
clock tree report   FAIL    clk_core skew 0.686 ns at ss (target 0.6), from
                            u_correlator/g_mac[0].u_mac/qi[3] at 2.603 ns to
                            u_ringing_detector/u_fft32/store_imag[7][15] at
                            3.289 ns; insertion 3.29 ns
==================  ======  =====================================================

The clock reports read the SPEF of the sign-off run. The latest sinks of the
clock tree report are the FFT store registers behind their gate's root and feed
buffers, and the earliest the MAC array's registers; release-2
(runs/release-2.rst) changes the trunk for both.
