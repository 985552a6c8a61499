Feedback controller: verification
=================================

The function of the block is judged against a bit-exact reference model. The
model takes the 256-sample windows of each band and the register values, and
computes every figure that software or the gain port can see after an update.
A generator turns it into eleven committed cases, and one top-level testbench
plays each case on the four lanes, then checks the registers, the windows and
the gain port against it. A twelfth run of the same testbench plays no case.
It aims APB transfers at single engine cycles, to check the meetings of
software and engine that the interface defines. Assertions in the RTL watch the
internal pipeline rules and the clock-domain crossings, which the ports can't
show. The sign-off tool runs the testbench, measures
its coverage and draws mutants against it. Our own checks add a four-state run,
a scan shift simulation, the floorplan check, bench runs at the other
``MAC_COUNT`` sizes and proofs of the two update counters.

Every figure below names the run that made it. The runs are listed at the end.

Reference model
---------------

``model/fc_model.py`` follows *Feedback controller: specification* step by
step, in Python integers, so no width is assumed anywhere. For each evaluated
band it computes:

* R[k] for k = 0..31 over n = 31..255, with its running average and the last
  value, as stored in ``HISTORY_AVG`` and ``HISTORY_LAST``,
* Px and Py over the 225 samples of lag 0, and their averages ``PX_AVGb`` and
  ``PY_AVGb``,
* E from the averaged R, and the exact margin compare against ``MARGIN``,
* the 32-point fixed-point FFT of the eight segments with the specified
  twiddles, rounding and butterfly order, the bin sums S[k], Q and the alarm,
* the spectrum words S[k]/16 saturated at 2^32 - 1 and their averages,
* the gain decision (back-off, release count, attenuation) and the primed bit.

The widths of the specification are asserted in the model, not trusted: every
average must fit 32 bits signed, E must stay below 2^68 and every FFT word
within 18 bits. History and spectrum words start undefined, because the SRAMs
are not reset. A core reset clears the band state and keeps the memories, and a
reset in the middle of an update marks every memory word undefined until the
band's next evaluation rewrites it.

The self-test (``python3 model/fc_model.py --self-test``) compares the model
with independent arithmetic. Results of the self-test run on commit c5f4686:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - check
     - against
     - result
   * - FFT
     - floating-point DFT, with a bound per word on the rounding of five
       stages, over 247 segments (constants, tones, random samples and
       full-scale random signs)
     - worst error 0.925 of the bound
   * - correlation
     - direct complex sum, 6 windows, 192 lags
     - 0 lags differ, all below 2^31
   * - Parseval
     - sum of S[k] against 32 Q, 20 windows
     - worst 0.035 of the bound
   * - full scale
     - constant -2048 - 2048j on both taps, two updates
     - E = 0x62e08000000000000, bin 0 saturated, alarm in both updates,
       violation only once primed

Cases
-----

``model/make_cases.py`` writes ``tests/cases/<test>/`` from fixed seeds. Each
case has ``setup.hex`` (register values and the control word of each update:
bands withheld, core reset before or during the update), ``windows.hex`` (the
256 samples of every band and update) and ``expect.hex`` (per band and update
the attenuation and flags, the 192 window words, the power averages, Px, Py, Q,
E and the clean count). Every file starts with a line that marks it as
generated. The generator refuses a case in which a checked word would depend on
the power-up contents of an SRAM.

Traffic is band-limited complex noise filling 19 of the 32 bins, passed through
a repeater model with forward delay f and feedback delay d. Each case also
checks that it shows what it is meant to show, and the generator exits with 1
when it doesn't. For example the feedback case requires the correlation peak at
lag d in every update with -2 dB coupling, and the lanes case requires every sample bit to
toggle and a swap of the taps to be visible at the peak lag. The case
parameters are in the generator's own description.

We regenerated the cases of commit c5f4686 in a scratch copy. Every intent
check passed, and the 11 folders (1.29 MB) are identical to the committed ones.
The table gives per band one letter per update (``.`` hold, ``r`` release,
``V`` margin back-off, ``A`` alarm back-off, ``B`` both, ``s`` skipped, ``x``
core reset during the update) and the attenuation before and after the case.

.. list-table::
   :header-rows: 1

   * - case
     - U
     - period
     - band 0
     - band 1
     - band 2
     - band 3
   * - workload
     - 5
     - 17,600
     - ``.....`` 32>32
     - ``.....`` 32>32
     - ``.VVVV`` 32>36
     - ``AAAAA`` 32>37
   * - lanes
     - 3
     - 17,000
     - ``.VV`` 63>63
     - ``.VV`` 63>63
     - ``.VV`` 63>63
     - ``.VV`` 63>63
   * - feedback
     - 7
     - 17,000
     - ``.VVV.r.`` 10>12
     - ``.VVVV.r`` 10>13
     - ``.VVVV.r`` 10>13
     - ``.r.r.V.`` 10>9
   * - noise_tone
     - 9
     - 17,000
     - ``.......r.`` 30>29
     - ``......AAA`` 30>33
     - ``A.......r`` 30>30
     - ``.....AAAA`` 30>34
   * - level_step
     - 6
     - 17,000
     - ``......`` 20>20
     - ``......`` 20>20
     - ``.VVVVV`` 20>25
     - ``.VVVVV`` 20>25
   * - full_scale
     - 4
     - 17,000
     - ``ABBB`` 61>63
     - ``ABBB`` 61>63
     - ``ABBB`` 61>63
     - ``.VVV`` 61>63
   * - apb
     - 3
     - 17,000
     - ``.r.`` 5>4
     - ``.r.`` 20>19
     - ``.r.`` 40>39
     - ``.r.`` 63>62
   * - apb_reset
     - 5
     - 17,000
     - ``rrrrr`` 63>61
     - ``rrrrr`` 63>61
     - ``rrrrr`` 63>61
     - ``rrrrr`` 63>61
   * - resets
     - 7
     - 17,000
     - ``rrrrxrr`` 63>61
     - ``rrrrxrr`` 63>61
     - ``rrrrxrr`` 63>61
     - ``rrsrxrr`` 63>61
   * - lane_faults
     - 4
     - 17,000
     - ``rrrr`` 40>36
     - ``rrrr`` 40>36
     - ``rssr`` 40>38
     - ``rrsr`` 40>37
   * - overrun
     - 4
     - 10,560
     - ``rrrr`` 40>36
     - ``rrrr`` 40>36
     - ``rrrr`` 40>36
     - ``rrrr`` 40>36

The periods follow ``MAC_COUNT`` = 2 in ``fc_pkg``. The generator reads it from
there, so a change of ``MAC_COUNT`` needs the cases regenerated.

Testbench
---------

The testbench (``tb/``) was written from the specification and the interface
note, and it sees the block only through its ports. It has one top module and
include files, and selects its run with ``+test=``.

Infrastructure
~~~~~~~~~~~~~~

* Clocks: ``clk_core`` from ``+period_ns`` (13.333 ns), ``pclk`` at 40 ns.
  Each lane is one process that makes its own clock (32.552 ns, random phase)
  and center-aligned DDR data, the input tap a quarter period before the rising
  edge and the output tap a quarter period before the falling edge. Between
  windows a lane plays random filler without frame marks.
* APB master: one process serves every transfer, so that the transfer code
  exists once. Inputs change 1 ns after the rising ``pclk`` edge, and outputs
  are sampled at the falling edge. Transfers run back to back where the caller
  allows it.
* Case player: one loop owns the bus and picks the most urgent job each time
  (a reset that the case asks for, a poll of ``UPDATE_COUNT``, register checks
  after each evaluation, ``STATUS`` once per update, the run's own transfers,
  then window words). The lane windows of an update are started when a poll
  shows the update start.
* Gain monitor: judges every ``gain_strobe`` against the case, an ``ATTEN``
  write or a reset, in every core cycle.
* Random numbers come from a private generator, so that a run repeats exactly.
  Every run uses seed 1. A watchdog ends a run that stalls.
* A test can lengthen one low phase of ``pclk``. Every later edge moves with
  it, so the edge that takes a setup phase can be put in the middle of any
  core cycle. A lane can also play filler with a frame mark on every 32nd
  pair, so that its band captures in every update without a window request.

Checks common to every run
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both resets are held low for at least 200 ns at the start. The setup
  registers are written and read back.
* ``UPDATE_COUNT`` is polled at least every 200 core cycles and must step by
  exactly one between polls. At each update start ``BAND_STATE`` must hold the
  primed bits and flags that the model gives, and ``UPDATE_INTERVAL`` must lie
  within the bounds that the polls put on the two starts, never below the
  period, and equal to the period whenever the engine was clearly done before
  it.
* Every evaluated band gives exactly one strobe per update, and the attenuation
  at that strobe equals the model's. The attenuation never moves by more than
  one step at an engine strobe, never changes without a strobe and changes only
  on a rising ``clk_core`` edge. A skipped band gives no strobe.
* After each evaluation ``ATTENb``, ``PX_AVGb``, ``PY_AVGb`` and ``BAND_STATE``
  are read and compared with the model.
* ``STATUS`` is read once per update after the capture phase (skipped and
  alignment bits of this update, overrun of the previous one) and cleared by
  writing back what was read. A final read follows the last update.
* The 192 window words of a band (``HISTORY_AVG``, ``HISTORY_LAST``,
  ``SPECTRUM``) are read and compared, for all four bands in the first two
  updates after each reset and for two bands in turn later.
* During ``rst_n`` and just after it, ``gain_atten`` must be 63 in every band
  with no strobe. While ``presetn`` is low, ``pready``, ``pslverr`` and
  ``prdata`` must be 0. The gain port, ``pready`` and ``pslverr`` must never
  be unknown, ``pslverr`` never comes without ``pready``, and ``prdata`` is 0
  outside the ready cycle of a read.
* ``pready`` must come within 10 wait cycles. An ``ATTENb`` write gives exactly
  one strobe before its ``pready``, with the written value on ``gain_atten``,
  and a refused write gives none.

Runs
~~~~

The figures come from the bench run of ``signoff run --only design,bench`` on
commit c5f4686. The band and window columns count the checks of that run. Wall
time is the simulation alone, as Verilator reports it, and varies with the
load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 12 4 56 8 8 8

   * - run
     - U
     - what it adds to the common checks
     - band checks
     - windows
     - wall (s)
   * - ``workload``
     - 5
     - reset register values, ``UPDATE_PERIOD`` 17,600, traffic, -20 dB and -3 dB
       coupling and a tone. ``ID`` must report ``MAC_COUNT``. Prints ``FIGURE
       update_cycles`` (17,600) and ``FIGURE mac_count`` (2)
     - 20
     - 14
     - 1.72
   * - ``lanes``
     - 3
     - full-range random samples with x[n] = y[n - d]/2 + noise (d = 3, 9, 17,
       26), frame marks every 32 samples, alignment errors on sample 77 of lane 2
       and sample 0 of lane 3, stray output-tap marks just before and after a
       window that must not count. The peak lag of each checked window equals the
       model's
     - 12
     - 10
     - 1.40
   * - ``feedback``
     - 7
     - coupling of -2 dB at three (d, f) pairs that ends after update 2 or 3. The
       peak lags match the model (13, 4 and 31 while that coupling lasts). Band 3
       at -20 dB and a low level, with E just above the margin threshold in
       update 5 (``MARGIN`` 0x8001) and just below it in update 6, so that a
       small error in E changes a back-off
     - 28
     - 18
     - 2.06
   * - ``noise_tone``
     - 9
     - traffic alone raises no alarm. Tones on bin 4, on bin 29 in the first
       (unprimed) update, and between bins 25 and 26
     - 36
     - 22
     - 3.26
   * - ``level_step``
     - 6
     - coupling of -20 dB and -2 dB at peaks of 30 and 2,000, then 10 dB up or
       down. One ``MARGIN`` decides alike at every level
     - 24
     - 16
     - 2.79
   * - ``full_scale``
     - 4
     - constant -2048 - 2048j, crossed constants, a full-scale tone and
       full-scale random signs. Spectrum saturation, E above 2^66, back-off at 63
     - 16
     - 12
     - 2.10
   * - ``apb``
     - 3
     - reset values, ignored ``paddr[1:0]``, every read-write field with three
       patterns, ``pslverr`` on read-only registers, windows and unlisted
       offsets, write then read back to back, ``ATTEN`` strobes, all bands
       skipped with overrun (``STATUS`` 0x10F), period 0 acting as 1, ``STATUS``
       write-1-to-clear bit by bit. Then the case with every threshold off its
       reset value, and window reads during a write-back, which must show the old
       word, then the new one, never the old after the new
     - 12
     - 6
     - 1.38
   * - ``apb_reset``
     - 5
     - transfers during a long ``rst_n`` are refused and leave no trace.
       ``presetn`` in each of 13 ``pclk`` cycles of a write (landed in 11) and of
       a read. ``rst_n`` in each of 13 cycles of a read and of a write (3 of 13
       refused in each)
     - 20
     - 18
     - 2.66
   * - ``resets``
     - 7
     - core reset before update 2 with band 3 skipped, which stays unprimed.
       ``rst_n`` at ten points of a pair's way from a lane into the core, the
       last with ``presetn``. ``rst_n`` inside update 4, which is not checked.
       ``presetn`` alone during a read in update 1
     - 24
     - 23
     - 3.91
   * - ``lane_faults``
     - 4
     - in three updates one lane plays 120 samples with a mark, pauses 100 core
       cycles and then plays its window, so the capture restarts. Withheld bands
       rotate over no frame marks, a clock stopped from the start and a clock
       stopped at sample 100, each past the timeout
     - 16
     - 10
     - 1.25
   * - ``overrun``
     - 4
     - ``UPDATE_PERIOD`` 10,560, below the engine time. ``STATUS.overrun`` and
       intervals above the period. A window held back 798 cycles lengthens the
       interval by that much within 300 cycles (16,590 before, 17,430 after)
     - 16
     - 12
     - 1.54
   * - ``collisions``
     - 18
     - no case, so of the common checks only those of the gain port and the
       bus apply. Marked filler on lanes 0 and 1, none on lanes 2 and 3, so
       every update evaluates bands 0 and 1. ``ATTENb`` writes, a window read
       and a ``STATUS`` clear aimed at the cycle of the engine's own step or
       write, threshold writes during an update, and ``test_mode`` over a
       capture phase and at an ``rst_n`` release (section Meetings of software
       and engine)
     - 36
     - 0
     - 2.53

Together the eleven case runs made 224 band checks and read 161 full sets of
window words with no mismatch, in 22.5 s of simulation. The ``collisions`` row
comes from the collisions run, in which the twelve runs took 19.9 s together.
Its band checks are the 36 evaluations that it judges by their strobes. The
longest ``pready`` wait was 5 cycles in every run. The overrun run also bounds the engine time at
``MAC_COUNT`` = 2. With a period of 10,560 the interval is 16,590 cycles,
which includes the bench's delay in starting the lane windows after it sees
the start, against the reset period of 17,600.

Meetings of software and engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``collisions`` run checks each meeting on one register or word for which
the interface gives an outcome, in the exact core cycle of the meeting. Bands 2
and 3 never see a frame mark, so every capture phase ends at
``CAPTURE_TIMEOUT`` (900 cycles) and the engine keeps one schedule from the
update start. With ``UPDATE_PERIOD`` 9,700 the engine (about 9,470 cycles) is
idle before each start, so band 0's evaluation end moves by exactly the period
from one update to the next, and band 1's comes 3,661 cycles after it. Every
strobe of the run is judged in its predicted cycle, and ``UPDATE_INTERVAL`` must
equal the distance of band 0's evaluation ends. A missed aim therefore fails the
run, and so does an outcome that differs from the interface.

Cycles are counted in rising ``clk_core`` edges. The bench places the ``pclk``
edge that takes a setup phase half a core cycle before edge N, and measures at
the ports what that launch reaches:

* an ``ATTEN3`` write strobes in cycle N + 3 (band 3 is never evaluated here),
* a read sees the state of cycle N + 2. Three ``ATTENb`` reads at chosen
  distances before a release, which moves the attenuation, find this figure.

A read returns the state of its cycle, with the engine's writes of that cycle.
The bench therefore takes N + 2 as the cycle of every access but an ``ATTENb``
write, whose cycle is its strobe, and the cycle of an engine write or set as
the first cycle in which a read returns it.

The run prints one line per meeting, for example ``COLLISION
atten0_write cycle=44538 engine_step=44538``. The engine's step is predicted
from the update before, and the strobes of the other band in the same update
confirm the schedule.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - meeting
     - update
     - outcome checked
   * - ``ATTEN0`` write on band 0's release
     - 3
     - one strobe, with the written 20, and a release from 20 in update 4
   * - ``ATTEN1`` write on band 1's margin back-off (``MARGIN`` 0)
     - 5
     - one strobe, with the written 30, and no strobe at the evaluation end
   * - ``ATTEN1`` write on band 1's hold (``RELEASE_COUNT`` 2)
     - 7
     - one strobe, with the written 25. Band 1 holds again in update 8, so the
       write cleared its count
   * - read of ``SPECTRUM`` word 127 in the cycle of its write (band 1)
     - 3
     - the new word, not the word of update 2
   * - read of word 63 one cycle before its write (band 0)
     - 4
     - the old word
   * - read of word 127 one cycle after its write
     - 6
     - the new word
   * - write of 1 to the skip bits of bands 2 and 3 in the cycle in which they
       are set
     - 6
     - both bits stay set
   * - the same write one cycle later
     - 7
     - both bits clear

Word 64b + 63 of ``SPECTRUM`` (the average of bin 31) is the last word of the
spectrum write-back. The specification places the evaluation end, and so the
release, where that write-back is complete, and a read in the strobe cycle is
the first to see the new word. The cycle of the skip bits is found by the reads
themselves. Update 0 brackets it with back-to-back reads of ``STATUS`` across
the timeout, and updates 1 to 5 halve the bracket down to one cycle.

The interface also delays a window read that meets the engine's write by one
cycle. The delay can't be seen at ``pready``. At the launch phase of the run
the acknowledge of a window read reaches the ``pclk`` synchronizer 20 ns before
the edge that samples it, so one core cycle more moves no ``pclk`` edge. The
read's value is what the run checks. Without the hold, the memory model returns
the old word in that cycle, and the run fails on it.

Threshold writes during an update:

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - register, value
     - written
     - outcome checked
   * - ``MARGIN`` 0
     - after band 0's evaluation end (update 4)
     - band 0 released, band 1 backs off 1,070 cycles before its evaluation
       end, both back off in update 5
   * - ``ALARM_RATIO`` 0
     - during band 1's FFT, 400 cycles before its evaluation end (update 10)
     - band 1 backs off 131 cycles before its evaluation end, on the alarm of
       segment 7
   * - ``AVG_SHIFT`` 0
     - after band 0's evaluation end (update 7)
     - band 1's lag 31 and bins 28 to 31 equal their last values, its lag 0
       (written before) and band 0's bins 28 to 31 don't
   * - ``RELEASE_COUNT`` 3
     - after band 0's evaluation end (update 9)
     - band 1, with a count of 1, holds where 2 would release
   * - ``CAPTURE_TIMEOUT`` 1
     - 120 cycles before the timeout (update 11)
     - bands 2 and 3 skipped at once, bands 0 and 1 still captured, both
       evaluation ends 118 cycles early
   * - ``UPDATE_PERIOD`` 4,000
     - while band 1 is evaluated (update 12)
     - ``STATUS.overrun``, next start at the engine end (interval 9,366)
   * - ``UPDATE_PERIOD`` 4,000
     - 100 and 400 cycles after the engine end, with a period of 10,700
       (updates 13 and 14)
     - next starts 102 and 402 cycles after the engine end (intervals 9,468 and
       9,768), no overrun

Two checks of ``test_mode`` close the run. It is high from update 15's engine
end until update 16's captures are over, so that the snapshot memories are
deselected while they would be written. Bands 0 and 1 then correlate their
snapshots of update 15 again, and 8 ``HISTORY_LAST`` words of each band must
equal those of update 15. In update 17 band 0's words differ again. After the
last update, ``rst_n`` is released a quarter of a core cycle after an edge,
and a read of ``ID`` is launched at each distance from 0 to 16 cycles after
it. The first read that the core carries out comes 6 cycles after the release,
and 4 with ``test_mode`` high, which bypasses the two flops of the core's reset
synchronizer.

Each check of the run was seen to fail on a faulty scratch copy of the RTL,
running the ``collisions`` run alone:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - check
     - fault
     - first failing line
   * - ``ATTEN`` write on a release
     - ``gain_controller.sv`` line 239, the write loses to a release in the
       same cycle
     - ``ATTEN0 write of 20: gain_atten shows 59 at its strobe``
   * - ``ATTEN`` write on a back-off
     - the same line, the write loses to a back-off
     - ``ATTEN1 write of 30: gain_atten shows 61 at its strobe``
   * - count cleared by the write
     - line 246, a clean update counts ahead of the write's clear
     - ``update 8 band 1: attenuation 24 at its strobe, expected 25 (HOLD)``
   * - window read in the write cycle
     - ``register_file.sv`` line 184, no hold (conflict tied to 0)
     - ``update 3: band 1 last spectrum word read in the cycle of its write
       gave 0x01de2be9, new 0x0226a75a, old 0x01de2be9``
   * - ``STATUS`` clear in the set cycle
     - line 158, the clear wins over the set
     - ``update 6: write of 1 to the skip bits in the cycle in which the engine
       sets them: STATUS 0x000, expected 0x00c``
   * - ``MARGIN`` when used
     - ``gain_controller.sv`` line 166, ``MARGIN`` taken at the update start
     - ``update 4 band 1: attenuation 58 at its strobe, expected 60 (BACKOFF)``
   * - ``ALARM_RATIO`` when used
     - ``power_spectrum.sv`` line 124, the ratio taken at the FFT start
     - ``update 10 band 1: attenuation 24 at its strobe, expected 26
       (BACKOFF)``
   * - ``AVG_SHIFT`` when used
     - ``correlator.sv`` line 288, the shift taken at the correlation start
     - ``update 7, lag 31 after AVG_SHIFT 0: band 1 R[31] real average
       0xff4df04f, latest 0xfa6f767f, expected equal``
   * - ``RELEASE_COUNT`` when used
     - ``gain_controller.sv`` line 208, the count taken at the update start
     - ``update 9 band 1: attenuation 24 at its strobe, expected 25 (HOLD)``
   * - ``CAPTURE_TIMEOUT`` when used
     - ``update_sequencer.sv`` line 72, the timeout taken at the update start
     - ``CAPTURE_TIMEOUT written 120 cycles before the timeout: evaluation end
       0 cycles early, expected 112 to 120``
   * - ``UPDATE_PERIOD`` in every cycle
     - line 47, the period taken at the update start
     - ``update 12: STATUS 0x00c after the engine, expected 0x10c``
   * - memories deselected in ``test_mode``
     - ``sram_512x32.sv`` line 23, chip select without ``test_mode``
     - ``update 16: band 0 HISTORY_LAST changed in 8 of 8 words, the snapshot
       must be the one before test_mode``
   * - reset bypass in ``test_mode``
     - ``reset_sync.sv`` line 23, the output always from the synchronizer
     - ``test_mode must bypass the core's two-flop reset synchronizer: first
       read 6 cycles after rst_n, 6 in test_mode``

Assertions
----------

The RTL holds twenty concurrent assertions. Each is disabled while the reset
of its own clock domain is asserted, which is ``rst_n`` through its synchronizer
for the core and the lanes and ``presetn`` for the ``pclk`` side of the APB
bridge. Every bench run passes with them enabled (crossing-assertions,
two-bank detector and collisions runs).

======================  ===============================================================
module                  rule
======================  ===============================================================
``fft32``               no butterfly reads a word whose load or write-back is still in
                        the pipeline (the read rule of the schedule)
``fft32``               the two words of every issued butterfly lie in different banks
``fft32``               every write goes into the bank of its word, so no bank takes two
                        words in one cycle
``fft32``               no two stage-4 butterflies issue in adjacent cycles
``fft32``               no stage-4 butterfly is written back into the store
``power_spectrum``      the alarm register equals, three cycles after a bin i0 of segment
                        7 is in FFT output register 0 and four cycles after a bin i1 is in
                        output register 1, the compare of that bin's power plus its
                        sub-ring head against the threshold
``power_spectrum``      the squarers never take a held bin in the same cycle as another
                        bin or a loaded sample
``gain_controller``     an alarm raises the band's attenuation in the next cycle,
                        unless it is at 63, the band has already stepped or an
                        ``ATTEN`` write wins
``gain_controller``     a margin check starts only while the previous one is idle
``snapshot_store``      the correlator and the FFT never read port 1 of the same
                        snapshot in one cycle
``update_sequencer``    the correlator and the FFT never work on the same band
``correlator``          a pass ends only after the write-back of the previous pass
``correlator``          a correlation starts only while the correlator is idle
``energy_accumulator``  no square is loaded while the accumulator is busy
``async_fifo``          the write pointer changes by at most one bit per lane edge, and
                        its decoded value by 0 or 1
``async_fifo``          the read pointer changes by at most one bit per core edge, and
                        its decoded value by 0 or 1
``async_fifo``          a push writes only an entry that the reader has taken, by the
                        read pointer on the lane's second synchronizer flops
``async_fifo``          a pop reads only an entry whose write pointer is already on the
                        core's second synchronizer flops, with at most 8 words in flight
``apb_bridge``          the request payload is unchanged across every ``pclk`` edge while
                        the request is raised
``apb_bridge``          the response registers are unchanged across every core edge
                        while the acknowledge is raised
======================  ===============================================================

The path of at most five cycles from a bin to ``gain_atten`` is covered by the
``power_spectrum`` and ``gain_controller`` assertions together. There is no
assertion in ``feedback_controller`` itself.

The four assertions of ``fft32`` on the banks and on stage 4, and the two of
``power_spectrum``, were each seen to fail in the ``workload`` run on a faulty
scratch copy of the RTL (two-bank detector run):

===============================  ===============================================
assertion                        fault
===============================  ===============================================
words in different banks         i1 of stage 1 formed as i0 OR 3 instead of
                                 i0 + 2 (words 0 and 3 in butterfly 0)
write into the bank of its word  the index of output register 1 with bit 1
                                 inverted, so both words of a write-back lie in
                                 one bank
stage 4 not in adjacent cycles   the four gaps of the interleave closed
                                 (butterflies 6, 14, 7 and 15 in slots 28 to 31)
stage 4 not written back         the write flag of the operand register set for
                                 stage 4 as well
alarm after its bin              the compare reads the tail of the wrong sub-ring
                                 (select bit 0 inverted)
squarers take one value          the load pipeline one cycle shorter, so the
                                 first sample of a segment meets the held bin 31
                                 of the segment before
===============================  ===============================================

The six on the crossings back the bounds of *Feedback controller: constraints*
(section Crossings). Each was seen to fail on a faulty scratch copy of the RTL.
Two of those faults, a FIFO word read one core cycle early and a response
written a core cycle after the acknowledge, pass every data check of the bench,
so only the assertions catch them. No run brings a lane FIFO near full, so the
push check has been met only far from full.

Sign-off checks of the function
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - check
     - judges
     - state
   * - design
     - ``design.json``, its files, clocks and resets, and the bench rules (runs,
       no parameter overrides, no reach into the design, no DPI, no file writes)
     - passed, 14 of 14 items (release-19)
   * - bench
     - every run ends with ``BENCH PASS``, every clock and reset applied as
       ``design.json`` states
     - passed, 20 of 20 items, 12 runs (release-19); release-18: 19 of 19
       items, 11 runs
   * - coverage
     - 90% of lines and branches over all runs
     - passed, 3 of 3 items, 99.9% of lines (921 of 922) and 99.7% of branches
       (393 of 394) (release-19); release-18: 921 of 922 and 392 of 394;
       release-10: 888 of 889 and 362 of 364
   * - mutants
     - 26 of 30 mutants caught, and 14 of 20 in control logic
     - passed, 29 of 30 and 16 of 20 (release-19); release-18: 29 of 30 and
       15 of 20; release-10: 29 of 30 and 16 of 20
   * - gatesim
     - every run on the synthesized and on the final netlist, from random and
       all-ones starts
     - passed, 24 of 24 items: all 12 runs on both netlists, each from three
       random starts and all ones (release-19)

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - check
     - content
     - state
   * - four-state run (``tests/four_state/``)
     - Icarus, control outputs checked for X and Z at every falling ``clk_core``
       and ``pclk`` edge over 2,000 core cycles after a 160 ns reset, with two
       APB reads (``ID``, ``ATTEN0``)
     - passes on the RTL and on the synthesized netlist (release-19)
   * - scan shift (``tests/scan_shift/``)
     - chains traced from ``scan_in`` to ``scan_out`` with their clocks and
       order, then length + 16 pseudo-random bits shifted through all 13 chains
       at once under Icarus, with ``scan_en`` and ``test_mode`` at 1
     - passes through all 13 chains of the final netlist, the 168 spare flops
       left out (release-19)
   * - floorplan check (``tests/check_floorplan.py``)
     - macros, keep-out, pins, orientations, scan flops and chains, and the
       spare groups, their share of the area, ties, open outputs and flags, on
       the placed database
     - runs in CI; passes on the placed database of release-19
   * - lane report (``make lane-report``)
     - data spread, capture-flop skew, insertion and window slacks of each
       lane at ss and ff on the routed database
     - passes (release-19)
   * - ``clk_core`` tree report (``make clock-tree-report``)
     - insertion delay and skew of the core tree over every register and SRAM
       clock pin at ss
     - passes, skew 0.498 ns, insertion 3.154 ns (release-19)
   * - other sizes (``make bench-mac``)
     - the ``workload``, ``noise_tone`` and ``overrun`` runs at ``MAC_COUNT``
       4 and 8, on copies of the RTL with cases generated for each size
     - passes at both sizes, in CI (section Other MAC_COUNT sizes)
   * - counter proofs (``make formal-counters``)
     - SymbiYosys proofs of ``UPDATE_COUNT`` and ``UPDATE_INTERVAL`` on the
       update sequencer
     - all five tasks pass

The SDC sets no slew limit on the clock paths, so there is no own clock-slew
check. The sign-off clock check holds every clock pin to 150 ps at tt (134 ps
worst in release-19).

The scan shift of release-19 traced 468 flops in each lane chain (25 on the
falling edge, placed first), 68 in the ``pclk`` chain and 764 in each of the
eight core chains. The four-state run reads ``ID`` 0x46430102 on the RTL and
the synthesized netlist with no unknown control output. The floorplan check and
the clock reports fail on damaged copies of their inputs (``make
check-floorplan-fault``, ``make clock-reports-fault``), the floorplan check also
on a spare gate with an open input. The scan shift trace failed on the trial
build of release 1.3, before it left the spare flops out (run record
release-19).

Other MAC_COUNT sizes
---------------------

The sign-off bench may not override parameters, so it runs only the
``MAC_COUNT`` of ``fc_pkg`` (2). ``make bench-mac`` runs
``tests/mac_count/run_mac_count.py``, which copies the RTL files of
``design.json`` to ``build/mac_count/mac4/`` and ``mac8/`` with ``MAC_COUNT``
changed in the package, and builds the testbench on each copy with the Verilator
options of the sign-off bench build. The committed cases program
``UPDATE_PERIOD`` for ``MAC_COUNT`` = 2, and the ``workload`` run requires the
reset value, so each copy gets its own cases from ``model/make_cases.py``, which
reads the copied package. Only ``setup.hex`` differs from the committed cases.
The windows and the expected values are the same at every size.

Each copy plays the ``workload``, ``noise_tone`` and ``overrun`` runs. A run
passes when the bench exits normally and its last line before the simulator's
report is ``BENCH PASS``. The ``workload`` run must also print ``FIGURE
mac_count`` equal to the size and ``FIGURE update_cycles`` of at most
28,800/``MAC_COUNT`` + 3,200 (10,400 and 6,800 core cycles). A failed case
generation or build, a run that does not end within 300 s, and a missing figure
all fail the check. Both sizes take about 55 s with three threads, most of it in
the two Verilator builds.

The bench reads all 192 window words of four bands in the first two updates
after each reset and of two bands in later updates. At about 280 ns per read
that is close to 16,000 core cycles per update, which fits only the period of
17,600 at ``MAC_COUNT`` = 2. With that plan every run at 4 and 8 failed in
update 0 (``update 0 band 2: SPECTRUM word 31 read after the next write-back
could start, the bench fell behind``). The plan now follows ``MAC_COUNT``, and
at 2 it is the one above, with logs equal line for line to those before the
change.

=========  ===================================  ==================  ==============
size       bands checked per update             words per band      least margin
=========  ===================================  ==================  ==============
4          one, in turn                         192                 3,091 cycles
8          one, in turn, then one update        160: every history  181 cycles
           with none                            word and half the   (``full_scale``)
                                                spectrum bins
=========  ===================================  ==================  ==============

At 8 the reads of band 3 would run past the first read of band 0 in the next
update, hence the empty fifth update. A band's spectrum half (bins 0 to 15 or 16
to 31) alternates between bands and from one round to the next. The margin is
the least time between a read and its word's next write-back. It was measured
with temporary instrumentation in a scratch copy, so a slower APB read could
bring back the error. Both sizes pass the three runs (``update interval 10400 of
10400`` and ``6800 of 6800``), and ``full_scale`` passes at both as well. Of the
other runs, all pass at 4. At 8, ``lane_faults`` still falls behind, and
``apb_reset`` and ``resets`` fail because their reset sweeps do not fit the
shorter period (``update N started before the bench could reset the core ahead
of it``), so those three runs are not part of the target.

The surviving ``fft_free`` mutant (``~fft_busy`` stuck at 1) fails all three
runs at ``MAC_COUNT`` = 8, first with ``update 0 band 3: attenuation 32 after
evaluation, expected 33 (flags 0x0a1)`` in ``workload``, and it passes all three
at 4, whose logs equal those without it. A reset period of 28,800/``MAC_COUNT``
+ 3,300 in both the package and the model fails the interval limit (``update
interval 10500 above 10400``).

Proofs of the update counters
-----------------------------

``UPDATE_COUNT`` and ``UPDATE_INTERVAL`` are registers of ``update_sequencer``.
No bench run reaches 2^32 updates or an interval near 2^20 cycles, so both
behaviours are proved with SymbiYosys on the update sequencer alone (``make
formal-counters``, ``tests/formal/``). Yosys reads the RTL with ``read_slang``,
and a property module is bound into the sequencer. Its ports are free inputs,
apart from the assumptions below. The sequencer's own assertion is left out of
these proofs, because it holds only with the rest of the engine. Every task
must end in PASS, so an undecided proof, an unreached cover or a missing tool
fails the target. The five tasks take about 2 minutes, nearly all of it in
``interval_prove``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - task
     - method
     - content
   * - ``count_prove``
     - k-induction, depth 2, no reset assumed
     - ``UPDATE_COUNT`` is 0 during ``rst_n`` and in the first cycle after it.
       Otherwise it steps from 0xFFFFFFFF to 0 at an update start, by exactly
       one at every other start, and holds between starts
   * - ``count_cover``
     - cover, 4 cycles
     - a start with the count at 0xFFFFFFFF
   * - ``interval_prove``
     - k-induction, depth 2, reset in the first cycle
     - ``UPDATE_INTERVAL`` is 0 during and just after ``rst_n``. At each start
       it takes the core cycles since the previous start or the reset,
       saturated at 0xFFFFF, and it holds between starts. The engine is idle
       within 98,304 cycles (2^16 + 2^15) of a start
   * - ``interval_bmc``
     - BMC, 16 cycles
     - the ``interval_prove`` properties from reset, which gives a trace for a
       short fault
   * - ``interval_cover``
     - cover, 24 cycles
     - a second start with an interval of 3 or more, a capture timeout with
       one band captured and one skipped, an FFT that ends after two cycles or
       more

No reset is assumed for the count, so it starts from any value and the wrap is
reachable in two cycles. The interval proof rests on these assumptions about
the rest of the engine:

* every band that is still open is captured or skipped in the cycle after
  ``capture_timeout_hit``, as in ``capture_writer``,
* ``corr_done`` and ``fft_done`` come only while the correlator or the FFT is
  busy,
* one band's correlation ends within 6,000 core cycles and its FFT within
  2,000. The longest seen in the ``workload`` and ``overrun`` runs at
  ``MAC_COUNT`` = 2 were 3,661 and 1,140 cycles, with a probe in a scratch copy
  of the sequencer.

The RTL has no saturation logic. ``UPDATE_INTERVAL`` is the 17-bit ``elapsed``
counter plus one, and the proof shows that ``elapsed`` stays at or below 97,553
under these assumptions, so 0xFFFFF is never reached. A capture ends within 65,537 cycles
of the start, and the four bands add at most 8,004 cycles each. If the
correlator or the FFT hung past its limit, ``elapsed`` would wrap at 2^17 and
the register would read short instead of saturating. The induction uses helper
assertions, the main one an upper bound on the busy cycles left, which falls by
at least one in every busy cycle after the capture.

Each proof fails on a faulty scratch copy of ``update_sequencer.sv``:

=====================================  ==============================================
fault                                  result
=====================================  ==============================================
the count held at 0xFFFFFFFF           ``count_prove`` FAIL in the base case, step 1,
                                       on the wrap assertion
the interval set from ``elapsed``      ``interval_bmc`` FAIL at step 2 on the
instead of ``elapsed + 1``             interval assertion, ``interval_prove``
                                       UNKNOWN (induction fails on the same one)
``ELAPSED_W`` 16 instead of 17         ``interval_prove`` UNKNOWN: a capture ends at
                                       ``elapsed`` 65,535 with the engine busy, and
                                       ``elapsed`` wraps to 0 at 65,536 cycles
=====================================  ==============================================

The third fault needs more than 65,536 cycles from reset, which no bounded
check reaches, so only the induction shows it.

Known gaps and weaknesses
-------------------------

Mutant survivors of release-19 (29 of 30 caught overall, 16 of 20 in
control logic). The draw is the one of release-18. Its survivor on the chip
select of snapshot 0, stuck active so that ``test_mode`` no longer deselects
port 0, is now caught by the ``collisions`` run, whose captures in
``test_mode`` must leave the snapshot as it was. None of the five that remain
can be seen at the ports of the RTL:

* ``fft32``: the write flag of the operand register stuck on for stage 4
  (``!fourth`` stuck at 0), so the stage-4 butterflies are written back into
  the store. Every word is loaded again before it is read, and the last
  write-back ends before the next segment's first load is written, so only the
  power changes. The assertion that stage 4 is not written back fails on it in
  a bench run, but the mutant runs simulate a netlist without assertions.
* the test pin of the FFT store clock gate, inverted. Every store flop has its
  own write enable, so a clock that always runs in functional mode, or one that
  follows its enable while ``scan_en`` is high, gives the same store. Only a
  scan shift through the stitched chains would show it, and the RTL has no
  chains.
* ``update_sequencer``: ``fft_free`` with ``~fft_busy`` stuck at 1. The FFT of
  a band can only be asked for while the FFT of the band before still runs at
  ``MAC_COUNT`` = 4 or 8. At 2 a band's correlation (3,661 cycles) outlasts the
  FFT of the band before it (1,139 cycles). The runs of ``make bench-mac`` at 8
  catch it (section Other MAC_COUNT sizes).
* a snapshot read register's enable stuck at 1 (port 1 of snapshot 2). The
  register then also loads in cycles without a read, but the band multiplexer
  takes every word in exactly the cycle after its read, and neither the
  correlator nor the FFT leaves a gap in which a held word would be used.
* a lane FIFO read-pointer synchronizer that is never reset (bit 0 in lane 1).
  The lane edges during ``rst_n`` and the two that release the lane reset
  flush it while the core's read pointer is still 0. Even a stale bit, with the
  lane clock stopped through a reset in ``test_mode``, could only make the FIFO
  look less full right after the reset, and the lane never fills it.

Not checked at all:

* ``MAC_COUNT`` = 4 and 8 in sign-off, where the bench may not override
  parameters. ``make bench-mac`` runs three cases at each size on copies of the
  RTL, with one band checked per update and, at 8, half the spectrum words
  unread. ``lane_faults``, ``apb_reset`` and ``resets`` are not run at 8.
* The recovery from random or all-ones SRAM contents after power-up beyond the
  gate-level runs. Those start from three random and one all-ones state of the
  netlists, but the bench checks no word that depends on the old SRAM contents.
  The ``resets`` and ``apb_reset`` runs show only that an unprimed band replaces
  the averages left from before a core reset.
* E, Px, Py, Q and the 37-bit bin sums, which no register shows. They are
  checked only through the margin and alarm decisions and the saturated
  spectrum words.
* ``UPDATE_COUNT`` wrap and ``UPDATE_INTERVAL`` saturation in simulation. The
  wrap needs 2^32 update starts, beyond 10^10 core cycles. The saturation can't
  be reached from the ports at all, since an update lasts at most
  ``CAPTURE_TIMEOUT`` plus the engine time, below 2^17 cycles, against 2^20 - 1.
  Both are proved on the update sequencer alone, the interval bound under
  assumed limits on the correlator and the FFT (section Proofs of the update
  counters).
* ``AVG_SHIFT`` in the averages of the tap powers during an update, because
  ``PX_AVGb`` and ``PY_AVGb`` can't be judged without the model. The
  ``collisions`` run checks the history and spectrum averages only.
* The meetings on words that no port event marks: the history words, and
  spectrum words other than the last of a band, are read only as they stand.
  The ``STATUS`` meeting is checked on the skip bits, not on the overrun or
  alignment bits.
* A full lane FIFO (at most 3 of 8 words in flight in the crossing-assertions
  run), lane clocks off their nominal frequency, jitter and data skew at the
  pins. The lane window is a timing check.
* Test mode beyond shifting: no capture cycle. The ``collisions`` run checks
  the deselected snapshot memories and the bypass of the core's reset
  synchronizer. The bypass of the lane and ``pclk`` synchronizers and the
  deselected history and spectrum memories are not checked.
* Every timing item (lane window, ``scan_in`` in ``shift``, SRAM paths) is left
  to sign-off timing, and the SRAM paths rest on their typical Liberty.

Weaknesses of what runs:

* One seed per run, so the lane phases and reset lengths never vary. The
  ``collisions`` run aims each meeting once, at one phase of ``pclk``.
* The four-state run ends 2,000 cycles after reset, before the first update
  starts (17,600 cycles), so the engine never reads the unknown SRAM contents
  in it.
* Later updates check the window words of two bands in four.

Where the specification left freedom, the bench takes these readings:

* The update start is seen through polls, so it is known within a bracket of
  up to 200 core cycles, and ``UPDATE_INTERVAL`` is checked within that bracket
  with 3 cycles of slack. The lane windows start after the start has been seen,
  so a frame mark never reaches an armed band before the start.
* ``STATUS.overrun`` is judged only when the bench's bounds on the engine time
  lie at least 50 cycles clear of the period.
* The band registers are read only after the evaluation end, which the bench
  takes as 2,000 core cycles after a margin back-off and 400 after an alarm
  back-off. The specification gives no such figure.
* A window word must be read before the band's next write-back can reach it,
  by the bench's own minimum figures (capture 600, pass 225 and FFT 640 core
  cycles). A bench that falls behind fails.
* The first access after ``rst_n`` is a write in the first ``pclk`` cycle
  after the release. It may be refused or carried out, but a refused write must
  leave no trace and an accepted one must land.
* ``rst_n`` in the setup cycle of a transfer must give ``pslverr``. In a later
  cycle a read gives ``pslverr`` or the value from before the reset, and a
  write lands whole or not at all.
* A write that completed before ``presetn`` must have landed, and the first
  transfer after ``presetn`` is carried out normally.
* The reset values of the gain port are checked while ``rst_n`` is low and for
  two ``clk_core`` edges after its release, where the interface promises three
  cycles.
* The gain port and the APB outputs are judged only after the first reset has
  had three clock edges, and the limit of 10 wait cycles only for transfers that
  start 40 ``pclk`` cycles or more after a reset edge.
* An update cut by ``rst_n`` is not checked and its strobes are ignored. The
  model treats every history and spectrum word as undefined until the band's
  next evaluation rewrites it.
* A window held back by the lanes must lengthen the interval by the same number
  of cycles within 300.
* An ``ATTENb`` write takes effect in the cycle of its strobe. Every other
  access takes effect in the cycle whose state a read returns, which the
  ``collisions`` run finds from ``ATTENb`` reads across a release. An engine
  write or set belongs to the first cycle in which a read returns it.
* The last spectrum word of a band is written in the cycle of the band's
  evaluation end, which the specification places where the spectrum write-back
  is complete.
* The cycles of a threshold write that the engine uses are not given. The
  ``collisions`` run checks that a write takes part in the next use, and a
  ``CAPTURE_TIMEOUT`` below the elapsed cycles ends the capture within 8 cycles
  of the write.

Runs behind the figures
-----------------------

All on 2026-12-24, except the crossing-assertions run on 2026-12-25 and the
two-bank detector and collisions runs on 2026-12-26.

=========================  ==================================================================================
run                        command and source
=========================  ==================================================================================
bench run                  ``signoff run signoff/feedback_controller.toml --only design,bench`` on commit
                           c5f4686
self-test                  ``python3 model/fc_model.py --self-test`` on commit c5f4686
case regeneration          ``python3 model/make_cases.py`` on a scratch copy of commit c5f4686
four-state, RTL            ``python3 tests/four_state/run_four_state.py`` on commit c5f4686
four-state, netlist        the same with ``--netlist`` on the synthesized netlist of the build area,
                           scripts of commit 213597b
scan shift                 ``python3 tests/scan_shift/run_scan_shift.py --odb`` on the placed, stitched
                           database of the build area, scripts of commit 213597b
mutants and coverage       ``signoff run --only mutants,coverage`` after commit bbc365e
crossing-assertions        ``signoff run --only lock,design,bench,coverage,mutants -j 2``, ``make synth``
                           and single bench tests on faulty scratch copies, on commit 23a5182 with the
                           crossing assertions added (run record crossing-assertions)
two-bank detector          ``signoff run signoff/feedback_controller.toml --only
                           lock,design,bench,coverage,mutants``, the four-state run on the RTL, and
                           single ``workload`` runs on faulty scratch copies, on the RTL with the
                           two-bank store and one squarer pair
other sizes                ``make bench-mac`` on commit 462616c with the window plan of the bench
                           changed, and ``tests/mac_count/run_mac_count.py --rtl`` on scratch copies of
                           the RTL; the bench at ``MAC_COUNT`` = 2 before and after the change
counter proofs             ``make formal-counters`` on commit 9df2f0e with the proofs added, and on
                           scratch copies with one fault each
collisions                 ``signoff run signoff/feedback_controller.toml --only
                           lock,design,bench,coverage,mutants -j 4`` on commit 9df2f0e with the
                           ``collisions`` run added, single ``collisions`` runs on faulty scratch
                           copies of the RTL, and the ``collisions`` run on release-18's netlists
=========================  ==================================================================================
