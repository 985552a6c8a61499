Release 1.1
===========

Release 1.1 is the block built by the closing run release-10: one ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 599a917 with an
empty build folder and an empty HOME, at twelve threads, in 132 minutes
(runs/release-10.rst). No RTL, constraint or flow change went into the release
after that commit. The later commits add run records, the integration notes'
figures from release-10 and a table of resolved port budgets in
``flow/views/figures.py``, which prints figures and builds nothing.

Verdict
-------

The sign-off run inside that ``make``::

    SIGNOFF PASS feedback_controller: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

``make`` exited with status 0, so the project's own checks and the views passed
too.

==================  ======  ===================================================
figure              value   unit and note
==================  ======  ===================================================
setup, worst        +0.522  ns at ss in ``func``, inside the FFT
hold, worst         +0.101  ns at ff
clock pins          122     ps worst at tt (at most 150)
power               128.6   mW at tt on the workload, 72.3 mW of it in the SRAMs
                            (estimate)
IR drop             0.06    % (1.09 mV on ``VSS``), ideal supplies at the met5
                            pins
cells               87,672  placed cells, 706,405 um2; 76,954 after synthesis
die                 5.49    mm2 (5,489,869 um2, at most 5,500,000), 45.92%
==================  ======  ===================================================

DRC found 0 violations (SRAMs as black boxes, density not checked), LVS matched,
and no antenna, slew, load or fanout item failed.

Own scripts
-----------

============================  ======  ============================================
script                        result  figures
============================  ======  ============================================
check-floorplan               PASS    keep-out, pin sides, macros, 13 chains
four-state                    PASS    RTL and synthesized netlist
scan shift                    PASS    13 chains on the final netlist
lane report                   PASS    runs/release-10-lanes.txt
clock tree report             PASS    clk_core at ss from 2.763 to 3.263 ns, skew
                                      0.500 ns (at most 0.6), insertion 3.263 ns
                                      (at most 3.5)
============================  ======  ============================================

Views
-----

The views were written and read back by the ``make`` of release-10. For the
release, ``make views`` and ``make views-fault`` ran again on release-10's
final database, in the clone that built it (two minutes for both):

::

    16 passed, 0 failed
    FAIL lef: openroad ended with code 1: Error: read_layout.tcl, 110 ODB-0292
    FAIL netlist: openroad ended with code 1: Error: read_layout.tcl, 133 STA-0171
    FAIL gds: KLayout cannot read .../fault-gds/views/feedback_controller.gds:
        Unexpected end-of-file (position=80800990, ...)
    FAIL lib func ss_100C_1v60: sta ended with code 1: ... line 3941,
        unterminated string constant
    FAIL sdc func ss_100C_1v60: sta ended with code 1: Error 341:
        func_ss_100C_1v60.sdc line 508, incomplete command at end of file.

The read-back passed all 16 views, and it refused each of the five cut copies,
so ``make views-fault`` passed. The SPEF views equal the sign-off run's
parasitics value for value at every corner (compared after removing name
escapes: only the date and the hierarchy divider differ). The integration notes
take their tables from ``make integration-figures RUN=release-10``, run in a
clean clone of 668e5fc with release-10's build folder linked in.

Release run
-----------

``signoff run signoff/feedback_controller.toml --release`` ran on release-10's
layout from a clean clone of commit 668e5fc (this release's integration notes,
with release-10's ``runs/signoff.csv``), with release-10's build folder linked
in and its own output folder, in 27.5 minutes. Its last lines::

    PASS  drc          3 of 3 items passed, 1642 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
            sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=17600 bench_mac_count=2 synth_cells=76954
    die_area_um2=5.4899e+06 core_area_um2=5.3883e+06 cell_area_um2=7.064e+05
    wire_length_um=3.4675e+06 power_mw=128.64 period_ns=13.333
    setup_slack_ns=0.52242 hold_slack_ns=0.10094 timed_endpoints=46054
    exceptions=16 excepted_endpoints=9382 max_delays_ns=53.333
    update_period_excess_cycles=0
    SIGNOFF PASS feedback_controller: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's own checkout, where
the locked limits are not beside it. The locked limits in ``signoff/`` were
compared with ``signoff run --only lock`` in the project's checkout.

Not run for the release
-----------------------

* No second ``make signoff`` was run to show that a clean checkout reproduces
  release-10. Release-3, release-9 and release-10 gave the same figures up to
  detailed routing at the pinned twelve threads, and the release is
  release-10's own database.
* The checks that sign-off leaves out are listed in its notes: DRC without the
  density rules and with the SRAMs as black boxes, equivalence only with
  ``scan_en`` and ``test_mode`` at 0, and power and IR drop that rest on an
  assumed SRAM power.
