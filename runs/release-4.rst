release-4: opens left by the routed ECO's router
================================================

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of commit
23a5182 with an empty ``build/`` folder and an empty HOME, at twelve threads, in
126 minutes. Against release-3 it adds the SRAM edge cells (record sram-edge):
a buffer or tie beside every SRAM input, a buffer on every SRAM output and at
every output port, and a 500 um wire bound in the placement repair.

Verdict
-------

::

    SIGNOFF FAIL feedback_controller (not signed off): 23 passed; failed: routing,
    drc, lvs, parasitics, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

=====================  =======================================================
check                  what failed
=====================  =======================================================
lvs                    3 of 84,170 signal nets open: ``clk_core_root``,
                       ``clk_core_spine_east``, ``clk_core_gate_root_18``
parasitics             the same three nets have partial parasitics at every
                       corner
routing, drc           2 met3 minimum-area markers on ``clk_core_root``, at the
                       two ends of the gap (849.39 and 907.35 um, y 985.66 um)
electrical             1 pin over the slew limit at ss in both modes:
                       ``eco_drive_buffer_616930/A`` 0.78 ns against 0.75 ns
=====================  =======================================================

Everything else passed: setup +0.575 ns at ss, hold +0.079 ns at ff, antenna,
clock slew (117 ps worst at tt), gatesim, equivalence, crossings, power
(127.2 mW) and IR drop (0.06%). 87,360 placed cells, 707,222 um2 of cells, die
5,489,869 um2. The views were written and read back (16 of 16).

Own checks: check-floorplan, four-state and scan shift passed. The lane report
failed on lane 3, whose capture flops spread from 1.500 to 2.028 ns at ss
(0.528 ns against 0.5). Two flops (``data_rise[0]``, ``data_rise[3]``) sit on a
leaf under the heavier of the two second-level buffers of the lane 3 tree, 0.2
ns after the rest. In release-3 the same lane spread over 0.296 ns. The clock
tree report could not run, since the open nets have no parasitics in sign-off's
SPEF.

``make views-fault`` ran on release-4's views afterwards. The read-back failed on
each view cut in half, as it must::

    FAIL lef: openroad ended with code 1: Error: read_layout.tcl, 110 ODB-0292
    FAIL netlist: openroad ended with code 1: Error: read_layout.tcl, 133 STA-0171
    FAIL gds: KLayout cannot read .../fault-gds/views/feedback_controller.gds:
         Unexpected end-of-file (position=81025774, record number=7190513, ...)
    FAIL lib func ss_100C_1v60: sta ended with code 1: ... line 3941, unterminated
         string constant
    FAIL sdc func ss_100C_1v60: sta ended with code 1: Error 341:
         func_ss_100C_1v60.sdc line 508, incomplete command at end of file.

Cause of the opens
------------------

The three nets are trunk nets with the double-width rule. The ECO had not
changed them, so they dropped their rule while the ECO routed (record
routed-eco). We wrote DEF from ``5_2_drt.odb``, ``5_2_eco.odb`` and
``5_route.odb`` and joined each net's wire shapes by layer and via:

=========================  ==========  ==========  ==========
wire pieces                5_2_drt     5_2_eco     5_route
=========================  ==========  ==========  ==========
``clk_core_root``          1           2           2
``clk_core_spine_east``    1           2           2
``clk_core_gate_root_18``  1           3           3
=========================  ==========  ==========  ==========

The router of the ECO ripped up part of each net and wrote it back in pieces.
On ``clk_core_root`` the met3 run from 849.39 to 907.35 um at y 985.66 um came
back as a point at each end, with a via down to met2 at both, and nothing in
between. The router reported 0 violations, and the ECO's own check after it
(antennas, slew, load, timing on a new extraction) does not see opens.

The slew miss is an ECO buffer: the ``buf_8`` that the ECO put halfway between an
SRAM output's ``buf_6`` (``sram_edge_out_275``) and its far load landed on the
far side of the macro, 479 um from the ``buf_6``. The wire left to the ``buf_6``
(0.21 pF) gave 0.78 ns.

Fix
---

* ``flow/scripts/wire_pieces.py`` counts the pieces of every routed net's wire in
  two DEF files. The ECO writes DEF before it changes anything and again after
  each routing round, and a net that it did not change and that came out in more
  pieces loses its wire and is routed again, with its non-default rule back, for
  up to five rounds. On release-4's routed database the script named the three
  open nets, with ``clk_core_spine_west`` and ``net2330`` in later rounds.
* A drive buffer of the ECO went at most 200 um from its driver. This was taken
  back after release-9, where it left the buffers of the long output nets
  (``scan_out``, ``gain_atten``, up to 1.9 mm) 1.7 mm from their ports, and 8 pins
  over the slew limit (``scan_out[6]`` 1.10 ns). Halfway, as in release-3, left
  none.

On release-4's routed database, the ECO with these steps closed the opens in
three rounds, but the trunk came out slower. Routed again at default width, the
store gate's clock pin had 0.82 ns of slew and the core registers spread from
2.762 to 3.428 ns (0.666 ns). With the non-default rule put back first, the
figures were the same (0.82 ns, 2.762 to 3.430 ns). The pieces check stays in the
ECO, since an open net is worse than a slow one, but its repair does not keep the
trunk's timing.

On release-3's routed database, which has no SRAM edge cells, the ECO with the
skew step left no trunk net in more pieces (the script compared the DEF of
``5_2_drt.odb`` and ``5_2_eco.odb`` of the clock-skew trial). The SRAM edge cells
are therefore held back in the flow (``SRAM_EDGE = 0``), which also takes back the
lane 3 miss, and the closing run starts from release-3's placement again.

Runs stopped at the start
-------------------------

* release-5, from a clean clone of ffd708f (the core skew step), was stopped at
  the routed ECO once release-4's opens were known, since its ECO had the same
  fault.
* release-6 (7ed2b76), release-7 (190f971) and release-8 (584d504) were stopped
  during placement or the clock trees, when the lane 3 miss and the slow reroute
  were found. None reached routing.
