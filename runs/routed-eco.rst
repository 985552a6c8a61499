routed-eco: repair on the routed database of release-2
======================================================

The route rule now runs an ECO between detailed routing and fill
(``flow/scripts/eco_extract.tcl`` and ``flow/scripts/eco.tcl``, described in the
physical design notes, section "Routed ECO"). We ran it on release-2's routed
database before fill (``5_2_route.odb`` with ``5_1_grt.sdc``) on six threads. The
ORFS ``run`` calls were the Makefile's, started by hand, because ``make route`` would
have routed the block again first. Fill, the final report and the GDS merge then ran
as ``do-5_3_fillcell do-5_route do-5_route.sdc``, ``do-finish`` and ``do-gds``, and
``signoff run ... --only antenna,electrical,timing`` judged the result.

The ECO of the last attempt stopped three times, and those stops were known only
from notes (run record release-2, section "The ECO step that was stopped"). We first
settled them by experiment on the same databases, then ran the ECO five times on
release-2, changing the scripts after each run.

Cause and fix
-------------

DRT-1010 after extraction
~~~~~~~~~~~~~~~~~~~~~~~~~

``extract_parasitics`` rewrites the wires of the database in memory. On release-2
every one of the 83,681 routed nets came out with a different encoding (2,831,190
wire entries before, 632,784 after), and a ``detailed_route`` in the same session
then stopped in its first iteration on 85 nets that nothing else had touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2961.94, 806.14)
      end=(2283.9, 806.82), layer met3 on net gain_atten[5]

So the suspicion of the notes holds. The ECO extracts in sessions of their own that
never write the database, one before the repair and one after it, and the repair
session reads their SPEF files.

474 violations on an unchanged database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A plain ``detailed_route -droute_end_iter 1`` on the clean database gave the same
474 violations without ``route_pre.tcl``, without ORFS's arguments, without an
extraction and without a SPEF. The database has no fillers before fill. None of the
suspects of the notes is therefore the cause::

    [INFO DRT-0199]   Number of violations = 474.
    Viol/Layer         li1   met1   met2   met3
    Metal Spacing        1     97      5    371

Every one of the 474 markers lies on one of the 57 clock nets with a non-default
rule, either the trunk rule ``clock_trunk`` (double width and spacing on met3 and
met4) or one of the tree builder's ``CTS_NDR_*`` rules (double spacing). The 371
met3 markers sit on the jogs of the four double-width trunk nets, where the wire
steps across by one track:

=========================  =========  ============
net                        markers    met3 jogs
=========================  =========  ============
``clk_core_root``          118        118
``clk_core_gate_root_18``  116        140
``clk_core_spine_west``    70         69
``clk_core_spine_east``    67         64
=========================  =========  ============

The markers are not in the layout. ``drt::check_drc`` found the same five ``NS
Metal`` markers on signal nets, and none of the 474, both before and after that run.
Release-2's DRC found no violation, and the router had left these wires at 0
violations in the session that drew them. The markers appear when a new router
session reads the rule nets' wires back from the database. The extra iterations are
not a cure either. With ``-droute_end_iter 5`` the count stayed at 474 for three
iterations and then fell to 14 and 2 while the router drew the trunk again. With the
rules taken off the 57 nets, the same run ended its first iteration at 0 violations.

The first ECO trial let the router redraw the trunk, and the trunk got slower. The
inputs of ``clk_core_branch_16_buffer``, ``clk_core_branch_17_buffer`` and
``clk_core_spine_east_buffer`` went to 0.78 to 0.79 ns of slew, and hold at ff fell
from +0.087 to +0.049 ns. The ECO now takes the rules off the nets that it does not
change while it routes, and puts them back before it writes the database.

DRT-1231 on release-1
~~~~~~~~~~~~~~~~~~~~~

The plain rerun on release-1's routed database stopped the session 60% into its
first iteration::

    [ERROR DRT-1231] Pin u_ringing_detector/u_fft32/stage\[2\]$_DFFE_PN0P_/RESET_B
      does not have access point

Pin access finds two standard-cell pins without an access point in every run,
including the first routing of both releases (``#stdCellPinNoAp = 2``). The first
routing did reach this pin, and the rerun stopped on it. With the wire of that pin's
net (``net13084``) destroyed, the rerun went through, with 449 and 445 violations
after two iterations (424 of the 445 on the rule nets, as above). The ECO does this itself.
It captures the router's output, and on DRT-1231 it destroys the wires of the nets
of the named pins and routes once more. Run on release-1, that routine printed::

    [WARNING FLW-0983] u_ringing_detector/u_fft32/stage\[2\]$_DFFE_PN0P_/RESET_B has no
      access point, so net13084 is routed again from scratch

and started the router again. Release-2 hit no DRT-1231 in any of our runs.

Trials on release-2
-------------------

=====  ============================================  ====================  =================
trial  change against the trial before               router, iteration 0   left after the ECO
=====  ============================================  ====================  =================
1      first version, platform's RC deck             682 (0 after 7)       8 slew, 2 load
2      rules off, ``buf_8`` beside the driver        294 (0 after 4)       3 slew
3      ``buf_8`` halfway to a late load              210 (0 after 4)       none
4      kit's max and min decks per corner            242 (0 after 4)       1 slew
5      buffers for pins within 10% of a limit        568 (0 after 4)       none
6      two small edits, see below                    568 (0 after 4)       none
=====  ============================================  ====================  =================

The counts left after the ECO are its own, on its own extraction. Trials 1 to 3
read the platform's single deck and saw 4 slew and 3 load pins before the repair.

``repair_design`` decides on its own wire estimate, so it left the long nets that
only the extraction shows. The last 1.8 mm to ``scan_out[6]`` runs from a repeater
at (2,513, 1,053) um to the pin on the north edge. A ``buf_8`` beside that repeater
made the pin worse (0.83 ns, with 0.85 ns at the new buffer), and one halfway along
cleared it.

Trial 3 was clean on its own figures, but sign-off still found 2 pins over the slew
limit and 1 SRAM output over its load (``scan_out[5]`` at 0.82 ns, where the ECO had
read 0.62 ns). Sign-off extracts ss with the kit's max deck. With that deck for the
slow corner and the min deck for the fast one, the ECO reads release-2 as its
sign-off did: 8 pins over the slew limit with ``scan_out[6]`` at 0.98 ns, 4 SRAM
outputs over their load with ``u_spectrum`` ``dout1[24]`` at 0.06 pF, setup
+0.083 ns at ss and hold +0.086 ns at ff.

In trial 4, ``wire15727/A`` went from just under the limit to 0.76 ns, on a net
that the ECO had left alone. The buffers of the ECO now go on every net with a pin
within 10% of a limit, the margin that ``repair_design`` gets. On
release-2 these are 18 nets after ``repair_design``, and each buffer drives all the
loads of its net.

Result
------

Trial 5 ran with the scripts of this change, but for two edits made afterwards (an
unused variable and a repeated pin in the DRT-1231 routine). The ECO's own figures,
on the kit's max deck at ss and min deck at ff:

=============================  ==================================  ================
figure                         before (``5_2_drt.odb``)            after
=============================  ==================================  ================
pins over 0.75 ns of slew      8 (``scan_out[6]`` 0.98 ns)         0
outputs over their load        4 (``u_spectrum`` ``dout1[24]``)    0
nets over an antenna rule      4 (``u_snapshot3`` inputs)          0
setup, ss / ff                 +0.083 / +1.063 ns                  +0.084 / +1.064 ns
hold, ss / ff                  +0.299 / +0.086 ns                  +0.454 / +0.103 ns
router violations              0                                   0
=============================  ==================================  ================

The ECO added 33 buffers, resized 14 cells and moved 3 tie cells (4 ``buf_4`` at the
SRAM inputs, 6 from ``repair_design``, 18 ``buf_8`` for long nets and SRAM outputs,
5 for hold), and its antenna round added one diode. It rerouted 96 nets. The router
went from 568 violations after its first iteration to 0 after four, and the antenna
round's reroute from 31 to 0 after three. Each run of ``detailed_route`` took about
6.3 minutes, of which 3.6 were pin access.

===================  =========
session              time
===================  =========
extraction before    90 s
repair and routing   896 s
extraction after     92 s
total                1,079 s
===================  =========

The machine was shared with other jobs, so these times are rough. Fill, the final
report and the GDS merge took another 4 minutes.

Sign-off check
--------------

Sign-off ran on the filled and merged result (``--only antenna,electrical,timing``).
The column for release-2 is sign-off's timing group on release-2's own final
database with today's SDC, so that both columns use the same constraints. Its
antenna figure is that of the release-2 record.

=========================  ==================================  ==========================
figure                     release-2                           after the ECO
=========================  ==================================  ==========================
antenna                    4 nets                              0 nets
slew at ss                 8 pins (``scan_out[6]`` 0.98 ns)    none
load                       4 SRAM outputs (56.12 fF worst)     none
setup, func, ss/tt/ff      +0.083 / +0.835 / +1.063 ns         +0.084 / +0.836 / +1.064 ns
hold, func, ss/tt/ff       +0.299 / +0.144 / +0.086 ns         +0.455 / +0.199 / +0.101 ns
setup, shift, ss/tt/ff     -0.065 / +0.687 / +0.915 ns         -0.064 / +0.688 / +0.916 ns
hold, shift, ss/tt/ff      +0.487 / +0.188 / +0.088 ns         +0.507 / +0.205 / +0.101 ns
clock-pin slew at tt       182 ps on 1 pin                     182 ps on 1 pin
=========================  ==================================  ==========================

The verdict was ``SIGNOFF FAIL``. The pending rows for antenna and electrical had
nothing left under them, and sign-off asks for such rows to go, so this change
removes them. Shift setup at ss misses by 0.064 ns on 7 endpoints, the worst from
``lane_data[1]`` to ``g_lane[0].u_lane_receiver/data_fall[1]``. That miss is not the
ECO's. Release-2's own database misses by 0.065 ns on the same path under today's
shift SDC, whose lane window came after release-2 (its record has +0.88 ns with the
SDC of its day), and the ECO does not time shift mode.

Further runs checked the stage itself. With the scripts of trial 3, run again on its
own output, the ECO found one hold endpoint 0.0003 ns inside the 0.10 ns margin,
added one hold buffer and rerouted two nets to 0 violations. Run a third time on
that, it changed nothing and passed the database on::

    [INFO FLW-0977] 0 cells new, resized or moved, 0 removed, 0 nets changed
    [INFO FLW-0978] The ECO changed nothing, so 5_2_drt.odb passes unchanged and no
      net is rerouted.

The written ``5_2_eco.odb`` was byte for byte the input. With the scripts of trial
5, run again on trial 5's output, the ECO added two ``buf_8`` and resized one cell
on nets still within 10% of a limit (one of them the driver's half of a net that
trial 5 had split), rerouted six nets to 0 violations, and its antenna round added
two diodes. That session then stopped with a Tcl error before it wrote its
database (``invalid bareword "it"`` at line 332). We had edited ``eco.tcl`` while it
ran, which we take to be the cause.

After those two edits the final scripts ran once more on release-2 (trial 6). Their
``5_2_eco.odb`` was byte for byte that of trial 5, so the fill, GDS and sign-off
figures above hold for them. That run took 1,177 s.

Without its SPEF files the repair session stops with FLW-0975 and writes no
database. ``route_clean`` stopped with FLW-0979 when the router was held to one
iteration on release-1, before and after the edits.

Not checked
-----------

* ``make route`` and ``make signoff`` did not run end to end with the new rule. The
  clock tree stage's inputs changed after release-2, so make would have rebuilt the
  trees and routed the block again first.
* The ECO times only the functional SDC. Shift mode and the tt corner are left to
  sign-off.
* The DRT-1231 routine was exercised on release-1 only, and there with a one-iteration
  router.
* The new stage's own checks are the ones above. The DRC and LVS of sign-off did not
  run on the ECO's layout.
