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

What is left
------------

- Balance the taps against each other on the routed figures: the trunk was
  placed by geometry, not by delay, and its slew makes each tap's arrival
  sensitive to its net's load.
- Raise the earliest sinks instead of lowering the latest: on the routed
  database, with extracted parasitics, a leaf buffer whose sinks all arrive early
  can take a smaller clock buffer. This needs only those nets rerouted.
