Release 1.2
===========

Release 1.2 is the block built by the closing run release-18: one ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 92bf743 with an
empty build folder and an empty HOME, at twelve threads, in 101 minutes
(runs/release-18.rst). It is release 1.1 with the area recovery
(runs/area-recovery.rst) and the reworked routed ECO (runs/release-17.rst). No
RTL, constraint or flow change went into the release after that commit. The
later commits add run records, the figures of the integration notes and the
README.

Verdict
-------

The sign-off run inside that ``make``::

    SIGNOFF PASS feedback_controller: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

``make`` exited with status 0, so the project's own checks and the views passed
too. The figures against release 1.1 are in the README and in
runs/release-18.rst.

Views
-----

The views were written and read back by the ``make`` of release-18 (``16
passed, 0 failed``). ``make views-fault`` then ran on release-18's final
database, in the clone that built it, and the read-back refused each of the
five cut copies::

    FAIL lef: openroad ended with code 1: Error: read_layout.tcl, 110 ODB-0292
    FAIL netlist: openroad ended with code 1: Error: read_layout.tcl, 133 STA-0171
    FAIL gds: KLayout cannot read .../fault-gds/views/feedback_controller.gds:
        Unexpected end-of-file (position=68720204, ...)
    FAIL lib func ss_100C_1v60: sta ended with code 1: ... line 3940, syntax error
    FAIL sdc func ss_100C_1v60: sta ended with code 1: Error 341:
        func_ss_100C_1v60.sdc line 508, incomplete command at end of file.

The integration notes take their tables from ``make integration-figures
RUN=release-18``, run in the same clone.

Release run
-----------

``signoff run signoff/feedback_controller.toml --release`` ran on release-18's
layout from a clean clone of commit 8d70b4e (release-18's ``runs/signoff.csv``,
the pending list without rows), with release-18's build folder linked in and its
own output folder, in 22.0 minutes. Its last lines::

    PASS  drc          3 of 3 items passed, 1312 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
            sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_update_cycles=17600 bench_mac_count=2 synth_cells=57284
    die_area_um2=5.2352e+06 core_area_um2=5.1361e+06 cell_area_um2=6.0789e+05
    wire_length_um=2.7143e+06 power_mw=124.5 period_ns=13.333
    setup_slack_ns=0.45547 hold_slack_ns=0.090985 timed_endpoints=45971
    exceptions=18 excepted_endpoints=9880 max_delays_ns=53.333
    update_period_excess_cycles=0
    SIGNOFF PASS feedback_controller: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's own checkout, where
the locked limits are not beside it. ``signoff run --only lock`` in the
project's checkout passed (3 of 3 items).

Not run for the release
-----------------------

* No second ``make signoff`` of 92bf743 was run. The router's database repeats
  exactly at twelve threads (release-16, release-17 and release-18 wrote the same
  checksum), and the final database is release-18's own.
* The SPEF views were not compared value for value with sign-off's parasitics
  for this release, as they were for release 1.1. The views' read-back ran.
* The checks that sign-off leaves out are listed in its notes: DRC without the
  density rules and with the SRAMs as black boxes, equivalence only with
  ``scan_en`` and ``test_mode`` at 0, and power and IR drop that rest on the
  SRAMs' Liberty alone.
