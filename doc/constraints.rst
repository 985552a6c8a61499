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
of the forwarded clock at the block pins. They are timed against the clock pin
itself, on both edges, with ``-max 14.276`` (half period 16.276 less 2.0) and
``-min 2.0``. Setup is then checked from one edge to the opposite one, and hold
on the same edge.

With L_clk the insertion delay from the clock pin to a capture flop and L_data
the delay from a data pin to its capture flop, the slacks at the capture flop
are:

* setup: 2.0 + L_clk - L_data - t_setup - 0.652 - OCV
* hold: 2.0 + L_data - L_clk - t_hold - 0.05 - OCV

so the difference D = L_data - L_clk must lie inside a window set by the
capture flop. OCV is 5% of L_clk + L_data. We take L_clk at its limit of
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
at each flop is:

============  =====================  =====================
flop          ss                     ff
============  =====================  =====================
sdfrtn_1      -1.71 to +0.36 ns      -1.79 to +1.05 ns
sdfrtp_1      -1.90 to +0.41 ns      -1.90 to +1.01 ns
sdfxtp_1      -1.86 to +0.62 ns      -1.88 to +1.07 ns
============  =====================  =====================

A lane holds ``sdfrtn_1`` and ``sdfxtp_1`` flops, so its window is -1.71 to
+0.36 ns at ss and -1.79 to +1.05 ns at ff. Every limit comes from
``sdfrtn_1``, the setup at the upper end and the hold at the lower end.

We aim D at -0.7 ns at ss, near the middle of that window. The data spread of
1.0 ns over the 25 bits and the skew of 0.5 ns among the capture flops move D
by up to 0.75 ns either way, to between -1.45 and +0.05 ns. That leaves
0.31 ns on the setup side and 0.26 ns on the hold side at ss. At ff the aimed
D shrinks to about -0.3 ns while spread and skew keep their limits, so the
margins there are larger (0.62 and 0.73 ns).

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

Shift mode
----------

Every port is timed with 16 ns on input and 20 ns on output of the 40 ns
clock, from the mean clock arrival.

* Each chain's ``scan_in`` and ``scan_out`` are timed against the clock of
  its chain. A lane chain starts with falling-edge flops, and its head flop is
  about 2 mm from the north pins. Its ``scan_in`` is timed against the falling
  edge, which leaves 40 - 16 - 0.80 - 0.88 = 22.3 ns for that route (0.88 ns
  is the scan-input setup of ``sdfrtn_1`` at ss). Against the rising edge only
  2.3 ns would remain.
* Lane data and frame still reach the D pins of the capture flops, although
  nothing is captured while shifting. They are timed against the falling edge
  of their lane clock. The rising-edge capture flops then get half a cycle,
  20 - 16 - 0.80 = 3.2 ns less 0.46 to 0.67 ns of setup, and the falling-edge
  flops, which need 0.72 ns, get a whole cycle. Hold on these paths is the
  pin-to-flop delay itself, since both sides count from the mean arrival.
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

Slack, clock latencies, the reference pins of ``at_mean_arrival``, the place of
the port registers and the slew at the SRAM pins are judged only by a whole
run on the routed block, and have not been run yet.
