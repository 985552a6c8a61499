Second routed pass: the designed core trunk
===========================================

The clock-tree, routing and GDS stages of commit 9a5149a ran in a clean clone on
eight threads, with synthesis, floorplan and placement taken from route-stock,
whose inputs are the same. The pass carries the designed ``clk_core`` trunk and the
fixes that route-stock called for (runs/route-stock.rst). ``make signoff`` was
started, and its GDS step restarted the whole flow from synthesis: ORFS's own
``6_final.gds`` target follows dates back through every stage, and the clone's
files were newer than the reused results. It was stopped during placement, before
it reached the clock-tree results. The GDS was then merged with ORFS's ``do-gds``
(the Makefile now uses it), ``signoff run ... --record`` ran on the database, and
the project's own checks ran by their make targets. The resynthesized netlist of
the stopped run equals that of route-stock except for source paths.

Flow
----

=====================  ==========  =============================================
stage                  time        result
=====================  ==========  =============================================
clock trees            5.4 min     WNS 0 after repair at both corners; lane pins'
                                   shift hold repaired with 100 buffers
global route           9.1 min     no overflow, WNS 0, worst slack +0.08 ns, 0
                                   antenna violations after repair
detailed route         54.8 min    0 violations, then three antenna rounds
                                   (63, 6 and 3 nets) each rerouted to 0
=====================  ==========  =============================================

Two attempts of the global route step failed on the way. With the stage's
global-route parasitics loaded, the antenna repair stopped after its last round
with EST-0104 (inconsistent parasitics state). With placement parasitics it passed,
but a design-rule repair after it crashed in the incremental reroute (signal 11),
so that repair is not in the flow.

Own checks
----------

==================  ======  =====================================================
check               result  figure
==================  ======  =====================================================
clock tree report   FAIL    clk_core insertion 3.47 ns at ss (target 3.5), skew
                            0.67 ns over 6,138 registers and 14 SRAM clock pins
                            (target 0.6); 1.08 to 1.38 ns at ff
lane report         PASS    spread at most 0.18 ns, skew at most 0.28 ns,
                            insertion at most 1.80 ns at ss (lane 3)
four-state          PASS    RTL and synthesized netlist
floorplan check     PASS    45.86% without the keep-out, 13 chains
scan shift          FAIL    could not run: Icarus refused the routed netlist
==================  ======  =====================================================

The reports read global-route estimates, because ``signoff``'s parasitics folder
had not been written yet when they ran. The stock tree of route-stock had 4.97 ns
of insertion and 1.17 ns of skew at placement.

The routed netlist declares ``u_correlator/u_mac_gate/u_cell_enable_0`` both as a
cell and as a net: ``flow/scripts/core_trunk.tcl`` named the clock-gate enable
buffers and their nets alike. Icarus and Yosys refuse such a netlist, so the scan
shift and sign-off's gate-level runs on the final netlist could not build it. The
script now gives the nets their own names; that change has not run through the
clock-tree stage yet.

The lane data delay rose from about 0.3 ns to 1.50 to 1.69 ns at ss, because the
shift hold repair of the lane pins put one hold buffer before each falling-edge
capture flop. Shift hold now passes at every corner, but the functional setup of
the lane window fell from +1.23 ns to +0.09 ns at ss (lane 0), against the 30 ps
margin's expected cost of a few tenths. The next pass must bound that repair by
the functional window, for example with a smaller delay cell or a setup check in
``func`` after it.

Sign-off
--------

The run took 35 minutes, 28 of them in DRC::

    figures: synth_cells=76954 cell_area_um2=6.9115e+05 wire_length_um=3.4348e+06
      period_ns=13.333 setup_slack_ns=0.090536 hold_slack_ns=0.093507
    SIGNOFF FAIL feedback_controller (not signed off): 16 passed; failed: gatesim,
      equiv, rtl, structure, crossings, slack, record; open: antenna, power, ir,
      parasitics, clocks, electrical

DRC (0 violations, SRAMs as black boxes, density not checked) and LVS pass. The
slack and record failures are pending rows under which nothing failed, removed
since; runs/signoff.csv holds the figures that ``--record`` wrote.

Every timing item passes in both modes and at all three corners:

=======  ======  =====================  =====================
mode     corner  setup (ns)             hold (ns)
=======  ======  =====================  =====================
func     ss      +0.09 (lane 0)         +0.32
func     tt      +0.84                  +0.15
func     ff      +1.08                  +0.09
shift    ss      +1.06                  +0.46
shift    tt      +2.16                  +0.20
shift    ff      +2.53                  +0.10
=======  ======  =====================  =====================

The ``clk_core`` group alone has +0.67 ns at ss. Port skew passes with the trunk.
Global and detailed routing, grid, macros, placement and corners pass. Clock-pin
slew at tt is up to 175 ps on 614 pins (limit 150), against 349 ps on 167 pins
with the stock tree. Four antenna nets remain, all on SRAM address pins. The
checks that read the routed netlist (gate-level runs, equivalence, RTL, structure,
crossings, power and IR) stopped on the name clash above. The worst paths are in
runs/route-trunk-paths.txt.
