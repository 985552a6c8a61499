narrowed-exceptions: the crossing bounds from registers, on the release-2 layout
================================================================================

The sign-off timing group alone ran on a copy of the release-2 build folder,
with the SDC of this change:

``signoff run signoff/feedback_controller.toml --only timing -j 2``

It extracted the parasitics afresh and timed both modes at the three corners,
as the timing of release-2 did, in 17 minutes. The layout is that of
release-2, so only the constraints differ: the crossing bounds of both modes
now start at the launching domain's registers, ``shift`` bounds the copies of
``rst_n`` that cross domains on their own, and ``shift`` gives the lane pins
the lane window of ``func`` (the SDC of commit cd7ca93, which release-2 did not
have).

Cause
-----

In ``shift``, ``rst_n`` has an input delay on ``clk_core`` and on each lane
clock. The crossing bounds were named by their launching clock, so the bound
of each lane into the core also covered the paths from ``rst_n`` on that lane
clock to 807 reset pins of the core, and the core's bound into each lane 18
reset pins of the lane. The audit of release-2 in ``shift`` shows them, against
119 and 4 endpoints in ``func`` (paths shortened to the repository):

::

    covers  set_max_delay  flow/constraints/common.tcl:32|flow/constraints/common.tcl:26  926
    covers  set_max_delay  flow/constraints/common.tcl:37|flow/constraints/common.tcl:26  22

The copies of ``rst_n`` from one lane clock to another lane's flops had no
exception at all and were timed as ordinary paths between two 40 ns clocks.
The worst removal of ``shift`` in release-2 was such a copy:

::

    Startpoint: rst_n (input port clocked by lane_clk0)
    Endpoint: g_lane[1].u_lane_receiver/u_lane_reset/held$_DFF_PN0_
              (removal check against rising-edge clock lane_clk1)
                                            0.6493   slack (MET)

Fix
---

The crossing bounds in the common constraints take ``all_registers -clock``
of the launching clock as their start. The shift SDC bounds the paths from
each of the five clocks of ``rst_n`` to the asynchronous pins of the other
four domains by 40 ns, with their hold cut. A first try cut those copies with
a full false path ``-through`` the port. The sign-off's crossing check
refused it (no bound on the paths to 18 reset pins of each lane), and its
audit matched no path through a port, so the exception check failed as well.

Result
------

``SIGNOFF FAIL``, with sdc, constrained, exceptions, parasitics and corners
passing, electrical and clocks open on the pending rows of release-2, and
slack failing on the lane window in ``shift``.

========================================  =================  =================
figure                                    release-2          narrowed
========================================  =================  =================
exception sites                           16                 18
excepted endpoints                        9,382              9,814
lane to core bound, ``shift``             926 per lane       119 per lane
core to lane bound, ``shift``             22 per lane        4 per lane
``rst_n`` copies bounded, ``shift``       none               72 + 4 x 861
removal, ``shift`` (ss / tt / ff)         0.649 / 0.395 /    0.705 / 0.424 /
                                          0.239 ns           0.257 ns
setup, ``shift`` (ss / tt / ff)           +0.880 / +2.051 /  -0.065 / +0.687 /
                                          +2.443 ns          +0.915 ns
setup, ``func`` (ss / tt / ff)            +0.083 / +0.835 /  the same
                                          +1.063 ns
hold, both modes                          as release-2       the same
========================================  =================  =================

The removal of ``shift`` is now that of ``rst_n`` against the lane's own clock.
The setup of ``shift`` at ss is the functional margin of the same flop in
release-2 (+0.083 ns) less the 0.148 ns by which the shift uncertainty is
larger, and seven falling-edge capture flops of lanes 0 to 2 miss:

::

    fail setup/shift/ss_100C_1v60: -0.064752 ns (at least 0), lane_data[1] to
         g_lane[0].u_lane_receiver/data_fall[1]$_DFF_N_/D; 7 of 22021 endpoints miss, by 0.1786 ns in all

Each lane pin of this layout carries a ``dlygate4sd3_1`` of about 1.27 ns at
ss, which the separate shift hold repair of the lane pins placed for the
earlier shift budget. That repair is gone from the flow, and the lane window
in ``shift`` is judged again only by a layout built without it.

An OpenSTA session that reads what the sign-off session reads, with the
session script of this run, gave the same worst slack for all 45,988 checks of
``func`` and 45,964 of ``shift`` at ss, and counted what the case analysis
holds (*Feedback controller: constraints*, section Exceptions).

Not checked here: every group outside timing, and the worst-path excerpts of
this run, which are not kept (``make worst-paths`` can write them from the
run's folder).

Outcome
-------

The narrowed bounds were taken back before the closing run. The flow writes
the SDC out after synthesis, where ``all_registers -clock`` becomes a list of
cells, and the scan swap at floorplan replaces those cells. The floorplan's SDC
then carried ``set_max_delay -from`` with an empty list, and the macro
placement step stopped on reading it:

::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 698 STA-0562

The bounds are named by their clocks again, so in ``shift`` they still reach the
``rst_n`` paths to the reset pins of the other domains. A form that survives the
flow's SDC round trip (for example, bounds named by clock with the ``rst_n``
paths given their own, tighter exception) is not tried yet.
