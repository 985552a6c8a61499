Placement at MAC_COUNT = 2
==========================

The flow ran from a clean build folder through global placement
(``make place``, six threads, 30 minutes) on the RTL with ``MAC_COUNT`` = 2.
Synthesis gave 76,961 cells including the seven SRAMs (556,292 um2 of standard
cells, 8,217 flops). The floorplan generator sized the die at 2,963.78 x
1,852.32 um with a keep-out of 370.76 um at the south-east corner, and global
placement reported::

    Design area 2409725 um^2 45% utilization.
    [INFO GPL-0106] Timing-driven: worst slack -2.92968e-08

The last line is the placer's own estimate with unbuffered nets. We timed the
placed database at ss with placement parasitics (``estimate_parasitics
-placement``) and the ``func`` constraints, ideal clocks:

==============  ==========  ==========  ==================================================
clock           WNS (ns)    TNS (ns)    worst endpoint
==============  ==========  ==========  ==================================================
clk_core        +1.33       0           ``scan_out[6]``, then the FFT twiddle products
lane_clk3       -0.69       -19.74      lane 3 rising-edge capture flop ``data_rise[11]``
lane_clk0       +0.03       0           lane 0 falling-edge capture flop
pclk            +16.94      0           ``scan_out[4]``
==============  ==========  ==========  ==================================================

Every core path meets the 13.333 ns period, so the RTL pipeline holds at ss
with scan flops, clock gates, 5% OCV and the uncertainty in. The only
violations are the lane inputs, which are timed against their clock pin. With
ideal clocks the capture clock has no insertion delay, so the pin-to-flop data
delay counts in full against the 2.0 ns of the window. The lane clock tree
adds its insertion delay to the capture side, which is the design point of the
window (data delay less clock delay of about -0.7 ns at ss). This has to be
judged again after the lane clock trees are built.

The floorplan and scan check (``make check-floorplan``) passed on this
database: 13 chains, 468 flops in each lane chain with the 25 falling-edge flops
first, 68 in the pclk chain, 767 or 768 in each core chain. ``signoff run
--early`` on it gave SIGNOFF PARTIAL with lock, constrained, exceptions, sdc and
placement passing in both modes (46,052 timed endpoints, 16 exceptions).

The picture is ``runs/layout.png``: the north row holds the two history SRAMs,
the spectrum SRAM and snapshot 3, the south row snapshots 0 to 2, the logic
band between them, and the four lane receivers in the south strip.

Not run here: clock trees, routing, and every check that needs them.
