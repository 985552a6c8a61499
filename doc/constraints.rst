Feedback controller: constraints
================================

The block has six clocks, all asynchronous to each other: ``clk_core`` for
the core, one forwarded clock per lane and ``pclk`` for the APB slave. It is
timed in two modes. ``func`` is the normal operation, and ``shift`` moves the
13 scan chains at 25 MHz. Each mode has its own SDC in ``flow/constraints/``,
and both source ``common.tcl`` for the drivers, loads, derates and crossing
bounds. The SDC is read once with ideal clocks and again after the clock tree
is built, with ``::clock_tree_built`` set to 1. From then on the clocks are
propagated and every port budget that counts from the mean clock arrival is
placed on a reference register by ``at_mean_arrival``.

This note derives the budgets behind those files. Sizes and targets come from
*Feedback controller: specification*. Figures that pass through an SRAM rest on
its typical-only Liberty and are estimates.

Clocks and modes
----------------

=================  ===========  ============  =========================
clock              ``func``     ``shift``     setup / hold uncertainty
=================  ===========  ============  =========================
``clk_core``       13.333 ns    40 ns         0.40 / 0.05 ns
``lane_clk0..3``   32.552 ns    40 ns         0.652 (``func``), 0.80
                                              (``shift``) / 0.05 ns
``pclk``           40 ns        40 ns         0.80 / 0.05 ns
=================  ===========  ============  =========================

Each lane clock is created on its own port (``lane_clk[i]`` gives
``lane_clk<i>``). In ``func``, case analysis holds ``scan_en`` and
``test_mode`` at 0. In ``shift`` both are held at 1, so every flop takes its
scan input, the reset synchronizers are bypassed and both ports of every SRAM
stay deselected.

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries
20 fF, in both modes and on the clock ports as well.

Lane capture window
-------------------

Lane data and frame are valid from 2.0 ns before to 2.0 ns after every edge
of the forwarded clock at the block pins, and the window is the same in both
modes. The pins are timed against the clock pin itself, on both edges, with
``-min 2.0`` and the half period less 2.0 as the maximum: ``-max 14.276`` in
``func`` (half period 16.276 ns) and ``-max 18.0`` in ``shift``, where the
tester drives the lane clocks at 40 ns. Setup is then checked from one edge to
the opposite one, and hold on the same edge.

With L_clk the insertion delay from the clock pin to a capture flop and L_data
the delay from a data pin to its capture flop, the slacks at the capture flop
are:

* setup: 2.0 + L_clk - L_data - t_setup - U - OCV
* hold: 2.0 + L_data - L_clk - t_hold - 0.05 - OCV

with U the setup uncertainty of the lane clocks (0.652 ns in ``func`` and
0.80 ns in ``shift``), so the difference D = L_data - L_clk must lie inside a
window set by the capture flop. OCV is 5% of L_clk + L_data. We take L_clk at its limit of
3.0 ns at ss and D = -0.7 ns, which gives 0.27 ns of OCV at ss. At ff the
delays are about 0.45 times those at ss, which gives 0.12 ns.

The capture flops have no reset in the RTL. Synthesis builds the falling-edge
ones from ``dfxtp_1`` behind a clock inverter, and the scan swap turns each of
them into ``sdfrtn_1`` on the true clock with its reset tied off. The
rising-edge ones become ``sdfxtp_1``, or ``sdfrtp_1`` if a reset is ever
added. Their setup and hold times on D, read from the Liberty at 0.15 ns slew
on clock and data, are the worse of a rising and a falling D:

============  ===============  ==============  ===============  ==============
flop          setup (ss)       hold (ss)       setup (ff)       hold (ff)
============  ===============  ==============  ===============  ==============
sdfrtn_1      0.723 ns         -0.022 ns       0.177 ns         0.037 ns
sdfrtp_1      0.673 ns         -0.214 ns       0.216 ns         -0.070 ns
sdfxtp_1      0.461 ns         -0.176 ns       0.157 ns         -0.050 ns
============  ===============  ==============  ===============  ==============

The setup of ``sdfrtn_1`` moves from 0.70 to 0.76 ns at ss as both slews go
from 0.05 to 0.3 ns, and its hold at ff from 0.02 to 0.07 ns. The window for D
at each flop in ``func`` is:

============  =====================  =====================
flop          ss                     ff
============  =====================  =====================
sdfrtn_1      -1.71 to +0.36 ns      -1.79 to +1.05 ns
sdfrtp_1      -1.90 to +0.41 ns      -1.90 to +1.01 ns
sdfxtp_1      -1.86 to +0.62 ns      -1.88 to +1.07 ns
============  =====================  =====================

In ``shift`` the larger uncertainty lowers every upper limit by 0.148 ns and
leaves the lower limits alone. A lane holds ``sdfrtn_1`` and ``sdfxtp_1``
flops, and every limit of its window comes from ``sdfrtn_1``, the setup at the
upper end and the hold at the lower end:

======  =====================  =====================
mode    ss                     ff
======  =====================  =====================
func    -1.71 to +0.36 ns      -1.79 to +1.05 ns
shift   -1.71 to +0.21 ns      -1.79 to +0.90 ns
======  =====================  =====================

We aim D at -0.7 ns at ss, near the middle of that window. The data spread of
1.0 ns over the 25 bits and the skew of 0.5 ns among the capture flops move D
by up to 0.75 ns either way, to between -1.45 and +0.05 ns. That leaves
0.26 ns on the hold side at ss, and on the setup side 0.31 ns in ``func`` and
0.16 ns in ``shift``, so ``shift`` now sets the setup margin of the lanes. At ff
the aimed D shrinks to about -0.3 ns while spread and skew keep their limits,
so the margins there are larger (0.73 ns for hold, 0.62 ns for setup in
``func`` and 0.47 ns in ``shift``).

Since the minimum of 2.0 ns against the pin holds in both modes, the hold
repair that the clock tree stage makes under the ``func`` SDC covers the lane
pins in ``shift`` as well, and they get no hold repair of their own. The
release-2 layout was built with the earlier shift budget (a minimum of 0 from
the mean clock arrival) and that repair, which left a ``dlygate4sd3_1`` of
about 1.27 ns at ss on each of the 100 lane pins. Timed with these constraints,
it misses setup in ``shift`` at ss on 7 falling-edge capture flops of lanes 0
to 2, by up to 0.065 ns, in the narrowed-exceptions run. The closing run is
built without that repair (see the run records).

SRAM read path
--------------

The address is registered in the macro at the rising edge, and ``dout``
follows the falling edge. The Liberty (typical only) gives this clock-to-output
delay, which rises with the load up to the pin's 27.6 fF limit:

==================================  ==================  ==============  =================
macro                               clock to ``dout``   derated (10%)   data at, from edge
==================================  ==================  ==============  =================
sky130_sram_2kbyte_1rw1r_32x512_8   0.383 to 0.529 ns   0.582 ns        7.25 ns
sky130_sram_1kbyte_1rw1r_32x256_8   0.339 to 0.484 ns   0.532 ns        7.20 ns
==================================  ==================  ==============  =================

The read register beside the macro captures at the next rising edge. Its setup
(``sedfxtp_1`` after the scan swap, 0.92 ns at ss) and the 0.40 ns of
uncertainty leave about 4.8 ns for the ``dout`` net and the clock skew between
macro and register.
The 27.6 fF limit on ``dout`` allows one short net, so the register is placed
at the pins. The inputs need 0.103 ns of setup and -0.056 ns of hold against
the macro clock.

The SRAM inputs ``addr0``, ``addr1`` and ``wmask0`` carry a slew limit of
0.04 ns in the Liberty, which no standard cell meets. Their timing tables are
flat over that range, and they are held to the design-wide limit of 0.75 ns
instead (half the standard cells' 1.5 ns), which the sign-off configuration
lists under ``[[timing.macro_pin]]``. The flow must read a run-time copy of
the Liberty without the 0.04 ns limit, or its repair stops at these pins.

Port budgets
------------

Every budget except the lanes counts from the mean clock arrival at the
block's registers, so the registers on port paths must sit near that arrival.

=================================  ============  ============  ==============  ====================
ports                              clock         ``-max``      ``-min``        left inside (ss)
=================================  ============  ============  ==============  ====================
``psel``, ``penable``,             ``pclk``      16.0 ns in    0.0 ns          23.2 ns less setup
``pwrite``, ``paddr``, ``pwdata``
``prdata``, ``pready``,            ``pclk``      20.0 ns out   0.0 ns          19.2 ns
``pslverr``
``gain_atten``, ``gain_strobe``    ``clk_core``  6.0 ns out    0.0 ns          6.93 ns
=================================  ============  ============  ==============  ====================

The last column is the period less the budget and the setup uncertainty. For
an output it holds the clock-to-output delay of the port register (0.7 to
0.85 ns for ``dfrtp_1`` at ss) and the route to the pin. The gain registers
therefore sit against the east edge, with about 6 ns for the route.

Scan ports in ``func`` reach only the scan input of a chain's first flop and
come from the last flop's output. Their budgets are 40% of the period on input
and 50% on output, against the clock of the chain:

=========  ==================  ============================  ===============
chain      clock               ``scan_in`` ``-max``          ``scan_out``
                                                             ``-max``
=========  ==================  ============================  ===============
0 to 3     ``lane_clk<i>``     13.021 ns, falling edge       16.276 ns
4          ``pclk``            16.0 ns                       20.0 ns
5 to 12    ``clk_core``        5.333 ns                      6.667 ns
=========  ==================  ============================  ===============

Crossings
---------

Every crossing goes through a two-flop synchronizer, a Gray-pointer FIFO or
a payload that is held while a synchronized level qualifies it. Each pair of
clocks that has crossings gets a ``set_max_delay -ignore_clock_latency`` on
all its paths, with ``set_false_path -hold`` on the same paths. We use no
clock groups and no full false paths, since they would leave these paths
unbounded.

A bound named by the launching clock also takes in every input port with a
delay on that clock. In ``shift``, ``rst_n`` has an input delay on
``clk_core`` and on each lane clock, and such a bound would also cover the
paths from ``rst_n`` to the reset pins of the capturing domain, which are no
crossing. The bounds of ``shift`` therefore start at the registers of the
launching domain (``all_registers -clock``). The shift SDC selects this by
setting ``crossing_from_registers`` before it sources ``common.tcl``, and the
``rst_n`` paths between domains get bounds of their own (section Resets).

``func`` keeps the bounds named by clock. Its SDC is written out after
synthesis, where a register list becomes a list of cells, and the scan swap at
floorplan replaces those cells. The reset ports of ``func`` have no input
delay, so there the clock names reach only the crossings. The shift SDC is
never written out by the flow. The clock tree stage's shift hold repair, the
sign-off and the views read it from source on the scan-swapped database, so
its register lists always name cells that exist.

Two earlier forms were taken back:

* Bounds named by the launching registers in both modes (the
  narrowed-exceptions run) left the floorplan's SDC with empty ``-from``
  lists, which stopped the flow (STA-0562).
* Clock-named crossing bounds with a separate 40 ns bound on the ``rst_n``
  copies named ``-through [get_ports rst_n]`` matched no path in the sign-off's
  exception audit, so its exceptions check failed. Named ``-through [get_nets
  rst_n]``, the same bounds stopped OpenROAD with a segmentation fault.

=================  =================  ===============================  ==========  ==========
from               to                 what crosses                     ``func``    ``shift``
=================  =================  ===============================  ==========  ==========
``lane_clk<i>``    ``clk_core``       Gray write pointer, FIFO words   13.333 ns   40 ns
``clk_core``       ``lane_clk<i>``    Gray read pointer                13.333 ns   40 ns
``pclk``           ``clk_core``       request level, address, write    13.333 ns   40 ns
                                      data, direction
``clk_core``       ``pclk``           acknowledge, core state, read    40 ns       40 ns
                                      data, error
=================  =================  ===============================  ==========  ==========

The reasons for the values:

* Into the core, the bound is the core period. A FIFO word is read at the
  earliest two core cycles after the core first samples its write pointer,
  and an APB payload is held from before the request rises until the
  acknowledge returns, so both are settled long before they are used.
* Gray pointers need their bits to land within one pointer step of each
  other. The read pointer moves at most once per core cycle, so its bound
  into the lane is one core period, shorter than the lane period. The write
  pointer steps once per lane cycle, and its core-period bound is shorter
  still.
* Into ``pclk``, the bound is the ``pclk`` period. The read data and error are
  written before the acknowledge rises and held until the request falls.

In ``shift`` every clock runs at 40 ns and nothing is transferred while the
chains shift, so every bound is the destination period of 40 ns.

Resets
------

In ``func``, ``rst_n`` and ``presetn`` are asynchronous. Each reaches only the
two flops of its reset synchronizers (``rst_n`` in ``clk_core`` and in each
lane domain, ``presetn`` in ``pclk``). They get a ``set_max_delay`` from the
port, 13.333 ns for ``rst_n`` and 40 ns for ``presetn``, with
``set_false_path -hold``. These bounds are far inside the minimum reset length
of 160 ns. The synchronizer outputs drive the asynchronous clears of their
domains, and these paths are timed normally for recovery and removal against
the domain clock.

In ``shift``, ``test_mode`` routes the reset pins straight to the flops. Both
resets are then timed like every other input, 16 ns against each clock whose
flops they clear (``clk_core`` and the four lane clocks for ``rst_n``,
``pclk`` for ``presetn``), with recovery and removal checked at every flop.

Each of the five input delays of ``rst_n`` also reaches the flops of the other
four domains, and counts there from a mean clock arrival that those flops do
not share. ``shift`` bounds these copies on their own. From each clock of
``rst_n``, the paths to the asynchronous pins of the other four domains get a
``set_max_delay -ignore_clock_latency`` of 40 ns (the shift period) with their
hold cut, and every reset pin keeps recovery and removal against its own
clock. Under the SDC of release-10, the copies between the core and a lane
fell under the crossing bounds and those between two lanes were timed as
ordinary paths (18 reset pins for each pair). The worst removal of release-10
in ``shift`` was one of the latter, from ``rst_n`` on ``lane_clk0`` to the
reset synchronizer flop ``held`` of lane 1.

The worst reset slacks of ``shift`` on the release-10 layout, with its
sign-off parasitics, under the SDC of release-10 and under the present one:

==========================================  ==========================  ==========================
check                                       release-10 SDC, ns          present SDC, ns
                                            (ss / tt / ff)              (ss / tt / ff)
==========================================  ==========================  ==========================
removal                                     0.481 / 0.301 / 0.173       0.598 / 0.364 / 0.214
recovery against the flop's own clock       14.072 / 18.448 / 20.348    14.072 / 18.448 / 20.348
``rst_n`` into another domain, 40 ns bound  12.895 / 17.951 / 20.154    12.895 / 17.951 / 20.154
==========================================  ==========================  ==========================

The removal now comes from the same flop against ``lane_clk1``, its own clock.

Exceptions
----------

Two kinds of constraint change the checks: case analysis on ``scan_en`` and
``test_mode``, and bounds (``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` on the same paths) on the crossings and the resets.
Neither mode has a multicycle path, a clock group, a full false path, a
``set_min_delay``, a disabled arc or a clock sense.

Path exceptions
~~~~~~~~~~~~~~~

The sign-off timing session counts, at the slow corner of each mode, the
endpoints that each path exception matches before it is applied (the
``covers`` records of its audit). The counts below are those of release-10,
timed with its own SDC, and of the present SDC on the same layout (the
release-10 layout column, from ``signoff run --early`` on the release-10 final
database). Each count holds for the bound and again for its hold cut.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - exception
     - ``func``, release-10 / release-10 layout
     - ``shift``, release-10 / release-10 layout
     - reason
   * - ``lane_clk<i>`` to ``clk_core``, one core period (13.333 ns, 40 ns in
       ``shift``), each lane
     - 119 / 119
     - 926 / 119
     - Crossings
   * - ``clk_core`` to ``lane_clk<i>``, one core period, each lane
     - 4 / 4
     - 22 / 4
     - Crossings
   * - ``pclk`` to ``clk_core``, one core period
     - 160 / 160
     - 157 / 157
     - Crossings
   * - ``clk_core`` to ``pclk``, one ``pclk`` period (40 ns)
     - 35 / 35
     - 35 / 35
     - Crossings
   * - ``rst_n`` from the port, 13.333 ns
     - 17 / 17
     - none
     - Resets
   * - ``presetn`` from the port, 40 ns
     - 3 / 3
     - none
     - Resets
   * - ``rst_n`` on ``clk_core`` to the reset pins of the lanes, 40 ns
     - none
     - none / 72
     - Resets
   * - ``rst_n`` on ``lane_clk<i>`` to the reset pins of the other domains,
       40 ns, each lane
     - none
     - none / 861
     - Resets

A crossing bound covers the synchronizer inputs and the pins that take the
FIFO words, the APB payload and the response, among them the port-1 address
and select pins of three SRAMs. The ``rst_n`` bound of ``func`` covers the 10
flops of its five reset synchronizers, the test bypass input of each
synchronizer, which ``test_mode`` leaves with no path onward, and two antenna
diodes on the pin's net. That of ``presetn`` covers the two flops of its
synchronizer and its bypass input.

In ``shift`` under the SDC of release-10, the 926 endpoints of each lane bound
were its 119 crossing endpoints and 807 reset pins of the core, and the 22 of
each core bound were 4 crossing endpoints and 18 reset pins of that lane. With
the bounds started at the registers, only the crossing endpoints remain. The
``rst_n`` bound from ``clk_core`` covers the 18 reset pins of each lane, and
that from each lane clock the 807 of the core and the 18 of each other lane.

The sign-off counts an endpoint once for each exception that reaches it, so
the 9,382 excepted endpoints of release-10 (1,414 in ``func`` and 7,968 in
``shift``) are a sum over the exception commands, not a share of its 46,054
timed endpoints. On the release-10 layout the present SDC gives 9,814 (1,414
in ``func`` and 8,400 in ``shift``), since the 216 reset pins that the
``rst_n`` copies between two lanes reach are now bounded as well. The
``func`` counts and the ``func`` SDC that the sign-off reads are the same as
before.

Case analysis
~~~~~~~~~~~~~

The sign-off reports give no count for case analysis, so these come from an
OpenSTA session, ``flow/scripts/case_analysis.tcl``. It takes the libraries,
database, SPEF, SDC and settings from the script of a sign-off timing session
(``STA_SCRIPT``), and stops unless every check then has the worst slack that
this session wrote. For the slow corner of the narrowed-exceptions run (the
release-2 layout) all 45,988 checks of ``func`` and 45,964 of ``shift`` agree.
The session then lifts each ``set_case_analysis`` in turn and compares:

::

    STA_SCRIPT=FOLDER/timing/func/ss_100C_1v60/sta.tcl OUT=func.tsv \
        openroad -no_splash -threads 1 -exit flow/scripts/case_analysis.tcl

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - case analysis
     - endpoints held constant
     - other checks that it changes
   * - ``scan_en`` 0 (``func``)
     - 8,078 ``SCE`` pins
     - none
   * - ``test_mode`` 0 (``func``)
     - none
     - 908 reset pins (854 ``RESET_B``, 54 ``SET_B``) lose the path from the
       reset ports through the bypass, 6 bypass inputs end it, and 4 antenna
       diode checks are cut
   * - ``scan_en`` 1 (``shift``)
     - 8,078 ``SCE`` pins
     - none
   * - ``test_mode`` 1 (``shift``)
     - 14 SRAM selects (``csb0`` and ``csb1`` of the 7 macros), whose 28
       checks are cut
     - the same 908 reset pins lose the path from the synchronizer flops

The reasons are those of section Clocks and modes. Note that ``scan_en`` at 0
removes no data check. The kit's scan flops check ``SCD`` whatever ``SCE``
holds, so the paths from ``Q`` to ``SCD`` are timed in ``func`` too (the worst
lane hold path of release-2 in ``func``, ``data_rise[4]`` to ``data_rise[5]``
of lane 0, ends at an ``SCD`` pin).

Proofs and assertions
~~~~~~~~~~~~~~~~~~~~~

No multicycle path and no false path lies inside one clock. Every
``set_false_path`` is a hold cut beside a bound, either between two clocks or
from a reset port, so none needs a proof or an assertion of its own. The
bounds rest on these:

* The sign-off crossings check of release-2 finds every crossing of ``func``
  under a listed scheme: synchronizers for the FIFO pointers (32 crossings)
  and for the APB request, acknowledge and core state (3), qualified payloads
  for the FIFO words (3,712), the APB request payload (1,447) and the response
  (33), and the reset scheme for the two reset ports (12). It judges structure
  only.
* The bench runs ``lanes``, ``lane_faults``, ``apb``, ``apb_reset`` and
  ``resets`` (*Feedback controller: verification*) check the function through
  these crossings, at RTL and without delays.
* Six assertions in the RTL (*Feedback controller: verification*, section
  Assertions) check the three reasons of section Crossings in every bench run.
  Each samples only the clock of the registers that it watches.

  - In ``async_fifo``, each pointer changes by at most one bit per edge of its
    own clock, and its decoded value by 0 or 1.
  - A FIFO word is read only once its write pointer is on the second
    synchronizer flops, which is two core cycles or more after the first flop
    took it.
  - A push never lands on an entry that the reader has not taken, counted by
    the read pointer as the lane last synchronized it. The storage is written
    only on a push, so a word stays unchanged from its write until its read.
  - In ``apb_bridge``, the payload is unchanged on every ``pclk`` edge while
    the request is raised.
  - The response registers are unchanged on every core edge while the
    acknowledge is raised.

The assertions check the order of events in zero-delay RTL simulation, on the
bench's traffic. Whether each path settles within its bound is left to timing.
The two APB windows cover the reads of the other domain because the request
falls only on the returned acknowledge, a refusal or ``presetn``, and the
acknowledge rises on the edge that writes the response and falls only after
the core has seen the request fall. No assertion checks this handshake.
No bench run fills a lane FIFO (at most 3 of 8 words in flight in the
crossing-assertions run), so the push check has been met only far from full.
Each assertion is off while the reset of its own domain is asserted, so a
request that ``presetn`` cuts while the core still works on it is not covered.

Shift mode
----------

Every port except the lane pins is timed with 16 ns on input and 20 ns on
output of the 40 ns clock, from the mean clock arrival.

* Each chain's ``scan_in`` and ``scan_out`` are timed against the clock of
  its chain. A lane chain starts with falling-edge flops, and its head flop is
  about 2 mm from the north pins. Its ``scan_in`` is timed against the falling
  edge, which leaves 40 - 16 - 0.80 - 0.88 = 22.3 ns for that route (0.88 ns
  is the scan-input setup of ``sdfrtn_1`` at ss). Against the rising edge only
  2.3 ns would remain.
* Lane data and frame still reach the D pins of the capture flops, although
  nothing is captured while shifting. They keep the lane window against the
  clock pin on both edges, with ``-max 18.0`` and ``-min 2.0`` (section Lane
  capture window), since the window is not tied to a mode.
* The gain port and the APB ports keep their own clocks.

Derates and design rules
------------------------

* 5% on-chip variation on every cell and net delay, early and late, on clock
  and data paths.
* 10% each way on the cell delays of both SRAM macros, which have only a
  typical Liberty.
* A maximum transition of 0.75 ns on the whole design. The SDC sets no
  separate limit on clock paths.

Checks
------

The constraints have been read with the flow's synthesized netlist, with its
scan-swapped floorplan, and with a copy of that floorplan whose chains were
stitched by the flow's stitch script (cells unplaced, so the chain order is
arbitrary there):

* ``signoff run --early`` gives SIGNOFF PARTIAL, with lock, sdc, constrained
  and exceptions passing in both modes. On the stitched copy the scan ports
  are judged as well.
* OpenROAD's ``check_setup -verbose`` lists only ``rst_n`` and ``presetn`` in
  ``func`` as inputs without an input delay, which is intended. With the chains
  stitched, ``report_checks -unconstrained`` finds no unconstrained endpoint in
  either mode.
* The crossings check on the stitched copy finds every crossing of ``func``
  under one of the listed schemes. ``shift`` is not searched, since every flop
  shifts there.

The shift SDC with its bounds started at the registers has been read on the
release-10 layout wherever the flow reads it:

* ``signoff run --early`` on the release-10 final database passes constrained,
  sdc, exceptions and placement in both modes (SIGNOFF PARTIAL), with the
  counts of section Path exceptions.
* OpenROAD reads it on the release-10 clock tree database after the kit
  libraries, as the shift hold repair does, with no warning or error.
* The views' constraint session writes the standalone shift SDC at ss from the
  release-10 final database. Read back on the same database and parasitics, it
  gives every port slack within 0.1 ps of those of the session.
* The ``func`` SDC written out on the release-10 synthesized netlist is the
  same as before, line for line.

Slack, clock latencies, the reference pins of ``at_mean_arrival``, the place of
the port registers and the slew at the SRAM pins are judged only by a whole
run on the routed block. Release-10 was such a run, with the crossing bounds
of both modes named by their clocks. No layout has yet been built with the
present shift SDC, whose hold cut on the ``rst_n`` copies the shift hold repair
now also sees.
