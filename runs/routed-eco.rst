routed-eco: repair on the routed database of release-2
======================================================

The route rule now runs an ECO between detailed routing and fill
(``flow/scripts/eco_extract.tcl`` and ``flow/scripts/eco.tcl``, described in the
physical design notes, section "Routed ECO"). We ran it on release-2's routed
database before fill (``5_2_route.odb`` with ``5_1_grt.sdc``), on six threads, with
the same ORFS ``run`` calls as the Makefile but started by hand, since ``make
route`` would have routed the block again first. Fill, the final report and the GDS
merge then ran with ``do-5_3_fillcell do-5_route do-5_route.sdc``, ``do-finish`` and
``do-gds``, and ``signoff run ... --only antenna,electrical,timing`` judged the
result. The same ECO stopped three times in the last attempt, known only from notes
(run record release-2, section "The ECO step that was stopped"). We first settled
those stops by experiment on the same database.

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
    Error: exp1_extract_wires.tcl, 67 DRT-1010

The suspicion of the notes holds. The ECO therefore extracts in sessions of their own
that never write the database, one before the repair and one after it, and the
repair session reads the SPEF files.

474 violations on an unchanged database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A plain ``detailed_route -droute_end_iter 1`` on the clean database gave the same
474 violations without ``route_pre.tcl``, without ORFS's arguments, without
extraction and without a SPEF, and the database has no fillers before fill. So none
of the suspects of the notes is the cause::

    [INFO DRT-0199]   Number of violations = 474.
    Viol/Layer         li1   met1   met2   met3
    Metal Spacing        1     97      5    371

Every one of the 474 markers lies on one of the 57 clock nets that carry a
non-default rule: the trunk rule ``clock_trunk`` (double width and spacing on met3
and met4) and the tree builder's ``CTS_NDR_*`` rules (double spacing). The 371 met3
markers sit on the jogs of the four double-width trunk nets, where the wire steps
one track across:

=========================  =========  ===============
net                        markers    jogs on met3
=========================  =========  ===============
``clk_core_root``          118        118
``clk_core_gate_root_18``  116        140
``clk_core_spine_west``    70         69
``clk_core_spine_east``    67         64
=========================  =========  ===============

The markers are not in the layout. ``drt::check_drc`` on the database before and
after that run found the same five ``NS Metal`` markers on signal nets and none of
the 474, release-2's DRC found no violation, and the same router had left these
wires with 0 violations in the session that drew them. They appear when a new
router session reads the rule nets' wires back. One iteration is not the whole
story either: with ``-droute_end_iter 5`` the count stayed at 474 for three
iterations, then fell to 14 and 2 while the router drew the trunk again. With the
rules taken off the 57 nets, the same run ended its first iteration with 0
violations.

In the first ECO trial the router did redraw the trunk to clear those markers, and
the trunk got slower: the inputs of ``clk_core_branch_16_buffer``,
``clk_core_branch_17_buffer`` and ``clk_core_spine_east_buffer`` went to 0.78 to
0.79 ns of slew, and hold at ff fell from +0.087 to +0.049 ns. The ECO now takes the
rules off the nets that it does not change while it routes and puts them back before
it writes the database.

DRT-1231 on release-1
~~~~~~~~~~~~~~~~~~~~~

The plain rerun on release-1's routed database stopped 60% into its first
iteration::

    [ERROR DRT-1231] Pin u_ringing_detector/u_fft32/stage\[2\]$_DFFE_PN0P_/RESET_B
      does not have access point
    Error: exp2_rerun.tcl, 29 DRT-1231

Pin access reports two standard-cell pins without an access point in every run,
the original routing of both releases included (``#stdCellPinNoAp = 2``). The
first routing reaches them, and a rerun stops once it rips up such a net. With the
wire of that pin's net (``net13084``) destroyed, the rerun got past it (449 and 445
violations after two iterations, the rule markers above). The ECO does this by
itself. It captures the router's output, and on DRT-1231 it destroys the wires of
the named pins' nets and routes once more. On release-1 its routine printed::

    [WARNING FLW-0983] u_ringing_detector/u_fft32/stage\[2\]$_DFFE_PN0P_/RESET_B has no
      access point, so net13084 is routed again from scratch

and started the router again. Release-2 did not hit DRT-1231 in any of our runs.

Parasitics of the ECO
~~~~~~~~~~~~~~~~~~~~~

The second trial extracted with the platform's one deck for both corners. Its
checks came out clean, but sign-off still found 2 slew pins and 1 SRAM output over
the limits (``scan_out[5]`` at 0.82 ns, where the ECO had read 0.62 ns). Sign-off
extracts ss with the kit's max deck. With that deck for slow and the min deck for
fast, the ECO reads release-2 exactly as sign-off did (8 slew pins with
``scan_out[6]`` at 0.98 ns, 4 SRAM outputs with ``u_spectrum`` ``dout1[24]`` at
0.06 pF, setup +0.083 ns at ss, hold +0.086 ns at ff).

``repair_design`` decides on its own wire estimate, so it left the long nets that
only the extraction shows. The last 1.8 mm to ``scan_out[6]`` ran from a repeater at
(2,513, 1,053) um to the pin on the north edge. A ``buf_8`` beside that repeater
made the slew worse (0.83 ns at the pin, 0.85 ns at the new buffer), and one halfway
to the pin cleared it. The ECO now puts a ``buf_8`` beside a driver that is still
over a limit on the extracted parasitics, and one halfway from the driver to loads
that still see too much slew.

Result
------

DRAFT
