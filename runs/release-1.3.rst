Release 1.3
===========

Release 1.3 is the block built by the closing run release-19: one ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 33dc9a7 with an
empty build folder and an empty HOME, at twelve threads, in 93 minutes
(runs/release-19.rst). It is release 1.2 with the spare cells, the SRAM edge
cells, the routed ECO's wider choice of nets to repair again, and the
``collisions`` bench run. No RTL, constraint or flow change went into the release
after that commit. The later commits add run records, the figures of the
integration notes and the README.

Verdict
-------

The sign-off run inside that ``make``::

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

``make`` exited with status 0, so the project's own checks and the views
passed too. The figures against release 1.2 are in the README and in
runs/release-19.rst.

Views
-----

The views were written and read back by the ``make`` of release-19 (17 passed, 0 failed,
the spare list among them). ``make views-fault`` then ran on release-19's final
database, in the clone that built it, and the read-back refused each of the six
cut copies::

    FAIL lef: openroad ended with code 1: Error: read_layout.tcl, 110 ODB-0292
    FAIL netlist: openroad ended with code 1: Error: read_layout.tcl, 133 STA-0171
    FAIL gds: KLayout cannot read .../fault-gds/views/feedback_controller.gds:
        Unexpected end-of-file (position=69227906, ...)
    FAIL lib func ss_100C_1v60: sta ended with code 1: ... line 3939, syntax error
    FAIL sdc func ss_100C_1v60: sta ended with code 1: Error 341:
        func_ss_100C_1v60.sdc line 508, incomplete command at end of file.
    FAIL spares: feedback_controller.spares.tsv line 462 cannot be read

The integration notes take their tables from ``make integration-figures
RUN=release-19``, run in the same clone.

Release run
-----------

``signoff run signoff/feedback_controller.toml --release`` ran on release-19's
layout from a clean clone of commit 6ac93f8 (release-19's ``runs/signoff.csv``,
the pending list without rows), with release-19's build folder linked in and its
own output folder, in 23.2 minutes, beside the CI run below. Its last lines::

    PASS  drc          3 of 3 items passed, 1385 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
            sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=17600 bench_mac_count=2 synth_cells=57284
    die_area_um2=5.2352e+06 core_area_um2=5.1361e+06 cell_area_um2=6.2212e+05
    wire_length_um=2.7294e+06 power_mw=125.28 period_ns=13.333 ...
    SIGNOFF PASS feedback_controller: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

The lock is not applicable in a clone outside the project's own checkout.
``signoff run signoff/feedback_controller.toml --only lock`` in that checkout
passed (2 of 2 items).

The test command (``.ci/run``) passed on a clean clone of commit 6ac93f8 with an
empty HOME in 17.2 minutes, beside the release run: design, bench, coverage and
mutants, the counter proofs (five tasks), the bench at ``MAC_COUNT`` 4 and 8 (6
runs), the flow through global placement, the early run and the floorplan check.

Tests added
-----------

Each new check was seen to fail once on a planted fault in a scratch copy of the
RTL, running only the test that aims at it:

=====================================  ==================================================
check                                  planted fault
=====================================  ==================================================
``ATTENb`` write on a release          ``gain_controller.sv`` line 239: the write loses
                                       to a release in the same cycle
``ATTENb`` write on a back-off         the same line: the write loses to a back-off
clean count cleared by the write       line 246: a clean update counts ahead of the clear
window read in its write cycle         ``register_file.sv`` line 184: no hold
``STATUS`` clear in the set cycle      line 158: the clear wins over the set
``MARGIN``, ``RELEASE_COUNT`` when     ``gain_controller.sv`` lines 166 and 208: taken at
used                                   the update start
``ALARM_RATIO`` when used              ``power_spectrum.sv`` line 124: taken at the FFT
                                       start
``AVG_SHIFT`` when used                ``correlator.sv`` line 288: taken at the
                                       correlation start
``CAPTURE_TIMEOUT`` and                ``update_sequencer.sv`` lines 72 and 47: taken at
``UPDATE_PERIOD`` when used            the update start
memories deselected in ``test_mode``   ``sram_512x32.sv`` line 23: chip select without
                                       ``test_mode``
reset bypass in ``test_mode``          ``reset_sync.sv`` line 23: output always from the
                                       synchronizer
``make bench-mac``                     ``update_sequencer.sv`` line 94: ``fft_free``
                                       ignores ``fft_busy`` (caught at 8, not at 4);
                                       a reset period of 28,800/``MAC_COUNT`` + 3,300
count proof                            the wrap stopped at 0xFFFFFFFF
interval proofs                        the interval taken from ``elapsed`` before its
                                       step (caught by the bounded check; the induction
                                       stays undecided)
floorplan check, spares                a spare ``nand2_1`` with its B input open
=====================================  ==================================================

The first failing lines are in doc/verification.rst (sections Meetings of
software and engine, Other MAC_COUNT sizes and Proofs of the update counters).

Known defects of release 1.2
----------------------------

The tests added for release 1.3 found no defect in the RTL: every meeting that
the ``collisions`` run aims at gave the interface's outcome, and the proofs of
the update counters passed. Release 1.2 therefore has no known defect from them.
