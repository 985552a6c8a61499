release-17: the first sign-off of the area-recovery netlist
==========================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 8041cf7
with an empty build folder and an empty HOME, at twelve threads, from 10:23 to
12:10 (107 minutes, every stage built by that make). It is the first run of the
recovered netlist (57,284 cells) to reach sign-off. The routed ECO's first session
stopped on the same pin as in release-11, release-15 and release-16
(``u_gain_controller/px_avg\[69\]$_DFFE_PN0P_/RESET_B``, DRT-1231). The second
session unrouted that pin's net first and routed clean, as in release-16.

Verdict
-------

::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_snapshot_store/port0_rdata[111]
            on met1 at u_snapshot_store/u_snapshot1/rdata0[7]$_DFFE_PP_/SCD
            (ratio 469.99, at most 400.00)
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 11 pins over; worst wire17047/A 0.9586 ns
            (at most 0.75), u_snapshot_store/u_snapshot1/_07_/A 0.8639 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 11 pins over (the same pins)
    SIGNOFF FAIL feedback_controller (not signed off): 26 passed; failed: antenna,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other group passed: DRC, LVS, slack in both modes at every corner, clocks,
gate-level simulation, equivalence, crossings, power, IR drop, mutants (29 of 30,
15 of 20 in control logic) and coverage. The own checks passed (floorplan and
scan check, four-state, scan shift on 13 chains, lane report, clock tree report),
and the views were written and read back (16 passed).

==================  ======  ===================================================
figure              value   unit and note
==================  ======  ===================================================
setup, worst        +0.466  ns at ss in ``func``
hold, worst         +0.090  ns at ff
clock pins          111     ps worst at tt (at most 150)
power               124.4   mW at tt on the workload, 72.3 mW of it in the SRAMs
                            (estimate)
IR drop             0.06    % (1.09 mV), ideal supplies at the met5 pins
cells               66,632  placed cells, 605,094 um2; 57,284 after synthesis
die                 5.24    mm2 (2,894.32 x 1,808.80 um), 46.12%
clk_core            0.497   ns of skew at ss (2.672 to 3.169 ns, own clock tree
                            report on sign-off's parasitics)
lane 3              0.339   ns of capture-flop skew at ss, insertion 1.952 ns
==================  ======  ===================================================

Cause
-----

Both misses were known to the flow before sign-off: the ECO's own check of its
database (``5_2_3_eco_check``) reported 11 pins over the slew limit and 1 net
over an antenna rule, and the Makefile went on, since that check reports and
does not stop.

* Slew. The ECO's second repair, for nets still within 10% of a limit on the
  extracted parasitics, put one ``buf_8`` beside the driver or halfway to the
  loads. On ``net17039`` (three loads from y = 202 to 1,261 um) the halfway
  buffer still drove 0.32 pF of wire, 0.86 ns at its output and 0.96 ns at the
  far load (1.03 ns before the ECO). The same one-buffer repair put a ``buf_8``
  on ``scan_out[7]`` (0.86 ns). Two nets of the register file that the ECO did
  not change came out at 0.78 to 0.81 ns.
* Antenna. The net was over the rule already on the router's database. The ECO
  buffers only SRAM pins before it routes; its five rounds of diodes and
  rerouting each added a diode and left the met1 piece that reaches only the
  SCD pin at the same ratio.

Fix
---

The ECO test ran the ECO alone on this run's router database (``5_2_drt.odb``
and its extraction, copied to a scratch folder), at twelve threads, with the
pin's net listed for unrouting as the second session has it, and then the ECO's
own extraction of the result. The router's database of a make signoff at twelve
threads repeats exactly (release-16 and release-17 wrote the same checksum), so
the test shows what the next make signoff's ECO does. Four attempts:

=====================================================  ======================================
ECO                                                    after the ECO (own extraction, ss)
=====================================================  ======================================
release-17's (one ``buf_8`` per net within 10%)        11 pins over the slew limit, 1 antenna
                                                       net (as sign-off found)
second repair alone, with 300 um and 40% margins, on   37 pins over (test stopped once before
nets within 10%; antenna buffer on every gate pin      that on GRT-0029: the repair picked a
                                                       probe cell, so the ECO now sets the
                                                       platform's dont-use cells)
the same on nets within 20%, ``scan_en`` and           34 pins over: the scan-enable net of
``test_mode`` freed from their case analysis           32 flops below snapshot 1 kept 0.92 ns
                                                       (its repeater went beside the driver,
                                                       since the wire crosses the SRAM)
a ``buf_8`` beside loads that lie together far from    6 pins over: the repeaters meant for the
the driver; drivers of long repaired nets made         middle of a wire across an SRAM land at
``buf_16`` before placement                            its edge once placed (a ``buf_4`` there,
                                                       1.06 ns)
the ``buf_16`` step after placement, the changed       0 pins over the slew or load limit, 0
cells placed again (55 drivers)                        antenna nets; setup +0.456 ns, hold
                                                       +0.093 ns at fast; clk_core skew
                                                       0.499 ns; routed clean
=====================================================  ======================================

The last one is in ``flow/scripts/eco.tcl`` now (doc/physical.rst, section Routed
ECO):

* every gate pin over an antenna rule on the router's database gets a ``buf_4``
  beside it, not only SRAM pins;
* ``scan_en`` and ``test_mode`` are freed from their case analysis while the
  design rules are repaired;
* every net with a pin within 20% of a limit on the extracted parasitics is
  repaired again alone, every other net held by ``dont_touch``: a ``buf_8``
  beside its loads where they lie within 200 um of each other and 250 um or more
  from the driver, then ``repair_design`` with 300 um between repeaters and 40%
  margins, and after placement a ``buf_16`` for the driver of each such net that
  spans more than 300 um;
* the ECO sets the platform's dont-use cells, as the flow's repair stages do.
