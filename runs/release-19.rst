release-19: the closing run of release 1.3
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 33dc9a7
with an empty build folder and an empty HOME, at twelve threads, from 18:10 to
19:43 (93 minutes, every stage built by that make). Against release 1.2 it
adds the spare cells (doc/physical.rst, section Spare cells), switches the SRAM
edge cells on (runs/sram-edge.rst), takes the close pins of the routed ECO before
its first repair too, and carries the ``collisions`` bench run.

A trial build of the same flow inputs (commit 63911a2 with the spare list view,
twelve threads, the bench of release 1.2) ran before it in a scratch folder. Its
synthesized, floorplan and placed databases have the same checksums as
release-19's, and it reached the same sign-off figures. It failed two items,
which led to a fix and a renewal:

* the scan shift trace counted the 168 spare flops as flops without a scan
  input (``trace: 168 flops have no scan input, for example
  spare_apb_bridge_0_flop_0``). The trace now leaves spare flops out (commit
  bc96679).
* the ``record`` check, since it ran without ``--record`` against release-18's
  ``runs/signoff.csv`` (``cell_area_um2: 6.2212e+05, recorded as 6.0789e+05``).

Verdict
-------

::

    PASS  bench        20 of 20 items passed, 32 s
    PASS  gatesim      24 of 24 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 324 s
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  lvs          11 of 11 items passed, 712 s
    PASS  drc          3 of 3 items passed, 1288 s
    figures: bench_update_cycles=17600 bench_mac_count=2 synth_cells=57284
    die_area_um2=5.2352e+06 core_area_um2=5.1361e+06 cell_area_um2=6.2212e+05
    wire_length_um=2.7294e+06 power_mw=125.28 period_ns=13.333
    setup_slack_ns=0.52557 hold_slack_ns=0.10022 ...
    SIGNOFF PASS feedback_controller: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

``make`` exited with status 0.

=============================  ============================  ============================
figure                         release-18 (release 1.2)      release-19 (release 1.3)
=============================  ============================  ============================
synthesized cells              57,284                        57,284
placed cells                   66,775                        67,979 (67,055 without the
                                                             924 spares)
cell area                      607,892 um2                   622,120 um2 (613,502 without
                                                             the 8,618 um2 of spares)
die                            2,894.32 x 1,808.80 um,       2,894.32 x 1,808.80 um,
                               5,235,246 um2, 46.18%         5,235,246 um2, 46.45%
wire length                    2,714,260 um                  2,729,363 um
power at tt on the workload    124.5 mW (72.3 in the SRAMs)  125.3 mW (72.3 in the SRAMs)
setup, worst at ss             +0.455 ns                     +0.526 ns
hold, worst at ff              +0.091 ns                     +0.100 ns
clock pins at tt               111 ps                        134 ps
IR drop                        0.06%                         0.06%
clk_core at ss (own report)    2.671 to 3.170 ns,            2.656 to 3.154 ns,
                               skew 0.499 ns                 skew 0.498 ns
lane 3 at ss (own report)      skew 0.339 ns, insertion      skew 0.354 ns, insertion
                               1.952 ns, spread 0.399 ns     2.003 ns, spread 0.350 ns
lane window, worst slack       +0.628 ns (hold, ss, lane 3)  +0.620 ns (hold, ss, lane 3)
coverage, lines and branches   921 of 922, 392 of 394        921 of 922, 393 of 394
mutants                        29 of 30, 15 of 20 control    29 of 30, 16 of 20 control
=============================  ============================  ============================

The clock pins' worst slew at tt rose from 111 to 134 ps (at most 150). The
clk_core tree now has 6,262 sinks, 134 of them spare flops.

Own scripts
-----------

============================  ======  ============================================
script                        result  figures
============================  ======  ============================================
check-floorplan               PASS    keep-out, pin sides, macros, 13 chains;
                                      utilization 46.14% at the plan, spares
                                      aside; 84 spare groups, 8,618 um2, 1.43%
four-state                    PASS    RTL and synthesized netlist, ``ID`` 0x46430102
scan shift                    PASS    13 chains on the final netlist, 168 spare
                                      flops outside them
lane report                   PASS    runs/release-19-lanes.txt
clock tree report             PASS    clk_core at ss from 2.656 to 3.154 ns, skew
                                      0.498 ns (at most 0.6), insertion 3.154 ns
                                      (at most 3.5)
views                         PASS    17 passed, 0 failed, the spare list among them
============================  ======  ============================================

Routed ECO
----------

Its own extraction before and after (``5_2_1_eco_extract``, ``5_2_3_eco_check``):

====================  ===================================  ===================================
figure                router's database                    after the ECO
====================  ===================================  ===================================
slew, load            9 pins over the slew limit, 0 over   0, 0
                      the load limit
antenna               0 nets                               0
setup slow / fast     +0.560 / +1.460 ns                   +0.526 / +1.461 ns
hold slow / fast      +0.370 / +0.093 ns                   +0.370 / +0.101 ns
clk_core at ss        2.574 to 3.146 ns, skew 0.572 ns     2.655 to 3.153 ns, skew 0.497 ns
====================  ===================================  ===================================

The ECO put 30 skew buffers into clk_core and two into lane 3's tree, and
repaired 102 nets within 20% of a slew or load limit alone: 24 buffers beside
far loads, the repair's own buffers and resizing, and 49 drivers of long
repaired nets made ``buf_16``. In all, 207 cells were new, resized or moved and
415 nets changed (release-18: 353 and 633). Its first router session routed
clean, with no DRT-1231 stop. The antenna rounds ended clean.

Worst paths per mode, corner and check are in runs/release-19-paths.txt (``make
worst-paths RUN=release-19``). The layout picture (runs/layout.png) is this run's
final database (``make image STAGE=6_final``).

Not checked
-----------

* The checks that sign-off leaves out are in its notes: DRC without the density
  rules and with the SRAMs as black boxes, equivalence only with ``scan_en`` and
  ``test_mode`` at 0 (347 of 24,317 compare points on 20,000 random cycles), and
  power and IR drop that rest on the SRAMs' Liberty alone.
* The spares are not exercised: no patch was made with one, and no timing,
  DRC or LVS run shows a spare in use.
