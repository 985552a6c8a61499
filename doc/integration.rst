Feedback controller: integration notes
======================================

The feedback controller (``feedback_controller``) is one flat hard block in
sky130hd. It takes the four DDR lanes from the channelizer, one per band, and
drives a 6-bit attenuation per band to the RF gain sequencer. Software reaches
it through a 32-bit APB3 slave. It runs at 75 MHz at ss, 1.60 V, 100 C, and
contains about 38,000 cells and seven OpenRAM SRAMs. Ports and registers are
specified in *Feedback controller: interface*.

Hand-off views
--------------

The views are produced by the flow and are not kept in the repository.
``make views`` writes them to ``build/feedback_controller/views/``.

=======================  ===================================================
view                     content
=======================  ===================================================
GDS                      final layout
LEF                      abstract with pins, obstructions and the keep-out
Liberty                  timing models of the block, one for ``func`` and one
                         for ``shift``
netlist                  final netlist, with its SDC for ``func`` and for
                         ``shift``
SPEF                     extracted parasitics of the final layout
lane report              per lane, data spread over the 25 bits and skew of
                         the capture flops, at ss and ff
=======================  ===================================================

Floorplan and pins
------------------

The outline is a rectangle of about 1.6:1. The first estimate is 2,760 x
1,725 um, which will be set again after the first synthesis. A square at the
south-east corner, a fifth of the block height on a side, is kept free for the
sampling-clock PLL of the repeater. It contains no cells and no signal routing,
and no block power below met5. Signals are routed on met1 to met4.

======  ===============================================================================
edge    pins
======  ===============================================================================
west    ``clk_core``, ``rst_n``
south   ``lane_clk``, ``lane_data``, ``lane_frame``, west of the keep-out, lane 0
        westmost, each lane clock in the middle of its 26 pins
east    ``gain_atten``, ``gain_strobe``, north of the keep-out
north   the APB ports (``pclk``, ``presetn``, ``psel`` and the rest), ``scan_en``,
        ``test_mode``, ``scan_in``, ``scan_out``
======  ===============================================================================

Power
-----

The met5 straps of the block are part of the chip's power grid, and the block's
power pins are on them. The chip connects its grid to these straps. Inside,
they connect down through met4 straps to the met1 rails of the standard cells
and to the ``vccd1`` and ``vssd1`` pins of the seven SRAMs, which share the
block's supply. The budget for static IR drop inside the block, from its met5
pins, is 3% per rail. The drop in the chip's grid adds to it and must be
budgeted at the chip level.

Clocks
------

=============  ===========  ============================================================
port           frequency    source
=============  ===========  ============================================================
``clk_core``   75 MHz       chip PLL
``lane_clk``   30.72 MHz    forwarded with each lane by the channelizer, both edges used
``pclk``       25 MHz       APB clock of the chip
=============  ===========  ============================================================

The six clocks are asynchronous to each other, so the chip needs no phase
relation between them. Every crossing is synchronized inside the block. The
clock tree of ``clk_core`` is built for an insertion delay of at most 3.5 ns from
its pin.

Resets
------

Both resets are active low, can be asserted asynchronously and in any order,
and are released synchronously inside the block, so the chip needs no reset
synchronizer of its own.

=============  =======  ===================================================
reset          minimum  clears
=============  =======  ===================================================
``rst_n``      160 ns   core, lane domains, attenuation (back to 63)
``presetn``    160 ns   APB side of the bridge
=============  =======  ===================================================

``pclk`` must run while ``rst_n`` is held, because the APB side sees the core
reset through a synchronizer. The SRAMs keep their contents through a reset.

Port timing
-----------

The block is constrained with every input driven by
``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF. Budgets count
from the mean clock arrival at the block's registers, except for the lanes,
which are timed against their clock pin.

===================================  ===================  ================================================
ports                                clock                budget at the pin
===================================  ===================  ================================================
``lane_data``, ``lane_frame``        ``lane_clk[i]``      valid from 2.0 ns before to 2.0 ns after every
                                                          edge, at ss and ff
``psel``, ``penable``, ``pwrite``,   ``pclk``             input delay 16 ns
``paddr``, ``pwdata``
``prdata``, ``pready``, ``pslverr``  ``pclk``             output delay 20 ns
``gain_atten``, ``gain_strobe``      ``clk_core``         output delay 6.0 ns
every port in ``shift``              shift clock, 40 ns   input delay 16 ns, output delay 20 ns
===================================  ===================  ================================================

The lane window holds at the block pins, so the routing from the channelizer
must keep each lane's 25 bits and its clock matched.

Test mode and scan
------------------

In functional mode ``scan_en`` and ``test_mode`` are tied to 0. In ``shift``
both are 1 and every clock port runs at 25 MHz. The block has 13 scan chains,
and each shifts on the clock of its own domain:

=========  ==================  ==================================================
chain      clock               flops
=========  ==================  ==================================================
0 to 3     ``lane_clk[i]``     lane i, falling-edge flops first
4          ``pclk``            APB side of the bridge
5 to 12    ``clk_core``        core, in chains of equal length
=========  ==================  ==================================================

``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``presetn``
drive the flops directly and must be held high while shifting. It also keeps
every SRAM deselected. The block has no memory test. The chains are stitched
after placement, so ``scan_out`` is 0 in the RTL and only the final netlist
carries the chains.

Open points
-----------

The block has not been routed or signed off yet, and no view has been produced.
Measured figures (area, timing, insertion delays, lane spread and skew, IR drop)
will be added here with the run that made them. The outline and pin positions
are first estimates. The SRAMs have only a typical Liberty, derated by 10%, so
every timing figure through an SRAM will be an estimate.
