Feedback controller: interface
==============================

The feedback controller (``feedback_controller``) takes four DDR lanes from the
channelizer, one per band, and drives a 6-bit attenuation per band to the RF
gain sequencer. Software sets thresholds and reads status and results through a
32-bit APB3 slave. This note gives everything that is visible at the ports and
registers. The algorithms behind the registers are in the specification
(*Feedback controller: specification*).

Ports
-----

=================  =====  ======  ===============  ==========================================================
port               dir    width   clock            function
=================  =====  ======  ===============  ==========================================================
``clk_core``       in     1       -                core clock, 75 MHz
``rst_n``          in     1       async            core and lane reset, active low
``lane_clk``       in     4       -                forwarded lane clocks, 30.72 MHz, both edges used
``lane_data``      in     96      ``lane_clk[i]``  lane i on bits 24i+23..24i: I[11:0] then Q[11:0]
``lane_frame``     in     4       ``lane_clk[i]``  frame bit of lane i
``pclk``           in     1       -                APB clock, 25 MHz
``presetn``        in     1       async            APB reset, active low
``psel``           in     1       ``pclk``         APB3
``penable``        in     1       ``pclk``         APB3
``pwrite``         in     1       ``pclk``         APB3
``paddr``          in     12      ``pclk``         APB3 byte address, bits 1..0 ignored
``pwdata``         in     32      ``pclk``         APB3
``prdata``         out    32      ``pclk``         APB3
``pready``         out    1       ``pclk``         APB3
``pslverr``        out    1       ``pclk``         APB3
``gain_atten``     out    24      ``clk_core``     band b attenuation on bits 6b+5..6b, 0.5 dB a step
``gain_strobe``    out    4       ``clk_core``     one-cycle pulse when band b's attenuation is re-evaluated
``scan_en``        in     1       -                scan shift enable, 0 in functional mode
``test_mode``      in     1       -                test mode, 0 in functional mode
``scan_in``        in     13      shift clock      scan chain inputs
``scan_out``       out    13      shift clock      scan chain outputs
=================  =====  ======  ===============  ==========================================================

Every output is driven by a register. ``gain_atten`` and ``gain_strobe`` are
registered on ``clk_core``; ``prdata``, ``pready`` and ``pslverr`` on ``pclk``.

Lanes
-----

Each lane is center-aligned DDR. On the rising edge of ``lane_clk[i]`` the lane
carries one sample of the input tap (I, Q and the input-tap frame bit), and on
the falling edge that follows it carries the output-tap sample of the same
instant (I, Q and the output-tap frame bit). Samples are 12-bit two's
complement. We call the pair taken at rising edge n and the falling edge after it
sample n; x[n] is its input tap and y[n] its output tap.

Data and frame are valid from 2.0 ns before to 2.0 ns after every edge at the
pins, at every corner. The frame bit marks the first sample of a channelizer
frame. The input-tap and output-tap frame bits of one sample must be equal; a
difference is reported as an alignment error.

Gain port
---------

``gain_atten`` changes only on a rising edge of ``clk_core``. The attenuation of a
band moves by at most one step in an update, except when software writes it.
``gain_strobe[b]`` is high for one cycle whenever band b's attenuation is
registered by a decision, whether the value changed or not:

* in the cycle in which a margin violation or an alarm backs band b off,
* at the end of band b's evaluation in an update without back-off (release or hold),
* in the cycle in which an APB write to ``ATTENb`` takes effect.

Apart from APB writes, an evaluated band therefore gives exactly one strobe per
update, and a band that was skipped gives none. The attenuation resets to 63 (31.5 dB), the safe end.

Registers
---------

Registers are 32 bits wide at byte offsets within the 4 KB APB space. Bits that
are not listed read as 0 and ignore writes. Any access to an offset that is not
listed, and any write to a read-only register or a window, completes with
``pslverr`` = 1 and has no effect.

=========  ===================  ======  ===============  ===========================================================
offset     name                 access  reset            fields
=========  ===================  ======  ===============  ===========================================================
0x000      ``ID``               RO      0x4643_01MM      [31:16] 0x4643, [15:8] version 1, [7:0] ``MAC_COUNT`` (MM)
0x004      ``UPDATE_PERIOD``    RW      28800/M + 3200   [15:0] core cycles from one update start to the next
0x008      ``CAPTURE_TIMEOUT``  RW      2048             [15:0] core cycles from update start within which a capture must end
0x00C      ``AVG_SHIFT``        RW      3                [2:0] running-average weight 2^-AVG_SHIFT
0x010      ``MARGIN``           RW      0x8000           [15:0] margin on the normalised correlation energy, unsigned, 16 fraction bits
0x014      ``ALARM_RATIO``      RW      0x80             [7:0] ratio of bin power to spectral mean, unsigned, 4 fraction bits
0x018      ``RELEASE_COUNT``    RW      8                [7:0] clean updates for one release step (0 acts as 1)
0x01C      ``STATUS``           RW1C    0                [3:0] capture skipped, band b; [7:4] alignment error, band b; [8] overrun
0x020      ``BAND_STATE``       RO      0                [3:0] primed; [7:4] alarm in the last evaluation; [11:8] margin violation in the last evaluation
0x024      ``UPDATE_COUNT``     RO      0                [31:0] update starts since reset, wraps
0x028      ``UPDATE_INTERVAL``  RO      0                [19:0] core cycles between the two latest update starts, saturates
0x030+4b   ``ATTENb``           RW      63               [5:0] attenuation of band b (b = 0..3)
0x040+8b   ``PX_AVGb``          RO      0                [30:0] averaged input-tap power of band b
0x044+8b   ``PY_AVGb``          RO      0                [30:0] averaged output-tap power of band b
0x400      ``HISTORY_AVG``      RO      -                window of 256 words: averaged correlation
0x800      ``HISTORY_LAST``     RO      -                window of 256 words: correlation of the last snapshot
0xC00      ``SPECTRUM``         RO      -                window of 256 words: bin power, last and averaged
=========  ===================  ======  ===============  ===========================================================

M is ``MAC_COUNT``, so the reset value of ``UPDATE_PERIOD`` is 10,400 at
``MAC_COUNT`` = 4. A period of 0 acts as 1.

``STATUS`` bits are sticky. Writing 1 to a bit clears it, writing 0 leaves it.
When the engine sets a bit in the cycle in which software clears it, the bit is
set.

Window layout
~~~~~~~~~~~~~

Word w of a window is at offset base + 4w. Correlation words are signed 32-bit,
spectrum words unsigned 32-bit.

================  ===============================  ===============================================
window            word w                           content
================  ===============================  ===============================================
``HISTORY_AVG``   64b + 2k (real), 64b + 2k + 1    running average of R[k] of band b, k = 0..31
``HISTORY_LAST``  64b + 2k (real), 64b + 2k + 1    R[k] of band b's latest snapshot
``SPECTRUM``      64b + k                          bin k of band b's latest snapshot, S[k]/16 saturated
``SPECTRUM``      64b + 32 + k                     running average of the word above
================  ===============================  ===============================================

The windows are not reset. Until a band has completed its first evaluation
after reset, its words hold whatever the memories held.

APB transfers
-------------

The slave follows APB3. It inserts wait states while a request crosses into
``clk_core`` and its response returns: with both clocks running and neither
reset asserted, ``pready`` rises within 10 ``pclk`` cycles of the access phase.
``prdata`` is valid only in the cycle in which ``pready`` is high with ``pwrite``
= 0, and reads 0 otherwise.

Transfers are carried out in the order in which they complete on the bus. A
write has taken effect in the core when its ``pready`` is given, so a read that
follows a write returns the written value. Back-to-back transfers (a new setup
phase in the cycle after ``pready``) are accepted.

Where a transfer meets engine activity on one resource, the outcome is:

* A window read of a word that the engine writes in the same core cycle is
  delayed by one cycle and returns the new value. A window read of a word that
  the engine writes in another cycle returns the word as it stands when read.
* A write to ``ATTENb`` in the cycle in which the engine steps band b sets the
  written value, and the engine's step is lost. The band's clean-update count is
  cleared by the write.
* A write of 1 to a ``STATUS`` bit in the cycle in which the engine sets it
  leaves the bit set.
* The engine reads each threshold register (``AVG_SHIFT``, ``MARGIN``,
  ``ALARM_RATIO``, ``RELEASE_COUNT``, ``CAPTURE_TIMEOUT``) when it uses it, so a
  write during an update may apply to part of that update. ``UPDATE_PERIOD``
  is compared in every cycle: a value below the cycles already elapsed starts the
  next update as soon as the engine is idle.

Resets
------

Both resets are asserted asynchronously and released synchronously in each
domain that they clear.

``rst_n`` resets the core (every register of the engine, the register file,
the attenuation and the primed bits), and through a synchronizer of their own
the four lane domains. It must be held low for at least 160 ns, which is four
``pclk`` cycles, four cycles of every lane clock and twelve of ``clk_core``; the
APB side needs that length to see the core's reset through its synchronizer.
While ``rst_n`` is low and for three ``clk_core`` cycles after it rises (the
core's reset synchronizer):

* the lanes accept no samples,
* ``gain_atten`` is 63 in every band and ``gain_strobe`` is 0.

The APB side sees the core's reset state through a two-flop ``pclk``
synchronizer. Every transfer that starts while that synchronizer shows the core
in reset completes with ``pslverr`` = 1 and has no effect. This covers the whole
of the ``rst_n`` pulse, except the first ``pclk`` cycles after ``presetn`` rises
(below), and can last up to three ``pclk`` cycles after the core has left reset;
a transfer in that window either completes with ``pslverr`` or is carried out
normally.

The memories keep their contents. The first update starts ``UPDATE_PERIOD``
core cycles after the core leaves reset, so software has one period to program
the thresholds. Each band's first complete evaluation after reset loads the
running averages directly and takes no margin action; its alarm is acted on.

``presetn`` resets only the APB side of the bridge. It must be held low for at
least four ``pclk`` cycles (160 ns). While it is low, ``pready``,
``pslverr`` and ``prdata`` are 0. A transfer that ``presetn`` cuts takes effect
whole or not at all: a write either sets every bit of the register or none, and
it takes effect exactly when the core had taken the request before ``presetn``
was asserted, which software can't tell, so it must repeat such a write. Its
address and data stay stable in registers without reset until the core can no
longer see the request. The first transfer after ``presetn`` rises waits until
the core has finished any request that it had taken.

A transfer that is in progress when ``rst_n`` is asserted completes with
``pslverr`` = 1, except a transfer whose response the core had already returned.
Such a read completes normally with the value read before the reset. Such a
write completes normally, and the reset then clears what it wrote. The response
registers of the core are held without reset until the request falls.

An APB transfer in the first ``pclk`` cycle after ``presetn`` rises, or in the
first cycles after ``rst_n`` rises, is carried out normally once the core side is
ready, or completes with ``pslverr`` if the core is still in reset. A transfer
that starts in the first four ``pclk`` cycles after ``presetn`` rises, while
``rst_n`` is low, completes with ``pslverr``, or, if the core leaves reset in
that time, it is carried out normally after that. Which of the two happens is
not specified.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1 and every clock port runs at 25 MHz. ``test_mode`` makes every reset
synchronizer pass its reset pin straight through and holds every memory
deselected. ``scan_en`` enables every clock gate. There are 13 chains: chain i
(i = 0..3) holds the flops of lane i, with its falling-edge flops first, chain 4
the ``pclk`` flops, and chains 5 to 12 the core flops in chains of equal length.
Chain i shifts on its own domain's clock. In the RTL the scan outputs are 0; the
chains are stitched after placement.
