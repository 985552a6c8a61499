Feedback controller: specification
==================================

The feedback controller measures, for each of the four bands of the repeater,
how much of the output signal couples back into the input, and sets a 6-bit
attenuation per band in 0.5 dB steps so that the loop keeps its margin. Every
isolation update it captures 256 consecutive samples of the input and output
taps of each band, correlates the input tap against the output tap over 32
lags, runs a 32-point FFT over eight segments of the output tap to find
ringing, and moves each band's attenuation by at most one step. It is one flat
level in sky130hd, clocked at 75 MHz at ss, 1.60 V, 100 C, with 57,284 cells
after synthesis at ``MAC_COUNT`` = 2 (run release-19; the requirements estimate
about 38,000) and seven SRAMs. Ports and registers are in *Feedback controller:
interface*.

Units
-----

=====================  =========================  =================================================================
unit                   clock                      content
=====================  =========================  =================================================================
``lane_receiver`` x4   ``lane_clk[i]``, core      25 rising-edge and 25 falling-edge capture flops, retiming of the
                                                  falling half, ``async_fifo`` of 8 pairs with Gray pointers
``snapshot_store``     core                       capture writers, four ``sram_512x32``, port arbitration, read registers
``correlator``         core                       band read mux, ``MAC_COUNT`` x ``complex_mac``, output-tap delay line,
                                                  pass sequencer, averaging and write-back into two ``sram_256x32``,
                                                  tap powers and correlation energy
``ringing_detector``   core                       ``fft32``, ``power_spectrum`` (bin sums, spectrum write-back), alarm
``gain_controller``    core                       averaged tap powers, margin check, attenuation and release counters,
                                                  primed bits
``update_sequencer``   core                       update period, capture timeout, band schedule, update counter
``apb_bridge``         ``pclk``, core             APB3 slave, four-phase request and acknowledge into the core
``register_file``      core                       registers, read windows onto the history and spectrum SRAMs
wrappers               -                          ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_bit``,
                                                  ``reset_sync``
=====================  =========================  =================================================================

The size parameter is ``MAC_COUNT`` in ``fc_pkg``: 2, 4 or 8. It was planned at
4 and set to 2 after the trial synthesis, which is the value nearest the size
estimate (runs, trial synthesis record). We keep to divisors of 32 so that every
pass fills every MAC.

Number formats
--------------

All samples are 12-bit two's complement, x = xi + j xq for the input tap and
y = yi + j yq for the output tap. A snapshot word holds {8'b0, I[11:0], Q[11:0]}.
Shifts written ``>>>`` are arithmetic (toward minus infinity); ``>>`` on an
unsigned value is logical. No sum below wraps: each width is either proved
large enough (the bound is given) or the sum saturates, as stated.

Update schedule
---------------

An update starts when ``UPDATE_PERIOD`` core cycles have passed since the last
update start (for the first, since the core left reset) and the engine is idle.
If the period has passed while the engine is still busy, the start waits for the
first idle cycle, ``STATUS.overrun`` is set, and the next period is counted from
the start actually made. ``UPDATE_INTERVAL`` takes the cycles from the previous
start, and ``UPDATE_COUNT`` counts up, at each start. The engine is busy from
an update start until the last evaluated band has finished its evaluation, or,
when every band is skipped, until the capture phase ends.

Precisely, a counter ``elapsed`` is 0 in the first cycle after reset and after
each start and counts up by one each cycle. A start is made in a cycle in which
``elapsed + 1 >= max(UPDATE_PERIOD, 1)`` and the engine is idle; overrun is set
in the first cycle of an update in which that holds and the engine is busy, so
once per late start.

Within an update:

1. Capture. Every band arms at the update start and captures the 256 samples
   that begin at the first sample with the input-tap frame bit set that it reads
   from its lane FIFO after the start. A band whose capture has not ended when
   ``elapsed`` reaches ``CAPTURE_TIMEOUT`` is skipped for this update and sets
   ``STATUS.skipped[b]``. The capture phase ends when every band has captured or
   been skipped.
2. Correlation, band by band in order 0 to 3, skipping skipped bands.
3. Margin check of band b, once its correlation write-back is complete.
4. Ringing FFT of band b, which starts when its correlation is done and runs
   while the correlator works on the next band. Only the last evaluated band's
   FFT adds to the engine time.
5. Evaluation end of band b, when its spectrum write-back is complete: the
   release decision, ``gain_strobe[b]`` if there was no back-off, and the
   band's primed bit.

At ``MAC_COUNT`` = 2 the capture takes at most 288 lane cycles with a frame mark
every 32 samples (about 705 core cycles), the correlation 4 x 16 passes of about
229 cycles (about 14,650), and the last FFT with its write-back 1,139, so the
engine needs about 16,460 cycles of the 17,600-cycle period. At ``MAC_COUNT`` =
4 the figures are 4 x 8 passes, about 9,380 cycles of 10,400.

Capture
-------

Each lane FIFO is drained continuously, also while no capture runs. A band is
in one of the states idle, armed, capturing, captured and skipped.

* At an update start every band goes to armed.
* An armed band discards pairs until it reads one whose input-tap frame bit is
  1. That pair becomes sample 0 and the band goes to capturing.
* A capturing band writes pair n as word n (input tap) and word 256 + n (output
  tap) of its snapshot through port 0, two writes for each pair, so it reads at
  most one pair every two cycles. Frame bits of later pairs are not marks.
  After sample 255 the band is captured.
* If a capturing band's FIFO stays empty for more than ``GAP_LIMIT`` = 8
  consecutive core cycles, the capture is aborted and the band goes back to
  armed; the next frame mark starts it again at sample 0. The normal gap is
  2.44 cycles plus pointer jitter, so 8 cycles means that the lane has paused.
* For each pair that a band takes for its capture, sample 0 included and also
  in a capture that is later aborted or skipped, whose output-tap frame bit
  differs from its input-tap frame bit, ``STATUS.align[b]`` is set. The pair is
  stored as it is.
* An armed or capturing band that reaches the timeout becomes skipped.

The snapshot of a captured band therefore always holds 256 consecutive lane
samples.

Correlation
-----------

For a captured band the correlator computes, for lags k = 0..31,

    R[k] = sum over n = 31..255 of x[n] conj(y[n-k])

that is Re = xi yi + xq yq and Im = xq yi - xi yq summed over the 225 products of
each lag. One product's parts lie within +-2^23, so abs(Re) and abs(Im) of R stay below
225 x 2^23 < 2^31. The accumulators are 40 bits, and R is their low 32 bits,
which holds the exact value.

The MACs work on ``MAC_COUNT`` = M adjacent lags at once. Pass p (p = 0 ..
32/M - 1) covers lags pM .. pM + M - 1. It reads x[m] (port 0, word m) and
y[m - pM] (port 1, word 256 + m - pM) for m = 32 - M .. 255, one pair a cycle,
and passes y down an M-deep delay line, so that MAC j sees y[m - pM - j]. MAC j
accumulates only for m >= 31. A pass thus takes 225 + M - 1 reads plus the
pipeline.

In the first pass the correlator also sums the tap powers of the 225 samples of
lag 0:

    Px = sum over n = 31..255 of xi^2 + xq^2,   Py = sum over n = 31..255 of yi^2 + yq^2

both below 225 x 2^23, held in 31 bits unsigned.

MAC pipeline
~~~~~~~~~~~~

=====  ======================================================================
cycle  register
=====  ======================================================================
0      x and the delay-line word at the MAC
1      the four 12 x 12 signed products xi yi, xq yq, xq yi, xi yq
2      Re and Im sums, 25 bits signed
3      40-bit accumulators, acc <= acc + sum (one cycle, no ripple chain)
=====  ======================================================================

Averaging and write-back
~~~~~~~~~~~~~~~~~~~~~~~~

At the end of each pass the M results are copied into holding registers, so
that the next pass can start at once, and are written back one lag at a time.
History 0 holds the running average and history 1 the last snapshot, both at
word 64b + 2k (real) and 64b + 2k + 1 (imaginary). For each part v of R[k] and
its stored average a (read from history 0 port 0):

    a_new = v                              if band b is not primed
    a_new = a + ((v - a) >>> AVG_SHIFT)    otherwise, computed in 33 bits

a_new lies between a and v, so it fits 32 bits. a_new goes to history 0 and v to
history 1.

Correlation energy
~~~~~~~~~~~~~~~~~~

    E = sum over k = 0..31 of Re(a_new[k])^2 + Im(a_new[k])^2

Each term is below 2 x 2^62, so E < 2^68 and is held exact in 68 bits unsigned.

Margin check
------------

The margin check compares the correlation energy with the product of the two
tap powers, which is the bound that the Cauchy-Schwarz inequality gives for each
lag, so that a level change of the signal moves both sides alike. The ratio
E/(Px Py) estimates the square of the loop gain. The tap powers are averaged in
the gain controller with the same weight as R:

    Pavg_new = P                               if band b is not primed
    Pavg_new = Pavg + ((P - Pavg) >>> AVG_SHIFT)   otherwise, computed in 32 bits signed

for Px and Py. These are ``PX_AVGb`` and ``PY_AVGb``. A band that was primed
before this update has a margin violation when

    E x 2^16 > MARGIN x PXavg_new x PYavg_new

compared exactly (84 bits against 78). An unprimed band takes no margin action
and reports no violation.

The estimate has a noise floor. For traffic without coupling each lag of one
snapshot contributes about 1/225 of Px Py, more for band-limited traffic, so
E/(Px Py) of a single snapshot is about 0.1 to 0.4. Averaging R over updates
lowers it to about 0.015 at ``AVG_SHIFT`` = 3 after some ten updates. The reset
value of ``MARGIN`` is therefore 0x8000 (1/2, a loop gain of about -3 dB), which
holds on plain traffic from the first primed update. Software can lower it once
the averages have settled; 1/32 (a loop gain of about -15 dB) is then still
above the floor.

Ringing detector
----------------

FFT
~~~

The FFT of band b runs over the output tap in eight segments, segment s being
y[32s .. 32s + 31]. It is a 32-point radix-2 decimation-in-time FFT with one
butterfly a cycle on a working store of 32 complex words of 18 bits in flops.

* Load: A[bitrev5(j)] = y[32s + j] for j = 0..31, sign-extended to 18 bits.
  During the loads the detector also sums Q = sum over all 256 samples of
  yi^2 + yq^2 (below 2^31 + 1, held in 32 bits unsigned).
* Stages s = 0..4, h = 2^s, and in each stage butterflies t = 0..15:
  g = t >> s, p = t mod h, i0 = 2hg + p, i1 = i0 + h, twiddle index
  w = p x 16/h.
* Twiddles: Wr = floor(16384 cos(2 pi w/32) + 0.5) and
  Wi = floor(-16384 sin(2 pi w/32) + 0.5), 16 bits signed, w = 0..15.
* Butterfly on B = A[i1]:
  Tr = (Br Wr - Bi Wi + 8192) >>> 14 and Ti = (Br Wi + Bi Wr + 8192) >>> 14,
  then A[i0] = A[i0] + T and A[i1] = A[i0] - T (the old A[i0] in both).
* Result: X[k] = A[k] after stage 4.

abs(X) stays below 32 x 2048 x sqrt(2) plus the rounding growth of five stages, so
each part fits 18 bits signed. The hardware issues the butterflies of stages 3
and 4 interleaved (see the schedule below). Every butterfly still reads its two
words after the butterflies of the previous stage that write them, so X is the
same as in stage order.

Working store
~~~~~~~~~~~~~

Word i of the store is placed in bank p(i), the XOR of its five index bits, at
row i[4:1] of that bank. The two words of a butterfly differ in exactly one bit
(bit s in stage s), so they always lie in different banks. Each bank has 16
words of 36 bits, one read port and one write port, and each word has a plain
write enable from its bank's row decoder.

* Read. Each bank reads one row a cycle. Operand register A takes the word of
  bank p(i0) and B the word of the other bank.
* Write. In stages 0 to 3 output register 0 is written into bank p(i0) and
  output register 1 into the other bank. A load writes word bitrev5(j) into
  bank p(j) through output register 0.
* The swap select is p(i0) of each butterfly, carried down the pipeline with
  its indices. It alternates within a stage (in stage 0 butterfly 0 has A in
  bank 0 and butterfly 1 has A in bank 1), so it is never derived from the
  stage.

Two reads or two writes in one bank in one cycle cannot occur, because i0 and
i1 lie in different banks and a load write never shares a cycle with a
butterfly write.

Butterfly pipeline and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===========================================================
cycle  step
=====  ===========================================================
0      read A[i0] and A[i1] into operand registers
1      twiddle products, registered
2      sum and difference, registered (the FFT output registers in stage 4)
3      write back into the working store
=====  ===========================================================

No butterfly may read a word while a write of that word is pending in the
pipeline. A word written by a butterfly issued in cycle c can be read from
cycle c + 4, and a word loaded by an SRAM read in cycle c can be read from
cycle c + 5. The schedule meets this rule in two ways:

* The first butterfly of stages 0, 1 and 2 and the first slot of the
  interleave wait until no write into the store is pending. This costs four
  stall cycles after the last load and three after each of stages 0, 1 and 2.
* Within the interleave the slot order keeps every stage-4 read at least four
  cycles after the stage-3 writes that it needs. Stage-4 butterfly t reads
  words t and t + 16, which stage-3 butterflies (p, 0) and (p, 1) write, with
  p = t mod 8.

Stage-3 butterfly (p, g) has i0 = 16g + p, i1 = i0 + 8 and twiddle 2p.
Stage-4 butterfly t has i0 = t, i1 = t + 16 and twiddle t, and it is not
written back. The interleave has 36 slots:

====================  ==========================================================
slots                 butterfly
====================  ==========================================================
0 to 3                stage 3 (0, 0), (0, 1), (1, 0), (1, 1)
4 to 26, even         stage 3 (2, 0), (2, 1), ... (7, 1) in that order
5 to 27, odd          stage 4 t = 0, 8, 1, 9, 2, 10, 3, 11, 4, 12, 5, 13
28, 30, 32, 34        none (gap)
29, 31, 33, 35        stage 4 t = 6, 14, 7, 15
====================  ==========================================================

No two stage-4 butterflies issue in adjacent cycles, so their bins can share
one pair of squarers (see the bin sums below). Counted from the first load of
a segment:

=========  ========================================================
cycles     step
=========  ========================================================
0 to 31    loads, written into the store in cycles 4 to 35
36 to 92   stages 0 to 2, with three stall cycles after each
93 to 128  interleave of stages 3 and 4 (slots 0 to 35)
101        first bins (0 and 16) in the FFT output registers
129        first load of the next segment
131        last bins (15 and 31) in the FFT output registers
132        bin 31 squared from the hold register
133        first sample of the next segment squared for Q
=========  ========================================================

A segment takes 32 loads, 80 butterflies, 13 stall cycles and 4 gaps, 129
cycles in all. A band takes 1,032 cycles, and 1,139 from start to the end of
the spectrum write-back. An assertion in ``fft32`` checks the read rule on
every word. Four more check that the two words of every butterfly lie in
different banks, that every write goes into the bank of its word with no bank
written twice, that no two stage-4 butterflies issue in adjacent cycles, and
that stage 4 is never written back.

Bin sums and alarm
~~~~~~~~~~~~~~~~~~

The power of each bin, abs(X[k])^2 = Xr^2 + Xi^2 (36 bits), is added into the bin
sum S[k] (37 bits, cleared at the band's first segment) as it leaves the last
stage. After segment 7, S[k] is the eight-segment sum, below 2^37.

One pair of 18-bit squarers serves every bin. Bin i0 of a stage-4 butterfly is
squared from FFT output register 0. Bin i1 waits one cycle in a hold register
(36 bits with its first and last flags) and is squared in the next cycle. A
loaded sample is squared from output register 0 as well, for Q. The bins of a
segment thus reach the squarers one a cycle for 32 cycles, the n-th of them
(n = 0..31) being bin k = {n[0], n[1], n[4:2]}, that is 0, 16, 8, 24, 1, 17,
9, 25 and so on.

The bin sums are held in four sub-rings of eight 37-bit registers, sub-ring r
holding bins 8r to 8r + 7. In the arrival order each sub-ring receives its own
bins in ascending order. It turns one place per bin, so its head always holds
the sum of the bin that is due. One three-input adder adds the two squares to
the head of sub-ring k[4:3] (or to zero in segment 0) and writes the sum into
that sub-ring's tail. The 1,184 flops can't be narrowed, because the alarm
compare needs S[k] exact, S[0] reaches 2^36 for a constant input of
-2048 - 2048j, and the spectrum SRAM has no spare words.

By Parseval the mean of S over the 32 bins is Q. Bin k of the last segment
raises the alarm when

    S[k] x 16 > ALARM_RATIO x Q

(``ALARM_RATIO`` has 4 fraction bits; the reset value 0x80 is a ratio of 8). Q
is complete before the first bin of segment 7 leaves the FFT. The threshold
register takes ``ALARM_RATIO`` x Q in every cycle, so a compare uses the
register value of the cycle before it. The alarm acts in every evaluation,
primed or not. The sum written in the previous cycle, at the tail of its
sub-ring, is compared with the threshold, and the result is registered as the
alarm. Counted from the cycle in which the bin of segment 7 is in its FFT
output register:

=====  =================================  =================================
cycle  bin i0                             bin i1
=====  =================================  =================================
0      FFT output register 0              FFT output register 1
1      squares Xr^2 and Xi^2              hold register
2      S[k] in its sub-ring               squares Xr^2 and Xi^2
3      alarm register                     S[k] in its sub-ring
4      attenuation register, which        alarm register
       drives ``gain_atten``
5      -                                  attenuation register
=====  =================================  =================================

The latency is at most five cycles against the limit of six. Three assertions
check the path. In ``power_spectrum`` the alarm register must equal, three
cycles after a bin i0 of segment 7 in output register 0 and four cycles after
a bin i1 in output register 1, the compare of that bin's Xr^2 + Xi^2 plus its
sub-ring head against the threshold, and the squarers must never take a held
bin in the same cycle as another bin or a sample. In ``gain_controller`` the
attenuation register must reflect the alarm one cycle later.

Spectrum write-back
~~~~~~~~~~~~~~~~~~~

After segment 7, for k = 0..31:

    last[k] = min(S[k] >> 4, 2^32 - 1)
    avg[k]  = last[k]                                   if band b is not primed
    avg[k]  = avg_old + ((last[k] - avg_old) >>> AVG_SHIFT)   otherwise, in 33 bits

last[k] goes to spectrum word 64b + k and avg[k] to word 64b + 32 + k. A
constant input of -2048 - 2048j in every sample reaches the saturation.

The write-back starts in the cycle after S[31] is in its sub-ring. It reads the
sub-rings in the order 0 to 3, each one turning one place per written bin, so
the bins are written in ascending order with three port cycles each.

Cycle budget
~~~~~~~~~~~~

At ``MAC_COUNT`` = 2 the detector of band b runs while the correlator works on
band b + 1, about 16 x 229 = 3,660 cycles, so bands 0 to 2 finish with about
2,500 cycles to spare. Only band 3 adds to the engine time. The testbench reads
the band registers 2,000 cycles after a margin back-off and 400 cycles after an
alarm back-off. The margin back-off comes about 70 cycles after the detector
starts, so the evaluation must end within about 2,070 cycles of the start,
against 1,139. The earliest alarm of segment 7 is registered 131 cycles before
the end of the write-back. At ``MAC_COUNT`` = 8 the detectors run back to back
and end at about 6,200 cycles of the 6,800-cycle period.

Size
~~~~

A Yosys synthesis of the two modules alone (assertions left out, generic
synthesis, then ABC onto the sky130hd ss library) gives the counts below. The
first column is the structure with a single 32-word store with two write paths
per word and two pairs of squarers.

==================  ================  ================
module              one store, four   two banks, two
                    squarers (cells)  squarers (cells)
==================  ================  ================
``fft32``           11,002            8,572
``power_spectrum``  9,378             6,877
total               20,380            15,449
==================  ================  ================

Most of what remains is the four twiddle multipliers (about 4,300 cells), the
two squarers (about 2,100), the threshold multiplier (about 1,500) and the
2,336 flops of the store and the sub-rings.

The following were considered and left out:

* The threshold ALARM_RATIO x Q could be formed once per band by an 8-step
  shift-add, which would save about 1,200 cells. ``ALARM_RATIO`` would then be
  read once per band, and a write during segment 7 would act differently from
  the rule above.
* The twiddle product could use three multipliers instead of four, with
  k1 = Wr(Br + Bi), k2 = Br(Wi - Wr), k3 = Bi(Wr + Wi), Tr from k1 - k3 and Ti
  from k1 + k2. This is exact, and Wi - Wr and Wr + Wi (-23,170 to 16,384) can
  come from the ROM. It would save about 700 cells. The twiddle product is the
  worst ``clk_core`` path at sign-off (+0.52 ns at ss in release-10), and its
  multipliers would grow by one bit and gain an adder in front.
* The gain controller (2,907 cells) holds the averaged tap powers (8 x 31 flops
  with reset), the 68-bit energy copy, the 63-step shift-add product of
  ``MARGIN`` x PXavg x PYavg and the 68-bit compare, about 560 flops in all.
  Its size is in line with that content.

Corner cases
~~~~~~~~~~~~

* Stage 0, butterflies 0 and 1. Operand A comes from bank 0, then from bank 1.
  A swap driven by the stage fails here.
* Stage 1, butterfly 0 (words 0 and 2). A bank taken from one index bit instead
  of the parity puts both words into one bank.
* Stage-0 butterfly 15 reads word 31, which the last load writes in cycle 35.
* Slot 5, stage-4 butterfly 0, reads words 0 and 16, written by slots 0 and 1.
  One slot earlier it would read a stale word 16.
* Slots 28 to 35. Without the gaps, stage-4 butterflies 6 and 14 issue in
  adjacent cycles and two bins reach the squarers in one cycle.
* Bin 31 of a segment is squared in cycle 132 and the first sample of the next
  segment in cycle 133. Loads one cycle earlier would collide with it.
* Bin 16 of segment 0 passes the hold register, which must carry the first
  flag, or it adds the previous band's sum.
* The write-back must start after S[31] is in its sub-ring.
* A full-scale input (-2048 - 2048j in every sample) gives S[0] = 2^36, which
  needs all 37 bits, and the last word saturates.

Gain controller
---------------

Per band the controller keeps the attenuation (6 bits, reset 63), a clean-update
count (8 bits, reset 0), a stepped flag cleared at each update start, and the
primed bit (reset 0).

* Back-off: on a margin violation, or on the first alarm of the band in this
  update, if the band has not stepped in this update: attenuation = min(a + 1,
  63), stepped = 1, clean count = 0, and ``gain_strobe[b]``. A back-off at 63
  keeps 63 but counts as a step.
* Evaluation end without a step: the update is clean. With n = count + 1, if
  n >= max(``RELEASE_COUNT``, 1) the attenuation becomes max(a - 1, 0) and the
  count 0, else the count becomes n. ``gain_strobe[b]`` is given in either case.
* Evaluation end, always: primed[b] = 1, and ``BAND_STATE`` takes the band's
  alarm and margin-violation flags of this evaluation.
* An APB write to ``ATTENb`` sets the attenuation and clears the count, and
  gives ``gain_strobe[b]``. It wins over an engine decision in the same cycle.

The margin back-off is registered in one cycle from the margin result, and the
alarm back-off in one cycle from the alarm register.

After reset
-----------

The SRAMs are not reset, so the averages have no defined value after ``rst_n``.
While primed[b] is 0 the band's correlation, tap power and spectrum averages are
loaded with the new values, and no margin action is taken. The alarm, which
uses only the current snapshot, is acted on from the first evaluation.
primed[b] becomes 1 at the end of the band's first complete evaluation; a skipped
band stays unprimed.

Lane receiver
-------------

The 25 data and frame bits of a lane are captured at the pins by rising-edge
flops (input tap) and falling-edge flops (output tap). The falling-edge word is
retimed onto the next rising edge together with the rising-edge word of the same
sample, and the pair {frame_in, I_in, Q_in, frame_out, I_out, Q_out} (50 bits)
is written into an 8-pair FIFO with Gray pointers on every rising edge on which
the FIFO is not full. The core reads the FIFO as fast as it likes; the writer
can fill it only if the core stalls for about 20 cycles, which the capture never
does. The lane domain is reset from ``rst_n`` through its own ``reset_sync``, so
a lane writes nothing while the core is in reset.

APB bridge
----------

The bridge holds the request (address, write data, direction) in ``pclk``
registers without reset and raises a request level. The core synchronizes it,
performs the access, holds the response (read data, error) in registers without
reset and raises an acknowledge. The bridge synchronizes the acknowledge,
completes the transfer with ``pready``, and lowers the request; the core lowers
its acknowledge when it sees the request low. A core flop that ``rst_n`` clears
and that is 1 otherwise reaches the bridge through a synchronizer: while it is
0, the bridge completes transfers with ``pslverr`` and drops a pending request.
After either reset each side waits for the other side's handshake signal to be
low before it starts or accepts a transfer.

Reset lengths
~~~~~~~~~~~~~

===========  =========  ==============================================================
reset        minimum    what it must clear
===========  =========  ==============================================================
``rst_n``    160 ns     four ``pclk`` cycles for the bridge's synchronizer of the core
                        state, four cycles of each lane clock (130 ns), the core
``presetn``  160 ns     four ``pclk`` cycles, the bridge's pclk side
===========  =========  ==============================================================

Read path of the SRAMs
----------------------

The address is registered in the macro at edge 0. The data appears after the
falling edge (the macros have only a typical Liberty, derated by 10%) at about
7.2 ns and is captured at edge 1 in a register placed beside the macro. A second
register at the consumer's band mux takes the long bus across the block in a full
cycle, at edge 2. Every SRAM output therefore drives one short net.

Counted from the requester, whose request outputs are registers that change at
the start of cycle c (so that the macro latches the address at the end of cycle
c):

* a snapshot word (``x_word``, ``y_word``, ``fft_word``) is valid in cycle c + 3,
* a history or spectrum word (``hist_avg_rdata``, ``spec_rdata``, the window
  data) is valid in cycle c + 2, straight from the register beside the macro.

Snapshot port use
~~~~~~~~~~~~~~~~~

========  =====================================  ==========================================
port      capture phase                          engine phase
========  =====================================  ==========================================
port 0    capture writes                         correlator reads x (band under correlation)
port 1    idle                                   correlator reads y (band under correlation),
                                                 FFT reads y (band before it)
========  =====================================  ==========================================

The correlator and the FFT never address the same snapshot in one cycle; an
assertion checks it.

History and spectrum port use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 belongs to the engine (read-modify-write), port 1 to the APB windows.
The register file delays a window read by one cycle when port 0 writes the same
address in that cycle.

Clock gates
-----------

The MAC array and the FFT working store are behind ``clock_gate`` wrappers
(sky130 ``sdlclkp``), enabled while they work; ``scan_en`` drives the test enable.

Verification
------------

The reference model (``model/``) computes, from the captured windows and the
register values, every figure that the bench checks: R, averages, tap powers,
E, the margin decision, the FFT bins, bin sums, alarm, spectrum words and the
attenuation after each update. ``model/make_cases.py`` uses it to write the
cases under ``tests/cases/``,
which the bench (``tb/``) plays on the lanes and checks through the APB and the
gain port.
