release-2: reworked clock trees, route-stage margins
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 6b8c739
with an empty HOME, its ``build/`` linked to a working folder whose stages matched
the commit's content, so make found every stage current and ran the whole
``signoff run`` and the project's own checks. The stages in that folder came from
these steps, all at eight threads and with the flow files of the commit:

* synthesis, floorplan and placement: those of release-1 (runs/release-1.rst), whose
  inputs are the same, copied with their content stamps;
* clock trees: ``make cts``;
* global and detailed routing: ``make final`` of a working copy, whose Makefile ran
  an ECO step after detailed routing. That step was stopped and is not in the flow
  (see below); fill and the route stage's copy were then run by hand with the same
  ORFS targets (``do-5_3_fillcell do-5_route do-5_route.sdc``) that ``do-route``
  ends with, and ``make final`` merged the GDS.

So this is one ``make signoff`` from a clean checkout to its verdict, but the stages
before sign-off were not built by that one make.

Changes against release-1
-------------------------

* Local clock trees of up to 16 flops within 50 um (30 within 80 um before).
* The FFT store gate on a root buffer of its own, whose net runs straight to the
  gate (before: a root buffer and a feed buffer).
* Branch buffers of the core trees with more than eight buffers on their net split
  in two (20 branches); the MAC gate's tree is left as built.
* The route stage's design-rule repair with 20% slew and load margins.

Flow
----

==================  ==========  ==================================================
stage               time        result
==================  ==========  ==================================================
clock trees         6.1 min     at placement (ss): clk_core 2.90 to 3.42 ns, skew
                                0.52 ns; one clock pin over 150 ps at tt
global route        10.6 min    no overflow, 20.8% of the resources; 357 buffers
                                from the design-rule repair; 3,414 diodes and 466
                                jumpers from five antenna rounds, 0 nets left
detailed route      53.7 min    0 violations; three antenna rounds (6, 6 and 4
                                nets), each rerouted to 0 violations
==================  ==========  ==================================================

Verdict
-------

``SIGNOFF OPEN feedback_controller (not signed off): 25 passed; open: antenna,
clocks, electrical``

Every failing item is on the pending list. The run took 49 minutes: 41 for the
sign-off run, whose DRC took 41 minutes alongside the other checks, and 8 for the
own checks. ``make`` exited with status 2, since the own clock tree report missed
its skew target.

========================  =======================================================
figure                    value
========================  =======================================================
setup, func (ss/tt/ff)    +0.08 / +0.84 / +1.06 ns (ss: lane 0 falling capture)
hold, func (ss/tt/ff)     +0.30 / +0.14 / +0.09 ns
setup, shift (ss/tt/ff)   +0.88 / +2.05 / +2.44 ns
hold, shift (ss/tt/ff)    +0.49 / +0.19 / +0.09 ns
gate level, equivalence   gatesim 22 of 22 (synthesized and final netlists, three
                          random starts and all ones), equiv, rtl, structure
                          and crossings pass
DRC, LVS                  0 violations; LVS matches (SRAMs as black boxes)
placed cells              87,421 (703,116 um2 of standard cells)
power (tt, workload)      127 mW, of which 72 mW in the SRAMs (Liberty only)
static IR drop            0.06% (1.09 mV), ideal supplies over the met5 pins
antenna                   4 nets over the rule, on inputs of u_snapshot3
                          (addr1[6] at 14,907 against 8,338 on met3)
electrical                8 pins over 0.75 ns of slew at ss (scan_out[6]
                          0.98 ns, SRAM address inputs); 4 SRAM outputs over
                          27.56 fF (u_spectrum dout1[24] 56.1 fF)
clocks                    clock-pin slew at tt 182 ps on 1 of 8,078 pins (a
                          lane 3 FIFO flop); port skew 0.42 ns passes
========================  =======================================================

The worst setup and hold path of each clock group, per mode and corner, is in
runs/release-2-paths.txt.

Own checks
----------

==================  ======  =====================================================
check               result  figure
==================  ======  =====================================================
floorplan check     PASS    45.86% without the keep-out, 13 chains
four-state          PASS    RTL and synthesized netlist
scan shift          PASS    13 chains on the routed database
lane report         PASS    spread at most 0.16 ns, skew at most 0.37 ns (lane
                            2), insertion at most 1.82 ns at ss (lane 3)
clock tree report   FAIL    clk_core skew 0.630 ns at ss (target 0.6), from a
                            capture writer flop at 2.640 ns to an FFT store flop
                            at 3.271 ns; insertion 3.27 ns (target 3.5) met
==================  ======  =====================================================

The clock reports read the SPEF of the sign-off run. At placement the same tree
read 0.52 ns of skew; routed, the FFT store subtree is again the latest and the
capture writers of the snapshot store the earliest.

The ECO step that was stopped
-----------------------------

A script repaired design rules on the routed database with parasitics extracted by
OpenRCX in the same session, buffered the SRAM inputs that still broke the antenna
rule, and rerouted the changed nets. On release-1's routed database its repair
found 155 slew and 35 load misses and inserted 40 buffers and resized 99 cells, and
then the detailed router stopped on non-orthogonal wires (DRT-1010) on 78 nets
that the script had not touched. A plain ``detailed_route`` on the same database
read it without that error, and one after ``extract_parasitics`` stopped with it,
so the extraction in the same session left those wires. The plain run stopped
instead with DRT-1231 (a pin without an access point) in its first iteration.
On release-2's routed database, extraction in a session of its own and then
``read_spef`` and ``detailed_route -droute_end_iter 1`` in a second session ran
without either error, but reported 474 violations after that one iteration of an
unchanged, clean database, for a reason not yet known. These have to be settled
before a routed ECO can be part of the flow; the script is not in the repository.
