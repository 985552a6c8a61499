release-18: the closing run of release 1.2
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 92bf743
with an empty build folder and an empty HOME, at twelve threads, from 13:24 to
15:05 (101 minutes, every stage built by that make). It carries the routed ECO
reworked after release-17 (runs/release-17.rst). The router's database had the
same checksum as release-16's and release-17's (``5_2_route``
``cec173d1a454e555bd6e``), so the ECO started from the database on which it had
been tested. Its first session stopped on the known pin (DRT-1231), and the second
unrouted that pin's net first and routed clean.

Verdict
-------

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1316 s
    figures: bench_update_cycles=17600 bench_mac_count=2 synth_cells=57284
    die_area_um2=5.2352e+06 core_area_um2=5.1361e+06 cell_area_um2=6.0789e+05
    wire_length_um=2.7143e+06 power_mw=124.5 period_ns=13.333
    setup_slack_ns=0.45547 hold_slack_ns=0.090985 ...
    SIGNOFF PASS feedback_controller: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

``make`` exited with status 0, so every own check and the views passed as well.

=============================  ============================  ============================
figure                         release-10 (release 1.1)      release-18 (release 1.2)
=============================  ============================  ============================
synthesized cells              76,954                        57,284
placed cells                   87,672                        66,775
cell area                      706,405 um2                   607,892 um2
die                            2,963.78 x 1,852.32 um,       2,894.32 x 1,808.80 um,
                               5,489,869 um2, 45.92%         5,235,246 um2, 46.18%
wire length                    3,467,469 um                  2,714,260 um
power at tt on the workload    128.6 mW (72.3 in the SRAMs)  124.5 mW (72.3 in the SRAMs)
setup, worst at ss             +0.522 ns                     +0.455 ns
hold, worst at ff              +0.101 ns                     +0.091 ns
clock pins at tt               122 ps                        111 ps
IR drop                        0.06%                         0.06%
clk_core at ss (own report)    2.763 to 3.263 ns,            2.671 to 3.170 ns,
                               skew 0.500 ns                 skew 0.499 ns
lane 3 at ss (own report)      skew 0.30 ns, insertion       skew 0.339 ns, insertion
                               1.81 ns, spread 0.39 ns       1.952 ns, spread 0.399 ns
lane window, worst slack       +0.76 ns (hold, ss, lane 3)   +0.628 ns (hold, ss, lane 3)
mutants                        29 of 30, 16 of 20 control    29 of 30, 15 of 20 control
=============================  ============================  ============================

Own scripts
-----------

============================  ======  ============================================
script                        result  figures
============================  ======  ============================================
check-floorplan               PASS    keep-out 362.02 um square, pin sides, macros,
                                      13 chains; utilization 46.14% at the plan
four-state                    PASS    RTL and synthesized netlist, ``ID`` 0x46430102
scan shift                    PASS    13 chains on the final netlist
lane report                   PASS    runs/release-18-lanes.txt
clock tree report             PASS    clk_core at ss from 2.671 to 3.170 ns, skew
                                      0.499 ns (at most 0.6), insertion 3.170 ns
                                      (at most 3.5)
views                         PASS    16 passed, 0 failed
============================  ======  ============================================

Routed ECO
----------

Its own extraction before and after (``5_2_1_eco_extract``, ``5_2_3_eco_check``):

====================  ===================================  ===================================
figure                router's database                    after the ECO
====================  ===================================  ===================================
slew, load            39 pins over the slew limit, 1 over  0, 0
                      the load limit
antenna               2 nets                               0
setup slow / fast     +0.462 / +1.450 ns                   +0.456 / +1.450 ns
hold slow / fast      +0.327 / +0.068 ns                   +0.380 / +0.093 ns
clk_core at ss        2.558 to 3.168 ns, skew 0.609 ns     2.671 to 3.169 ns, skew 0.499 ns
====================  ===================================  ===================================

The ECO put 49 skew buffers into clk_core and two into lane 3's tree, buffered
two antenna pins (an SRAM address and a scan flop's SCD), and repaired 128 nets
within 20% of a slew or load limit alone: 26 buffers beside far loads, the
repair's own buffers and resizing, and 55 drivers of long repaired nets made
``buf_16``. In all, 353 cells were new, resized or moved and 633 nets changed. Its router ended with 0 violations, and the antenna rounds ended clean.

Worst paths per mode, corner and check are in runs/release-18-paths.txt (``make
worst-paths RUN=release-18``). The layout picture (runs/layout.png) is this run's
final database (``make image STAGE=6_final``).

Not checked
-----------

* The checks that sign-off leaves out are in its notes: DRC without the density
  rules and with the SRAMs as black boxes, equivalence only with ``scan_en`` and
  ``test_mode`` at 0 (346 of 24,317 compare points on 20,000 random cycles), and
  power and IR drop that rest on the SRAMs' Liberty alone.
* No second ``make signoff`` of 92bf743 was run. The router's database repeats
  exactly at twelve threads (release-16, release-17 and this run), and the ECO
  after it was tested on that database first.
