release-1.0: the hand-off release
=================================

Release 1.0 is the block built by the closing run release-3: one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 9a823f6 with an empty build
folder and an empty HOME (runs/release-3.rst). Nothing in the flow changed
between that commit and the run. Its views were written and read back by that
make (``make views``, beside the sign-off run), and the integration notes
(*Feedback controller: integration notes*) give their figures.

Verdict of the release run
--------------------------

::

    SIGNOFF FAIL feedback_controller (not signed off): 24 passed; failed: routing,
    antenna, clocks, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

The antenna, clocks and electrical failures are stale pending rows only, and the
routing ERROR is a rule-check process killed for memory (runs/release-3.rst,
section Verdict).

signoff run --release
---------------------

``signoff run signoff/feedback_controller.toml --release`` ran on the same
layout (the build folder of release-3), from a clone of 9a823f6 whose
``signoff/pending`` had the three stale rows of sign-off's checks removed, as the
committed file now has. It took 33 minutes. Its last lines:

::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.52236, recorded as 0.083247 (within 0.267)
    SIGNOFF FAIL feedback_controller (not signed off): 28 passed; failed: record;
    not applicable: lock, frozen, rebuilt, levels, faults

Every check of the layout passed there, routing included. The one failure is
``runs/signoff.csv`` of that commit, which still held release-2's figures: the
worst setup slack rose from +0.083 to +0.522 ns. The file now holds release-3's
figures (written by the run's ``--record``). A first ``--release`` run, started
from the release-3 clone with the stale rows still in place, was stopped after
15 minutes, since it could only fail on them; its start took the memory that
cost the closing run's routing item.

Own scripts
-----------

Floorplan and scan check, four-state run, scan shift and lane report pass; the
clock tree report misses clk_core skew (0.618 ns against 0.6 at ss), the one row
of ``signoff/pending``. The lane report of the release is
``runs/release-3-lanes.txt``: every lane is inside its spread, skew and insertion
budget and has positive setup and hold slack on both edges at ss and ff.

Views
-----

``make views`` wrote the GDS (SRAMs merged in), the LEF abstract, the netlist and
the netlist with supply pins, SPEF at ss, tt and ff, and the stand-alone SDC and a
Liberty timing model for each of ``func`` and ``shift`` at ss, tt and ff, and read
each back with its consumer:

::

    PASS lef: abstract: 247 pins, obstructions on li1, met1, met2, met3, met4, keep-out open
    PASS netlist: netlist: 87588 instances, 245 ports
    PASS pg_netlist: netlist: 508823 instances, 247 ports
    PASS gds: GDS: top feedback_controller alone, 2963.78 x 1852.32 um, 2 SRAM masters merged as in the kit
    PASS lib func ss_100C_1v60: feedback_controller_func_ss_100C_1v60.lib: 320 required arcs present, 377 arc sets
    PASS sdc func ss_100C_1v60: func_ss_100C_1v60.sdc: stands alone, 239 port slacks within 0.1 ps of the flow's SDC
    PASS lib func tt_025C_1v80: feedback_controller_func_tt_025C_1v80.lib: 320 required arcs present, 377 arc sets
    PASS sdc func tt_025C_1v80: func_tt_025C_1v80.sdc: stands alone, 239 port slacks within 0.0 ps of the flow's SDC
    PASS lib func ff_n40C_1v95: feedback_controller_func_ff_n40C_1v95.lib: 320 required arcs present, 377 arc sets
    PASS sdc func ff_n40C_1v95: func_ff_n40C_1v95.sdc: stands alone, 239 port slacks within 0.0 ps of the flow's SDC
    PASS lib shift ss_100C_1v60: feedback_controller_shift_ss_100C_1v60.lib: 239 required arcs present, 383 arc sets
    PASS sdc shift ss_100C_1v60: shift_ss_100C_1v60.sdc: stands alone, 239 port slacks within 0.1 ps of the flow's SDC
    PASS lib shift tt_025C_1v80: feedback_controller_shift_tt_025C_1v80.lib: 239 required arcs present, 383 arc sets
    PASS sdc shift tt_025C_1v80: shift_tt_025C_1v80.sdc: stands alone, 239 port slacks within 0.0 ps of the flow's SDC
    PASS lib shift ff_n40C_1v95: feedback_controller_shift_ff_n40C_1v95.lib: 239 required arcs present, 383 arc sets
    PASS sdc shift ff_n40C_1v95: shift_ff_n40C_1v95.sdc: stands alone, 239 port slacks within 0.0 ps of the flow's SDC
    16 passed, 0 failed

Not run
-------

* No ``signoff run`` has given SIGNOFF PASS yet: the closing run failed on stale
  rows and a killed process, and the ``--release`` run on the record file. A
  ``make signoff`` from the present main is the next step; main now also carries
  the SRAM edge cells, which this release does not contain.
* ``make views-fault`` was not run on these views.
* The views' timing figures on paths through the SRAMs rest on their typical-only
  Liberty and are estimates.
