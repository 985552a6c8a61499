clock-skew: why the routed clk_core tree differs from its estimate
=====================================================================

Release-2 missed the clk_core skew target once routed: 0.630 ns at ss against
0.6, from a capture writer flop at 2.640 ns to an FFT store flop at 3.271 ns. The
same tree read 0.521 ns at placement and 0.544 ns at global route. We read the
routed tree with sign-off's SPEF, grouped every sink by the trunk tap above it
(``clk_core_tap_*``, the FFT store gate root, and the MAC gate on the root net),
and compared each group with the placement estimate of the clock tree stage's
database.

Findings
--------

- Routed, the whole tree is 0.13 to 0.32 ns faster than estimated, and unevenly.
  The south strip taps gain most (tap 16 starts at 2.964 ns estimated and 2.640
  ns routed), the east spine taps and the FFT store tree least (3.398 to 3.271 ns
  latest). The estimate puts clock wires on met3 at single width. The trunk nets
  are routed with double width and spacing on met3 and met4.
- The trunk itself is slow and slew-bound. The root net carries 0.34 pF and shows
  0.53 ns of slew at ss (0.67 ns estimated), and each spine 0.36 to 0.42 ns. The
  spine buffers then take 0.72 to 0.80 ns, so a small error in the root net's load
  moves every tap. The east spine, driven from its west end, is heavier routed
  than estimated (0.055 against 0.027 ns of wire delay), and its taps arrive
  0.07 to 0.11 ns after the west spine's.
- Inside one tap's tree the sinks spread by 0.30 to 0.47 ns. The builder hangs
  branch nets of very different load on one level: below tap 8 one branch buffer
  drives 0.093 pF (0.36 ns at ss) and its neighbour 0.225 pF (0.49 ns). Most
  branch nets also carry a dummy load, so the split of crowded branches, which
  required a net of buffers only, left them alone.

Attempts at the clock tree stage
--------------------------------

Both attempts start from release-2's placed database and change only
``flow/scripts/cts_post.tcl``. Each branch net of the core trees (MAC gate tree
and trunk nets excepted) and of the lane trees that carried more than 0.15 pF on
the placement estimate, or more than eight buffers, was split in two, in up to
three passes, since a split loads the net above.

===============================  ===========  ===========  ============
clk_core at ss                   placement    global route  routed
===============================  ===========  ===========  ============
release-2 (split of > 8 only)    0.521 ns     0.544 ns     0.630 ns
cut where halves are shortest    0.580 ns     0.588 ns     not routed
halves of equal count            0.616 ns     0.627 ns     not routed
===============================  ===========  ===========  ============

The first attempt split 57 nets in one pass. It put two buffers on the FFT store
gate's output, which the gate (``sdlclkp_4``) drives poorly, and its registers
came 0.45 ns later (3.82 ns insertion). With the gate outputs excluded, and a
second pass for the nets above, the heavy branches came down (the latest sink of
most taps fell by up to 0.2 ns at global route), but the light halves clocked
their sinks earlier still: tap 8 started at 2.744 ns against 2.868 ns. Halves of
equal count did not help either. The skew is set by the lightly loaded branches
as much as by the heavy ones, and splitting only moves load from one to the
other. Both attempts were dropped for the core trees. The lane trees keep the
split (see the closing run), which parts the far group of lane 3.

On the routed database
----------------------

The fourth attempt leaves the tree builder alone and evens out the routed tree in
the routed ECO (``flow/scripts/eco.tcl``). On release-3's extracted parasitics the
core registers spread from 2.630 to 3.247 ns at ss, and the 546 leaf buffers of
``clk_core`` each drive registers within a few picoseconds of each other. The
earliest leaves are those of the south strip (lane FIFO synchronizers and capture
writers under taps 15 and 16), the MAC gate's tree and two SRAM clock buffers.

Each leaf with a register more than 0.50 ns under the latest gets a clock buffer
before its input. A trial on release-3's ``5_2_eco.odb`` in a session of its own
chose the cell:

=====================  ==============================  ===============
buffer before leaf     earliest and latest (ns at ss)  skew (ns)
=====================  ==============================  ===============
none                   2.643, 3.262                    0.619
``clkbuf_1``           2.683, 3.262                    0.579
``clkbuf_2``           2.685, 3.262                    0.577
``clkbuf_8``           2.709, 3.262                    0.554
``clkbuf_16``          2.739, 3.262                    0.523
=====================  ==============================  ===============

The trial used an aim of 0.53 ns and 69 leaves, with the changed nets on placement
estimates. The smaller buffers have a third of a ``clkbuf_16``'s input load, so
the branch nets above the buffered leaves got lighter and their other leaves came
earlier (the MAC gate's leaf 21 from 2.74 to 2.68 ns). A ``clkbuf_16`` keeps the
branch load unchanged.

The ECO stage then ran with an aim of 0.50 ns on release-3's ``5_2_drt.odb`` and
its SPEF files, at three threads, with the full ECO (design rules, antennas, setup
and hold, incremental routing), and its result was extracted again:

==================================  ==========  ===============  ===============
release-3 routed database, ss       router      release-3 ECO    ECO with skew
==================================  ==========  ===============  ===============
buffers before early leaves         0           0                91
earliest register (ns)              2.630       2.643            2.762
latest register (ns)                3.247       3.262            3.262
skew (ns)                           0.617       0.619            0.500
setup ss / ff (ns)                  +0.527 /    +0.521 /         +0.521 /
                                    +1.471      +1.473           +1.473
hold ss / ff (ns)                   +0.299 /    +0.473 /         +0.473 /
                                    +0.086      +0.102           +0.102
pins over slew / load limit         31 / 1      0 / 0            0 / 0
nets over an antenna rule           3           0                0
==================================  ==========  ===============  ===============

The hold repair found 21 endpoints under its margin after the change and inserted
5 hold buffers. No pin was left over a slew or load limit and no net over an
antenna rule. These figures use the ECO's own extraction (kit's max deck), which
read 2.643 to 3.262 ns on release-3's final database where sign-off's SPEF read
2.645 to 3.263 ns. The closing run is judged with sign-off's SPEF by the clock
tree report.

What is left
------------

- The skew step was judged on release-3's database with the ECO's own extraction.
  Its first judgement with sign-off's SPEF and the clock tree report is the
  closing run that follows it (runs table).
- The trunk itself is unchanged: it was placed by geometry, not by delay, and its
  slew makes each tap's arrival sensitive to its net's load.
