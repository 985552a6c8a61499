Feedback controller: design review
==================================

The architecture plan was reviewed against the requirements before design work
started. The review worked concrete cases through the plan step by step: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself. Its
budgets were computed again from the data. Only faults that could be shown with
a failing case were kept, and each was fixed in the plan before the
specification was written. A second reading of the plan found four more cases,
which *Feedback controller: specification* now settles.

Any later change to the architecture gets the same review, and its findings are
added here.

Each row gives the failing case, its severity, the fix and the test or run that
covers it. A high severity marks a fault that breaks the function or the
layout in use, a medium one a fault that shows only under a lane fault, a reset
or a corner, or as a missed target, and a low one a cost or an inconsistency.
The status gives what has run in release-10, the closing run of release 1.1
(commit 599a917), as recorded in *Feedback controller: verification*, with
earlier runs named where they explain a change. Every bench run named below
passed in release-10. The rows of section Area restructure give what has run on
the restructured RTL, which release-18, the closing run of release 1.2 (commit
92bf743), took to SIGNOFF PASS with every bench run passing.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 22 18 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The lags paired y[n] with x[n-k], which puts the forward path of the
       repeater into the correlation. With no feedback at all and a forward
       delay of 6 samples (y[n] = g x[n-6]), R[6] is large in every update, so
       the margin check fires every time and the band walks to 63.
     - high
     - R[k] is the sum of x[n] conj(y[n-k]). y is read from word 256 + n - k
       and passes down the delay line.
     - ``+test=feedback``, with a known feedback delay and a different forward
       delay: R peaks at the feedback lag and matches the model.
     - ``test=feedback`` passes. Every checked window matches the model.
   * - 2
     - The alarm compared single-segment bins with an older mean. An LTE-like
       carrier fills 19 of 32 bins at 1.68 times the mean, and the power of one
       bin in one segment is exponentially distributed, so at a ratio of 8
       about 73% of updates raise an alarm with no ringing. A 10 dB step in
       traffic alarms the whole band.
     - high
     - The alarm compares the eight-segment bin sum, as the last segment leaves
       the FFT, with ``ALARM_RATIO`` times the mean of this snapshot (Q, the
       output-tap power over 256 samples, by Parseval). The path to
       ``gain_atten`` stays at five cycles.
     - ``+test=noise_tone``: noise-like traffic at the reset ratio raises no
       alarm over many updates, and a tone does. Assertion in
       ``feedback_controller``: the attenuation register follows the alarm five
       cycles after its bin.
     - ``test=noise_tone`` passes. The path is asserted in two parts, in
       ``power_spectrum`` (bin to alarm, four cycles) and ``gain_controller``
       (alarm to attenuation, one cycle), and not in ``feedback_controller``.
   * - 3
     - The margin check compared the averaged correlation energy with the
       output-tap power of one snapshot. A 10 dB drop in level cuts P at once
       while the averaged R follows slowly, so the check stays violated for
       about 8 updates and the band backs off 4 dB with the coupling unchanged.
     - high
     - The tap powers are averaged with the same weight as R (``PX_AVGb``,
       ``PY_AVGb``). Row 18 changes the normalisation as well.
     - ``+test=level_step``: a 10 dB level step with unchanged coupling gives
       no back-off.
     - ``test=level_step`` passes.
   * - 4
     - The history and spectrum SRAMs are not reset. Update 1 after ``rst_n``
       blends R into power-up contents (unknown in simulation, random or all
       ones in gate-level runs), E is meaningless for tens of updates, every
       band backs off, and ``gain_atten`` goes unknown in a four-state run.
     - high
     - A primed bit per band, cleared by ``rst_n``. The first complete
       evaluation loads the averages directly and takes no margin action (the
       alarm acts, see row 21).
     - ``+test=resets`` checks updates 1 and 2 after each reset. Gate-level
       bench runs from random and all-ones SRAM contents. The four-state Icarus
       run shows no unknown control output after reset.
     - ``test=resets`` passes. In release-10 every bench run passes on the
       synthesized and on the final netlist from three random starts and from
       all ones. The four-state run passes on the RTL and on the synthesized
       netlist, over 2,000 cycles that end before the first update.
   * - 5
     - Sums overflow at full scale. A coherent tone of radius 2047 in both taps
       gives abs(R) = 9.4e8 at every lag, so E = 2.8e19, above 2^64 (1.8e19). A
       64-bit E wraps and the strongest coupling passes the check. The
       eight-segment bin sum of the same tone (3.4e10) wraps a 32-bit word.
     - high
     - E is held exact in 68 bits. Bin sums are 37 bits and are stored as
       S/16, saturated at 2^32 - 1. Every average is computed one bit wider and
       stays between its old and new values.
     - ``+test=full_scale``: back-off and alarm occur, and every value matches
       the model.
     - ``test=full_scale`` passes.
   * - 6
     - Snapshot 3 had no legal place. Snapshots 0 to 2 with their channels reach
       x = 2,169 to 2,229 um. Snapshot 3 on the east edge above the keep-out
       would cover x = 2,077 to 2,760 um and y = 345 to 762 um, overlapping
       snapshot 2, with its right-edge and bottom pins facing the die edge and
       the routing blockage of the keep-out.
     - high
     - Snapshot 3 moves to the east end of the north row, which then ends at
       2,422 um of 2,760 um. Every macro edge with pins gets a channel.
     - ``tests/check_floorplan.py`` in CI (no overlap, keep-out empty,
       orientations, pin sides) and global route without overflow.
     - ``tests/check_floorplan.py`` passes in CI and in release-10. Global
       route of release-10 ends with no overflow, and sign-off's macro and
       placement checks pass.
   * - 7
     - ``presetn`` in mid-transfer. The core synchronizer has already seen the
       request when ``presetn`` clears the address and data registers of the
       bridge 0.3 ns before the core samples them, so the core can write partly
       cleared data, possibly to another register.
     - medium
     - The request payload is held in ``pclk`` registers without reset, stable
       while the core can still see the request. After a reset each side waits
       for the handshake of the other to be idle. A cut write takes effect
       whole or not at all.
     - ``+test=apb_reset`` asserts ``presetn`` in every cycle of a write and a
       read: the register holds either the old or the whole new value.
     - ``test=apb_reset`` passes, with ``presetn`` in each of 13 cycles of a
       write and of a read.
   * - 8
     - A lane pause shorter than the timeout. Lane 2 stops for 100 core cycles
       after 150 samples. Its FIFO runs empty, the timeout does not fire, and
       the snapshot joins two stretches of signal, which can raise a false
       alarm.
     - medium
     - A capturing band whose FIFO stays empty for more than ``GAP_LIMIT`` = 8
       core cycles goes back to armed and starts again at the next frame mark.
       A band that has not captured by ``CAPTURE_TIMEOUT`` is skipped and sets
       ``STATUS.skipped``.
     - ``+test=lane_faults``: after a pause mid-capture the capture restarts
       and the snapshot matches the consecutive samples of the model. A stopped
       lane is skipped and flagged.
     - ``test=lane_faults`` passes.
   * - 9
     - The lane window was derived with the setup time of a plain flop. The
       capture flops are scan flops, and ``sdfrtn_1`` needs 0.70 to 0.76 ns of
       setup at ss, so L_data - L_clk must lie between about -1.77 and
       +0.39 ns rather than -1.6 and +0.9 ns. Aiming at -0.3 ns, a slow bit on
       an early flop misses setup by 0.06 ns.
     - medium
     - The window is derived from the Liberty of the flops actually used, at ss
       and ff. L_data - L_clk is aimed at about -0.7 ns at ss, which leaves
       about 0.3 ns on each side with 1.0 ns of data spread and 0.5 ns of
       skew.
     - Signoff timing items (setup and hold on ``lane_data`` and
       ``lane_frame`` at ss and ff) and the per-lane report of data spread and
       capture-flop skew.
     - In release-10 the per-lane report on the routed database, with
       sign-off's parasitics, gives at most 0.39 ns of data spread, 0.30 ns of
       skew and 1.81 ns of insertion (lane 3 at ss), and setup slack of 1.15 to
       1.73 ns at ss on every lane and edge. The shift hold buffers of
       route-trunk had cut the setup to +0.09 ns (row 11).
   * - 10
     - The engine needed about 9,200 cycles against the required 10,400
       (139 us), because the FFT was counted at 800 cycles instead of about
       1,000. Update counts (``RELEASE_COUNT``, ``AVG_SHIFT``) would then run
       about 12% fast against the time scale of the customer.
     - medium
     - ``UPDATE_PERIOD`` register with reset value 28,800/``MAC_COUNT`` +
       3,200 (10,400 at four MACs). The engine waits for the period. The goal
       is update cycles at most that value.
     - ``+test=workload`` prints ``FIGURE update_cycles`` and ``FIGURE
       mac_count``, checked by the goal ``update_period_excess_cycles``.
     - ``test=workload`` passes and prints 17,600 cycles at ``MAC_COUNT`` 2.
       The goal passes in release-10 (0 cycles over).
   * - 11
     - In ``shift`` the lane pins had a minimum input delay of 0 from the mean
       clock arrival. The hold repair that this minimum called for moved the
       lane data about 1.15 ns later at ss, and the functional lane setup
       slack fell from +1.23 ns (route-stock) to +0.08 ns (release-2). The
       lane data are not sampled in shift, and the lane window is not tied to
       a mode.
     - medium
     - In ``shift`` the lane pins keep the lane window against the pin on both
       edges of the 40 ns clock (2.0 to 18.0 ns), in the locked limits and the
       shift SDC. The separate hold repair of the lane pins is gone.
     - Signoff setup and hold on ``lane_data`` and ``lane_frame`` in both
       modes at ss and ff, and the per-lane report with setup and hold slack
       per lane and edge.
     - In release-10 the lane setup slack is 1.15 to 1.73 ns at ss and the hold
       slack 1.47 to 1.63 ns at ff on every lane and edge in both modes, from
       the per-lane report on the routed database.

Lesser concerns
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 22 18 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 12
     - At ``MAC_COUNT`` = 2 the interval is about 16,400 cycles, above a fixed
       goal of 10,400.
     - low
     - The goal follows the formula of the requirements, 28,800/``MAC_COUNT`` +
       3,200 (17,600 at two MACs).
     - ``+test=workload`` with the goal ``update_period_excess_cycles``.
     - As row 10, with the period at 17,600.
   * - 13
     - P was summed over 225 samples but defined over 256.
     - low
     - Px and Py are defined over the 225 samples of lag 0 (n = 31 to 255).
       Q for the alarm is defined over all 256.
     - ``+test=feedback`` and ``+test=level_step`` compare ``PX_AVGb`` and
       ``PY_AVGb`` with the model.
     - Both pass. Every run compares ``PX_AVGb`` and ``PY_AVGb`` after each
       evaluation.
   * - 14
     - The test enable of the clock gates came from ``test_mode`` in one place
       and from ``scan_en`` in another.
     - low
     - ``scan_en`` drives the test enable of every ``clock_gate``.
     - Scan shift simulation through every chain, with the gated units
       disabled.
     - The scan shift run passes through all 13 chains of the final netlist
       of release-10.
   * - 15
     - In ``shift`` the falling-edge head flop of a lane chain is about 2 mm
       from its scan pin on the north edge, which leaves about 2.3 ns for the
       path.
     - low
     - The ``scan_in`` of each lane chain is timed against the falling edge of
       its lane clock in ``shift``.
     - Signoff timing items in ``shift`` (setup on ``scan_in[3:0]``).
     - Sign-off timing passes in ``shift`` at every corner in release-10
       (worst setup +1.15 ns at ss).
   * - 16
     - The spectrum SRAM can't take the two read-modify-writes per cycle that
       the last FFT stage would need.
     - low
     - The bin sums live in flops, and the SRAM is written once per update.
     - ``+test=noise_tone`` and ``+test=full_scale`` compare the ``SPECTRUM``
       window with the model.
     - Both pass.
   * - 17
     - With 6 MACs the passes are partly empty (5,400 cycles instead of 4,800
       for the correlation).
     - low
     - ``MAC_COUNT`` is 2, 4 or 8, divisors of 32, so every pass fills every
       MAC.
     - ``+test=workload`` at the value in ``fc_pkg`` (``FIGURE mac_count``).
     - ``test=workload`` passes at ``MAC_COUNT`` 2.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 22 18 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 18
     - The margin check compared a fourth-order quantity (E, the sum of
       abs(R)^2) with a second-order one (P), so its decision depended on the
       signal level. With feedback at -40 dB and abs(y) = 100, E/P is 225, and
       10 dB louder it is 2,250, so one ``MARGIN`` means a different loop gain
       at every level.
     - high
     - E is normalised by both tap powers: a violation is E x 2^16 >
       ``MARGIN`` x PXavg x PYavg, compared exactly. The ratio estimates the
       square of the loop gain at any level. The reset value is 0x8000 (1/2),
       above the estimate's noise floor on plain traffic.
     - ``+test=level_step`` over a wide range of levels with one ``MARGIN``.
     - ``test=level_step`` passes. The reset ``MARGIN`` has since become
       0x8000 (*Feedback controller: specification*, section Margin check).
   * - 19
     - An update start that came due while the engine was busy let a new
       capture overwrite snapshots that the engine was still reading. At the
       reset values, a capture that ends just before ``CAPTURE_TIMEOUT``
       (2,048 cycles) after a lane pause keeps the engine busy until about
       2,048 + 7,520 + 1,120 = 10,688 cycles, past the 10,400-cycle period. A
       short programmed ``UPDATE_PERIOD`` does the same.
     - high
     - A due start waits until the engine is idle, the next period is counted
       from the start actually made, and ``STATUS.overrun`` is set.
     - ``+test=overrun``.
     - ``test=overrun`` passes.
   * - 20
     - A core reset during an APB read could return cleared data without
       ``pslverr``. The acknowledge is already in the first synchronizer flop
       of the bridge when ``rst_n`` clears the read data in the core, so the
       transfer completes normally with zeros.
     - medium
     - The response registers of the core have no reset and hold their value
       until the request falls. A transfer that the core has acknowledged
       completes normally, a read with the value read before the reset. Any
       other transfer cut by ``rst_n`` completes with ``pslverr``.
     - ``+test=apb_reset`` sweeps ``rst_n`` through every cycle of a transfer.
     - ``test=apb_reset`` passes, with ``rst_n`` in each of 13 cycles of a read
       and of a write.
   * - 21
     - The primed bit suppressed every action, so a valid ringing alarm was
       ignored in the first update after reset. If software has written
       ``ATTENb`` during the first period, ringing then goes unanswered for a
       whole update (about 139 us), and the update counts as clean toward the
       release.
     - medium
     - The primed bit controls only the averages and the margin action. The
       alarm acts from the first complete snapshot.
     - ``+test=noise_tone`` with a tone in update 1 after reset.
     - ``test=noise_tone`` passes. The tone in band 2 backs it off in update 0.

Area restructure
----------------

The restructure of the ringing detector for area (*Feedback controller:
specification*, section Ringing detector) was read before its RTL was written,
with only the requirements and the specification with the plan in hand. The
reading walked the plan's schedule with a cycle model of the interleaved stages
3 and 4, the banks and the load timing over 200 random segments and full scale:
every bin matched a plain stage-by-stage FFT, no bank was written twice in a
cycle and no word was read while its write was in flight. These rows are what
it found, with the decision taken for the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 22 18 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 22
     - The plan formed ALARM_RATIO x Q once per band, by an 8-step shift-add
       started at cycle 37 of segment 7. A write of ``ALARM_RATIO`` from 0xFF
       to 0x40 at cycle 60 of segment 7 would then leave bin 5 (compared at
       cycle 123, 16 S = 6.25 Q) raising the alarm, where the present design
       compares against the new ratio.
     - medium
     - The threshold product stays as it is, registered every cycle from the
       current ``ALARM_RATIO``. The serial product is dropped, at a cost of
       about 1,470 cells.
     - The ``power_spectrum`` alarm assertion compares against the threshold
       register of the compare cycle.
     - Every bench run passes with the alarm assertion on the two-bank RTL
       (two-bank detector run, *Feedback controller: verification*).
   * - 23
     - The plan's single ring of 32 bin sums made the spectrum write-back
       follow the arrival order of the bins (0, 16, 8, 24, 1, ...). An
       ``AVG_SHIFT`` write after the third bin written back would then reach
       bins 1 and 2 with the new shift and bin 16 with the old one, and a
       window read early in the write-back would see word 64b + 16 already
       new.
     - medium
     - The bin sums are four sub-rings of eight (bins 0 to 7, 8 to 15, 16 to
       23, 24 to 31). Each bin goes to the head of its own sub-ring, so each
       is in ascending order, and the write-back reads them in turn, in the
       present order and with the present three port cycles per bin.
     - ``+test=noise_tone`` and ``+test=full_scale`` compare the ``SPECTRUM``
       window with the model.
     - ``test=noise_tone`` and ``test=full_scale`` pass on the two-bank RTL.
   * - 24
     - The cell counts did not add up: the trial synthesis gave 40,862 cells
       for ``fft32`` and ``power_spectrum``, a synthesis with logic
       optimization 20,380. If the difference were the assertions, cells
       would serve no function.
     - medium
     - The difference is the mapping, measured per unit in the
       area-recovery record. The flow's ABC mapped every path for the least
       delay, and a separate synthesis against a required time gave the lower
       count. The assertions do not reach the netlist: adding six of them left
       the synthesized netlist unchanged (run record crossing-assertions).
     - The per-unit table of the area-recovery record.
     - The flow's synthesis of release-10 gave the detector 40,539 cells,
       mapped against 11.0 ns 35,454, and with the restructure 27,168.
   * - 25
     - The stall rule read "no butterfly of stage s + 1 until every
       butterfly of stage s is written back". Stage-4 butterfly 0 issues in
       slot 5 while the stage-3 butterflies of slots 2 to 4 are in flight, so
       a check stage by stage would fire in every segment.
     - low
     - The rule is stated per word: no butterfly reads a word whose write is
       in flight. The ``fft32`` assertion was already per word.
     - The ``fft32`` read-after-write assertion in every bench run.
     - Every bench run passes with the per-word assertion on the two-bank
       RTL.
   * - 26
     - The new control flops had no stated reset. With ``rst_n`` rising while
       bin 31 sits in the hold register with its last flag, a stale bin could
       be compared and raise a ``gain_strobe`` with no update running.
     - low
     - Every new control flop is reset (interleave step, hold flags, sub-ring
       select); data flops are not.
     - ``+test=resets`` and the four-state run.
     - ``test=resets`` and the four-state run pass on the two-bank RTL.
   * - 27
     - The savings were overstated: 2,160 fewer multiplexer bits save about
       1,600 cells rather than 1,900, and the 36-bit selection in front of the
       squarers was not counted.
     - low
     - The figures are the synthesized counts.
     - Synthesis per unit.
     - ``fft32`` from 11,002 to 8,572 cells and ``power_spectrum`` from 9,378
       to 6,877, each module synthesized alone with ABC onto the ss Liberty
       before and after.
   * - 28
     - Each of the 1,184 bin-sum flops and 1,152 store flops needs a hold
       path, which the plan did not count. A clock gate on the sub-rings could
       remove about 1,184 of them.
     - low
     - Not taken: a new gated clock would need its own place in the clock
       trees, whose skew targets are met by a designed trunk and a routed
       ECO.
     - \-
     - Open, as a cost.
   * - 29
     - Stage 0 could start at segment cycle 33 instead of 36: a butterfly
       issued at 33 first writes at 36, and every stage-0 read still comes at
       least three cycles after its load.
     - low
     - Not taken: the cycle budget holds without it, and the segment schedule
       stays as planned.
     - \-
     - Open, as an option.
