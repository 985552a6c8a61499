Feedback controller: physical design
====================================

The block is one flat level in sky130hd with seven OpenRAM macros. The flow is
OpenROAD-flow-scripts with our own hooks: the floorplan, macro rows, pins,
blockages, power grid, scan insertion and the lane capture fences are scripts
under ``flow/scripts`` that find their objects by query, and ``flow/config.mk``
holds the settings by stage. Everything is built under
``build/feedback_controller``.

========================  =============================================================
command                   result
========================  =============================================================
``make synth``            ``results/1_2_yosys.v`` and ``1_synth.odb``
``make floorplan``        outline, scan swap, pins, macros, blockages, taps, power grid
``make place``            global placement, lane fences, scan stitch, placement checks
``make check-floorplan``  the floorplan and scan check on the placed database (CI)
``make cts``              clock trees and timing repair at both corners
``make route``            global and detailed routing on met1 to met4, routed ECO
``make final``            fill, final reports, ``6_final.odb`` and ``6_final.gds``
========================  =============================================================

Each stage reruns when its section of ``flow/config.mk`` or one of its scripts
changes, so a change restarts the flow from the stage that it touches.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` in the order of ``design.json``. The
SRAMs and the kit's ``sdlclkp`` are black boxes from their Liberty. We keep the
hierarchy (``SYNTH_HIERARCHICAL = 1``), so that instance names carry their unit
and the scripts can find macros and lane flops by path. ``SYNTH_ARGS = -noabc
-booth`` and an empty ``ADDER_MAP_FILE`` keep the Kogge-Stone adders and the
Booth multipliers of the coarse pass, which Yosys's generic ABC pass would fold
into ripple chains. ``flow/scripts/synth.tcl`` wraps the flow's synthesis
script so that ABC maps each module against a required time of 11.0 ns
(``ABC_CLOCK_PERIOD_IN_PS``) and not for the least delay. The first full
synthesis gave 90,481 cells (634,751 um2) at four MACs and 76,954 at two with
the flow's least-delay script. The required time brings the count at two MACs
to 65,562 (499,304 um2, in the run record "Area recovery in synthesis"), and
the restructured ringing detector to 57,284 (457,221 um2), against the
requirements' estimate of 38,000. The flops take half of that area. The plan
was corrected to about 77,000 cells at ``MAC_COUNT`` 2, the count of the trial
synthesis, and the size check allows 1.5 times the limits' 76,000.

Mapping is done against the ss corner (``sky130_fd_sc_hd__ss_100C_1v60``). The
flow times two corners, slow (ss, 1.60 V, 100 C) and fast (ff, 1.95 V, -40 C).
The SRAMs have only a typical Liberty, which stands in both corners.

Run-time kit views
~~~~~~~~~~~~~~~~~~

``flow/platform/sram_views.py`` writes two copies of the OpenRAM views under
``build/feedback_controller/platform``, since the kit files are not changed and
not copied into the repository:

* the Liberty without the 0.04 ns ``max_transition`` on the address, mask and
  control pins, which no cell of the kit can meet (the SDC limits these pins
  instead),
* the LEF with ``ANTENNAGATEAREA 0.06`` on every input pin, so that the antenna
  repair sees the macro gates.

Floorplan
---------

Outline
~~~~~~~

``flow/scripts/floorplan.py`` reads the synthesized database and sizes the die
so that standard cells, taps and macros fill 46% of the core less the keep-out
after global placement. It counts the area that the scan swap adds (each flop
against its scan twin), the port buffers and timing repair of global placement
(6% of the logic on the first full run) and the tap cells, one every 28 um of
each free row. For the first full synthesis:

====================================  ==============
item                                  area (um2)
====================================  ==============
standard cells after synthesis        634,751
scan swap (9,006 flops)               56,407
global placement buffers (6%)         41,469
macros (4 x 284,538 + 3 x 190,713)    1,710,292
taps (1.64% of the free rows)         about 60,000
====================================  ==============

The core less the keep-out must therefore hold ((634,751 + 56,407) x 1.06 +
1,710,292 x 0.984) / (0.46 - 0.0164) = 5.44 mm2. With a die of 1.6:1, a core
margin of 10.12 um in x and 10.88 um in y, and the keep-out inside the core taken
off, this gives a die of 3,016.22 x 1,884.96 um and a keep-out of 377.20 um. The
placed database then measures 45.95%. The plan's first
estimate (2,760 x 1,725 um) assumed 0.42 mm2 of logic. The generator writes
``DIE_AREA`` and ``CORE_AREA`` to ``build/feedback_controller/floorplan.mk`` and the
numbers above to ``floorplan.json``, which the floorplan check reads.

The macros also set lower bounds on the die height. The generator takes the
macro sizes from their masters in the database and uses the highest of four
heights:

================  ==========================================================  ==========
bound             rule                                                        height
================  ==========================================================  ==========
utilization       core less keep-out holds the area above at the target       1,807.97
south macro row   (3 x 683.1 + 4 x 60 + 2 x 10.12) / (1.6 - 0.2), three       1,649.67
                  snapshots and four channels west of the keep-out
north macro row   (3 x 479.78 + 683.1 + 5 x 60 + 2 x 10.12) / 1.6             1,526.67
height stack      200 + 416.54 + 2 x 60 + 300 + 416.54 + 100 + 2 x 10.88,     1,574.84
                  south strip, both rows, a logic band of 300 um between
                  two channels, north channel
================  ==========================================================  ==========

The utilization height is that of the area-recovery synthesis (57,284 cells,
457,221 um2), which gives release 1.2 its die of 2,894.32 x 1,808.80 um
(1,849.90 um for release 1.1's 76,954 cells).
``floorplan.json`` records every height, the one that binds
(``binding_bound``) and the utilization to expect (``utilization_expected``),
and the generator prints them. When a macro bound binds, the core holds less
than 46%, and the floorplan check holds the placed design to the expected figure
instead of the target.

The macros alone take 1.71 mm2, so the south row binds only when the logic
(cells and scan swap, with the 6% of global placement) falls below about
164,000 um2. At 300,000 um2 of cells the utilization bound still gives a height
of about 1,735 um. On a die that the south row binds, the channel east of
snapshot 2 is about 63 um wide, narrower than a lane capture fence. Lane 3 and
its fence then move west under snapshot 2 until the fence ends 12.42 um short of
the keep-out, which is where it ends on the current outline with lane 3 in the
middle of the channel. With 3.7 um left, global placement put two lane 3 buffers
over the edge of the keep-out.

Keep-out
~~~~~~~~

The south-east square of a fifth of the die height is reserved for the
repeater's sampling-clock PLL. It carries a hard placement blockage and routing
obstructions on li1 and met1 to met4. The rows end at its west edge, so that no
tap or filler lands in it. The power grid generator stops its met1 rails and met4
straps at the obstruction; only the met5 straps of the chip grid cross it.

Macros
~~~~~~

``flow/scripts/macro_place.tcl`` finds the macros by master and instance path and
places them in two rows. Every macro edge carries pins (port 0 data on the bottom
in met4, port 0 controls on the left in met3, ``dout1`` on the top in met4, port 1
controls on the right in met3), so every edge gets a channel of at least 60 um,
also toward the die edge and the keep-out. Only R0, MX, MY and R180 are used.

=============  ==========================  ======  ==========================================
row            macros, west to east        orient  reason
=============  ==========================  ======  ==========================================
south          snapshot 0, 1, 2            R0      port 0 (capture writes) faces the lane
                                                   receivers below, ``dout1`` the logic band
north          history avg, history last,  MY      port 0 data faces the engine below, port 1
               spectrum                            controls face the register file in the west,
                                                   ``dout1`` the window registers in the north
                                                   channel
north, east    snapshot 3                  R0      port 0 (capture writes and x reads, 70 pins)
                                                   faces the logic band
=============  ==========================  ======  ==========================================

The south row stands on a strip of 200 um for the lane receivers and capture
writers. The north row leaves a channel of 100 um to the north edge for the APB
and scan pins. The channels within a row are equal: (2,639.02 - 10.12 - 3 x 683.1)
/ 4 = 144.9 um in the south row, which ends a channel short of the keep-out, and
(2,995.98 - 3 x 479.78 - 683.1) / 5 = 174.7 um in the north row. The logic band
between the rows is 722 um high at snapshot 3. Every macro top edge lies 0.8 um
above a multiple of 6.9 um (628.70 um in the south row, 1,767.20 um in the north
row), the offset that routed clean on earlier sky130 blocks.

The vertical channels within each row carry soft placement blockages, so that
the placer keeps its logic out of them and leaves their mouths to global routing;
buffers may still go there.

Global routing works on tiles of 6.9 um (15 met2 tracks) from the die origin. A
tile that a macro edge cuts has no capacity across that edge, and the first global
route overflowed in 104 such tiles along the macro top edges, where cells sat in
the free part of the tile. The tap step therefore ends the rows 6.9 um short of
every macro (``flow/scripts/tapcell.tcl``), which keeps the free part of every cut
tile empty. The top-edge offset of 0.8 um keeps the ``dout1`` pins (0.53 um below
the edge) in the tile above the edge, so that they are reached without crossing
into the macro.

Pins
~~~~

``flow/scripts/pins.tcl`` places every port on a track: met2 on the north and south
edges, met3 on the east and west edges.

==========  ===========================================  ==============================================
edge        ports                                        position
==========  ===========================================  ==============================================
south       ``lane_data``, ``lane_frame``, ``lane_clk``  four groups of 26 at 2.76 um, lane 0 westmost;
                                                         lanes 0 to 2 under their snapshots, lane 3
                                                         between snapshot 2 and the keep-out (see
                                                         the outline for a narrow die). In each
                                                         group Q[11:0], the clock, I[11:0], the frame
                                                         bit, so the clock pin is the 13th of 26
east        ``gain_atten``, ``gain_strobe``              at 4.76 um, band by band from the south,
                                                         between the keep-out and snapshot 3
north       APB (``pclk`` in the middle of its group)    at 4.6 um above history avg
north       ``scan_en``, ``test_mode``, ``scan_in``,     at 4.6 um at the middle of the edge, each
            ``scan_out``                                 chain's input beside its output
west        ``rst_n``, ``clk_core``                      in the middle of the logic band
==========  ===========================================  ==============================================

Lane capture fences
~~~~~~~~~~~~~~~~~~~

Each lane's 25 rising-edge and 25 falling-edge capture flops are the flops whose D
the lane's data and frame pins reach through the port buffer. They are kept in an
exclusive region of 110.4 x 38.08 um (14 rows) centred on the lane's clock pin
against the south edge, so that every data bit and the clock travel the same
short distance. The flops fill about a third of the region. The global placer
diverges on regions in this release (it counts the fixed area of the whole core
into each region), so ``flow/scripts/lane_fences.tcl`` creates the regions right
after global placement and moves each flop above its own pin, rising-edge flops in
the fifth row and falling-edge flops in the tenth. The detailed placer legalizes
them inside the region. The port buffers move over their pins, just above the
region.

SRAM edge cells and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM signal pin and every output port has a cell of its own beside it, so
that the long nets of the block end on standard cell pins, which the repair of
each stage can buffer and the antenna repair can protect with diodes. In
release-2 they ended on the macros: long met3 runs on the 0.06 um2 address gates
of snapshot 3 broke the antenna rule, address inputs saw up to 0.93 ns of slew at
ss, and SRAM outputs drove wires of up to 56 fF against their 27.56 fF. The scan
outputs were worse. The chains are stitched after the port buffering, so each
``scan_out`` pin hung on its last flop's ``Q`` net, and ``repair_design`` ended
that net on a ``buf_16`` 1.8 mm from the pin (``scan_out[6]``, 0.98 ns).

The edge cells are in the flow from release 1.3 on (``SRAM_EDGE = 1`` in
``flow/config.mk``). Releases 1.0 to 1.2 held them back: in release-4, the only
routed run with them then, two lane 3 capture flops came onto a late leaf (0.528
ns of lane skew against 0.5), and the ECO's router left three trunk nets open
beside them (run record release-4). At the area-recovery floorplan they leave the
routed ECO less to repair and keep the trunk and lane skews (run record
sram-edge, section Routed ECO with the edge cells).

``flow/scripts/sram_edge.tcl`` adds the cells from ``flow/scripts/resize_pre.tcl``,
after global placement and the scan stitch and before ``repair_design``, which
then buffers the nets that lead to them and away from them. It finds the macros
by query and takes each pin's centre from the master's pin shapes through the
instance's transform.

=====================================  ==============================  =====
pins                                   cell                            count
=====================================  ==============================  =====
SRAM inputs (``addr``, ``din``,        ``buf_2`` driving the pin       329
``wmask``, ``csb``, ``web``)           (``sram_edge_in_*``)
SRAM inputs tied to a constant         a ``conb_1`` of their own       64
                                       (``sram_edge_tie_*``)
SRAM outputs with loads                ``buf_4`` as the only load      352
                                       (``sram_edge_out_*``)
output ports                           ``buf_4`` driving the port      75
=====================================  ==============================  =====

The clock pins keep the clock buffers of the tree stage, and the 96 SRAM outputs
without loads get no cell. Of the port buffers, 62 are the port buffers of global
placement, moved to their pins and set to ``buf_4`` (19 of them were ``buf_12``
after the placer's timing repair, with up to 1.8 mm of wire to their pins); the
13 scan outputs get new ones (``scan_out_<n>_port_buffer``). A ``buf_2`` drives
about 10 um of wire and the 6.89 fF of an SRAM input, and a ``buf_4`` loads an
SRAM output with at most 6 fF at placement and 14 fF at global route (run
sram-edge).

Each cell goes on the free row sites nearest its pin, with one free site left on
either side for the padding of a tie cell and for antenna diodes. Since the rows
end 6.9 um short of every macro, the nearest sites lie 7.4 to 9.9 um from an SRAM
pin, and 9.1 to 9.9 um from a port inside the core margin. The cells land 8 to
19 um from their pins. Along the densest edge (port 0 data, a pin every 3.8 um)
they fill the first two or three rows below the macro.

The cells are fixed (``FIRM``), so the legalizers and ``repair_timing`` leave
them in place. None is ``dont_touch``: ``repair_design`` stops with RSZ-3006 when
it has to buffer a net with a ``dont_touch`` load. In one trial run the global
route stage had to, because the router had taken the 10 um net of an SRAM output
on a detour worth 85 fF. ``repair_design`` can still resize a fixed cell, and a
larger cell that overlaps another fixed cell fails the next placement check. Each
SRAM output buffer, whose net is long, therefore gets room to grow to a ``buf_8``
before the next fixed cell; the other cells drive short nets. The antenna repair at global route sets every
cell whose net gets a diode back to ``PLACED``, so ``flow/scripts/route_post.tcl``
fixes again the cells that were fixed before it.

With the edge cells, long nets end on standard cell gates, and the SRAM outputs no
longer reach their load limit, which had made ``repair_design`` split many of
their nets. The antenna repair at global route then needed 5,298 diodes, up to 40
on one 700 um net to a read register, against 3,414 in release-2.
``flow/scripts/resize_pre.tcl`` therefore runs ``repair_design -max_wire_length
500`` before the stage's own repair. It puts repeaters on 379 long nets, and the
count fell to 3,026. The tool warns that any bound below 3,160 um adds wire delay,
but at global route the clk_core setup slack at ss was 0.72 ns with the bound and
0.70 ns without it. The figures are those of run sram-edge.

``make edge-report`` reads a placed or later database (``EDGE_ODB``, with its SDC
beside it) and fails unless every SRAM signal pin and output port has its buffer
or tie cell within 20 um. It prints the distances, the nearest rows and the nets'
length, slew and load at ss with placement parasitics.

Spare cells
~~~~~~~~~~~

A metal-only ECO needs gates and flops in the base layers. ``flow/scripts/spares.tcl``
adds 84 groups of eleven cells after global placement, from the placement hook,
once the lane fences exist and before the scan stitch.

===========================  ========================================  ======
cell                         use                                       count
===========================  ========================================  ======
``conb_1``                   ties every input of the group             1
``inv_2``                    inverter                                  1
``nand2_1``, ``nor2_1``      two-input gates                           1 each
``a21oi_1``, ``o21ai_1``     AND-OR and OR-AND inverting gates         1 each
``xor2_1``                   parity, comparators                       1
``mux2_1``                   selects                                   1
``buf_4``                    drive for a longer patch wire             1
``dfrtp_1``                  flop with asynchronous reset              2
===========================  ========================================  ======

A group takes 102.6 um2, and the 84 groups take 8,618 um2, 1.4% of the other
standard cells. Each lane fence gets one group inside its region. The other
groups go to the units in proportion to their cell area after global placement,
at least one each: correlator 19, FFT 18, power spectrum 17, gain controller 6,
snapshot store 5, register file 2, APB bridge 1 and each lane receiver 3. A unit's
cells are cut into parts of equal area along the longer side, and each group
starts at the cell nearest the centre of its part, where the detailed placer
legalizes it.

Every input is tied low by the group's tie cell, and each flop's ``RESET_B`` is tied
high. Outputs are left open. The gates, the tie cell and its two nets are
``dont_touch``, so no repair uses or removes them. The flops are not, because the
tree builder stops on a ``dont_touch`` sink (ODB-0370). Their clock pins are on the
clock of the unit's flops (``clk_core``, ``pclk`` or the lane clock), so the tree
already reaches them and a patch needs no clock wire. They are plain flops and
stay out of the scan chains. Note that ``global_connect`` skips ``dont_touch``
cells, so the supplies are connected before the flag is set.

The instances are named ``spare_<region>_<group>_<cell>``. The floorplan check
(``tests/check_floorplan.py``) counts the groups of every region, their share of
the area, their cells, ties, open outputs and flags, and it leaves them out of the
utilization and of the scan checks. The hand-off view ``feedback_controller.spares.tsv``
lists each spare with its cell, clock domain, region and place (integration notes,
section Spare cells).

Power grid
----------

``flow/scripts/pdn.tcl`` builds one grid for ``VDD`` and ``VSS``:

=======  ==========  ========  ===========================================
layer    width (um)  pitch     role
=======  ==========  ========  ===========================================
met1     0.48        2.72      rails on every row
met4     1.60        27.14     straps, vias down to the rails
met5     1.60        27.20     straps, the block's supply pins (chip grid)
=======  ==========  ========  ===========================================

The SRAM supply rings (``vccd1``, ``vssd1``) have met4 sides; a macro grid joins
them to the met5 straps that cross each macro, and the core grid keeps its met4
out of the macros. Global connection rules tie ``VPWR``, ``VPB`` and ``vccd1`` to
``VDD`` and ``VGND``, ``VNB`` and ``vssd1`` to ``VSS``.

Clock trees
-----------

``clk_core`` enters at the west pin, in the middle of the logic band, and runs east
as a designed trunk (``flow/scripts/core_trunk.tcl``, called from
``flow/scripts/cts_pre.tcl``):

* The pin drives a ``clkbuf_16`` beside it. Its net runs 1.74 mm east along the
  middle of the band and feeds two spine drivers, three branch buffers and the MAC
  array's clock gate.
* The band is split into two halves of equal width, each with a spine of about
  1.2 to 1.3 mm. The west spine driver sits in the middle of its spine and the east
  one at the west end of its own, where the root net ends.
* Sixteen ``clkbuf_16`` taps stand on the trunk line. Each drives 256 flops grouped
  by x, so the taps are 110 to 390 um apart. Below each tap the tree builder makes
  only a local tree: a root buffer, one or two H-tree levels and leaves of up to 16
  flops within 50 um (``clock_tree_synthesis -clk_nets`` with the tap nets). With
  leaves of up to 30 flops within 80 um (route-trunk) the builder made strips up to
  427 um long below the taps, and 759 clock pins had more than 150 ps of slew at tt
  at placement (614 after routing); with 16 within 50 um, one pin had, on lane 3.
* The builder's H-tree hung up to 16 leaf buffers on one branch buffer (0.40 pF,
  0.61 ns of slew at ss), and the 205 flops below it were the latest of the tree.
  ``flow/scripts/cts_post.tcl`` splits a branch buffer of the core trees with more
  than eight buffers on its net in two, each half of the loads with its own buffer
  of the same depth. The MAC gate's tree keeps its branches: its registers are the
  earliest of the tree, and split they came another 0.1 ns earlier.
* Three branch buffers on the root net drop down the nearest channels to the south
  and north strips of logic, each to a tap at the channel mouth.
* Both clock gates are placed in the middle of their registers. Their enable nets
  get a ``buf_4`` beside the driver and one every 300 um, since nothing repairs slew
  after the tree. The MAC gate hangs on the root net. The FFT store gate lies
  600 um beyond the east end of the root net and has a root buffer of its own at
  the pin, whose net runs straight to the gate. In route-trunk that net ended on a
  feed buffer at the root net's end: the gate's clock pin then saw 1.25 ns at ss
  against 0.81 ns on the root net, and its 1,152 registers, seven stages deep, were
  the latest sinks (3.47 ns at placement). Without the feed buffer it sees 0.82 ns.
* After the tree is built, a gated tree whose earliest register lies more than
  0.45 ns under the latest sink of ``clk_core`` gets a ``clkbuf_8`` between its
  gate and the tree, up to three in a row, as long as its own latest register
  stays under the latest sink (``flow/scripts/gated_balance.tcl``). With the FFT
  store in two compact banks its tree came out shallow: on the placement
  parasitics of the area-recovery netlist its registers lay at 2.70 to 2.90 ns
  and the MAC gate's at 2.74 to 2.91 ns, against a latest sink at 3.46 ns, so
  clk_core spread over 0.76 ns. Two buffers on each gate moved them to 3.07 to
  3.29 ns and the spread to 0.59 ns (test on that run's clock-tree database).
* The root, spine, branch and gate root nets carry a non-default rule at double
  width and spacing on met3 (east and west) and met4 (the channel drops).

At ss the stages take about 0.61 to 0.68 ns (root, 0.43 pF on one ``clkbuf_16``),
0.76 to 0.84 ns (spine), 0.37 to 0.41 ns (tap) and 0.9 to 1.5 ns (local tree). The tree builder moves each listed net's driver to the
middle of its sinks, by up to 1.4 mm for one branch buffer, so every trunk buffer
is placed on free row sites and fixed. It also leaves a flop that forms a cluster
on its own on a buffer above the leaves, about 0.5 ns early, and
``flow/scripts/cts_post.tcl`` moves such flops to the nearest leaf of their own
tree.

The SRAM clock pins leave the clock net during tree building, because the builder
would put the seven macros on a tree of their own and clock them well ahead of the
registers. ``flow/scripts/sram_clocks.tcl`` then gives each pin a ``clkbuf_8``
beside the macro edge, fed from the net above the leaf buffer of the nearest
ungated ``clk_core`` flop, so that the macro sits at the depth of the registers
around it.

Each lane clock has a local tree from its pin, and ``pclk`` a small one at the
north edge. Latency at the register and SRAM clock pins after the tree of run
release-2 (runs/release-2.rst), from the placement parasitics, with one corner
loaded at a time (the stock H-tree of the first placement had 4.05 to 4.97 ns on
``clk_core`` at ss):

=================================  ================  ==========  ===============
sinks                              ss latency (ns)   ss spread   ff latency (ns)
=================================  ================  ==========  ===============
``clk_core``, every sink (6,152)   2.90 to 3.42      0.52        1.13 to 1.37
FFT store gate subtree (1,152)     3.05 to 3.40      0.35        1.21 to 1.35
SRAM clock pins (14)               2.97 to 3.33      0.37        1.19 to 1.34
lane 0 to 2                        1.00 to 1.36      0.36        0.41 to 0.55
lane 3                             1.58 to 1.93      0.35        0.64 to 0.77
``pclk``                           0.78 to 0.79      0.01        0.31 to 0.32
=================================  ================  ==========  ===============

The core tree then meets its targets (3.5 ns insertion, 0.6 ns skew over every
register and SRAM clock pin), and the lane trees theirs (3.0 ns, 0.5 ns). These
figures use placement parasitics, with met3 resistance for every clock net. The
routed figures are in the run records.

Timing repair
~~~~~~~~~~~~~

The tree step repairs no timing itself (``SKIP_CTS_REPAIR_TIMING = 1``).
``flow/scripts/cts_post.tcl`` sets ``::clock_tree_built``, reads the functional SDC
again, so that the port budgets count from the clock arrival at the registers,
and repairs setup and then hold at both corners with margins of 0.05 ns and
0.10 ns. ``flow/scripts/shift_hold.tcl`` then repairs hold under the shift SDC in
a session of its own, since a port delay taken at the mean clock arrival cannot be
replaced once read. It covers the paths that only test mode opens, such as the
reset pins that ``test_mode`` passes straight to the flops, and the scan paths
under shift's own budgets. The lane pins have the functional window in both modes
(2.0 ns either side of each edge at the pins), so the repair of the functional SDC
already covers them. Up to release-2 the shift SDC gave them a minimum input delay
of 0 from the mean clock arrival, and a separate lane repair put a hold buffer
before every capture flop, which cut the functional lane setup from +1.23 ns to
+0.08 ns at ss (design review finding 11).

Lane window centring
~~~~~~~~~~~~~~~~~~~~

After the repair, ``flow/scripts/lane_centre.tcl`` compares, for each lane and
edge, the worst setup slack at ss with the worst hold slack at ff on the capture
flops. Where the two differ by more than 0.3 ns, a delay cell goes before the D
pin of each capture flop of that lane and edge, of the type (``buf_1``,
``dlymetal6s2s_1`` or ``dlygate4sd1_1`` to ``dlygate4sd3_1``) that brings the two
slacks closest. Lane 3, whose tree also reaches its FIFO flops in the south strip,
is clocked about 0.5 ns later than the other lanes, so it has the most setup
slack and gets the longest cells.

The tree step also renames the lane tree buffers and nets, which the tree builder
names after the port (``clknet_leaf_0_lane_clk[0]``). Such a name reads as a bus
bit in the written netlist, and sign-off then found no parasitics on the lane
trees. Every ``scan_in`` port gets a ``buf_4`` there too, since the chains are
stitched after the port buffers.

``scan_en`` and ``test_mode`` are constants in the functional SDC, so the port
buffering skips them and the resizer would leave ``scan_en`` as one net to all
8,867 scan flops (global routing saw it with 8,870 pins).
``flow/scripts/resize_pre.tcl`` frees both and gives each a port buffer before
``repair_design``, which then builds buffer trees for them.

Routing
-------

Signals route on met1 to met4 and clocks on met3 and met4; met5 carries only the
supply. ``flow/scripts/route_pre.tcl`` holds back 35% of met1, 30% of met2 and 10%
of met3 and met4 for pin access and vias; the placer never sees these values.
Global routing then finishes with no overflow (22% of the resources used, 5.3 m of
wire).

Antennas are repaired in ``flow/scripts/route_post.tcl`` after the timing repair at
global route, in five rounds with a ratio margin of 30%, against the gate area that
the run-time SRAM LEFs give the macro inputs. About 680 nets break the rule after
the first route, most on met3. The stock repair in the global route step reroutes
without allowing overflow, and one unit of overflow in a tile just above the top
edge of history last, whose vertical capacity the macro edge cuts, stopped the
step. Our repair allows the overflow and leaves it to the detailed router. It
runs on placement parasitics, because with the stage's global-route parasitics it
stopped after its last round with EST-0104 (inconsistent parasitics state) on the
trunk tree. Up to three rounds of antenna repair follow detailed routing
(``MAX_REPAIR_ANTENNAS_ITER_DRT``); one round left seven nets over the rule, most
of them on SRAM address pins.

The diodes load their nets, and on the first routed run 305 diode pins broke the
0.75 ns slew limit at ss. A design-rule repair after the antenna repair, with an
incremental reroute, crashed the global route step (signal 11), so it is not in
the flow. Instead ``flow/scripts/route_pre.tcl`` gives the stage's own repair,
which runs before the antenna repair, margins of 20% on slew and load. With them,
release-2 had 8 pins over the slew limit and 4 SRAM outputs over their 27.56 fF
(246 and 9 in release-1, without them; the clock trees changed too). With the SRAM
edge cells no SRAM pin or output port is over either limit at global route (run
sram-edge), but they are held back (above). The routed ECO below repairs what is
left on the extracted parasitics.

Detailed routing converged from 49,954 violations after the first iteration to
none after nine, in 45 minutes on eight threads (runs/route-stock.rst). Most of
the early violations are met1 shorts, since met1 carries 41% of the wire.

Routed ECO
~~~~~~~~~~

The route rule runs an ECO between detailed routing and fill. It keeps the router's
database as ``5_2_drt.odb``, writes its own as ``5_2_eco.odb``, and only then copies
that to ``5_2_route.odb``, which the filler step reads. It takes three OpenROAD
sessions:

* ``flow/scripts/eco_extract.tcl`` extracts ``5_2_drt.odb`` with OpenRCX, using the
  kit's max deck for the slow corner and its min deck for the fast one
  (``5_2_drt_slow.spef``, ``5_2_drt_fast.spef``), and reports slew, load, setup,
  hold and antennas on them. Sign-off extracts ss with the max deck too. The
  platform's single deck read ``scan_out[5]`` at 0.62 ns where sign-off read 0.82 ns.
* ``flow/scripts/eco.tcl`` reads both SPEF files and repairs, with the route
  stage's layer settings, padding and the platform's dont-use cells. It first
  evens out the clock trees (below). Every gate pin that breaks an antenna rule on
  the router's database gets a ``buf_4`` beside it (SRAM inputs only until
  release-17, which ended with a scan flop's SCD pin over the met1 rule after five
  rounds of diodes). ``scan_en`` and ``test_mode`` are freed from their case
  analysis while the design rules are repaired, so that their buffer trees are
  repaired too. ``repair_design`` runs with 10% margins on slew and load. It
  decides on its own wire estimate, so every net with a pin still within 20% of a
  limit on the extracted parasitics is then repaired again alone, all other nets
  held by ``dont_touch``:

  - where all its loads lie within 200 um of each other and 250 um or more from
    the driver, a ``buf_8`` beside them drives them, so that a wire that crosses an
    SRAM (where no repeater can stand) ends on one input;
  - ``repair_design`` runs on these nets with 40% margins and 300 um between
    repeaters;
  - the driving buffer of each of these nets that spans more than 300 um becomes a
    ``buf_16``, since a detour round a macro can double the estimated wire.

  Until release-17 such a net got a single ``buf_8`` beside the driver or halfway
  to the centre of the loads, which left 11 pins over the slew limit there
  (runs/release-17.rst). Setup and hold are then repaired at both corners with the
  flow's margins (0.05 and 0.10 ns), with ``scan_en`` and ``test_mode`` at 0 again.
* ``eco_extract.tcl`` extracts the result in the same way (``5_2_eco_slow.spef``,
  ``5_2_eco_fast.spef``) and reports the same figures.

The core tree leaves routing with its sinks spread by about 0.62 ns at ss, against
0.6 ns, and the spread inside each leaf is small (record clock-skew). The ECO takes
the late arrival of every register and SRAM clock pin of ``clk_core`` at the slow
corner, and each leaf buffer that drives a pin more than 0.50 ns under the latest
gets a ``clkbuf_16`` before its input. The new buffer has the input load of the
leaf's own ``clkbuf_16``, so the branch above keeps its delay, and it delays the leaf
by about 0.2 ns, which leaves those registers well under the latest. On release-3's
routed database this took 91 buffers and brought the skew from 0.617 to 0.500 ns
(``eco_extract.tcl`` reports it before and after). Each lane clock gets the same
treatment over the flops that capture its pins, with an aim of 0.40 ns against the
lane target of 0.5 ns, a falling-edge flop counted from the falling edge. The hold
repair then covers the paths into the delayed registers.

Only new and resized cells (and tie cells) are legalized. The others are locked
around ``detailed_placement``. Every net whose pins changed or moved loses its
wires, incremental global routing routes it, and ``detailed_route`` runs with the
arguments of the flow's detailed routing. The router can leave a net that the ECO
did not change in pieces without reporting it (release-4, three trunk nets open).
The ECO therefore writes DEF before it changes anything and after each routing
round, ``flow/scripts/wire_pieces.py`` counts the pieces of every net's wire in
both, and an unchanged net in more pieces than before loses its wire and is routed
again with its non-default rule. Each round also repairs antennas, five rounds at
most.

The script joins a net's wire shapes by layer and via, and also through the metal
of the pins that the net connects. Each cell and macro pin gives the rectangles of
its LEF ports, placed and turned with its instance, and each block pin its own
shapes. Two pieces that land on the same pin count as one, as they do in LVS. The
LEF files are those of ``SC_LEF`` and ``ADDITIONAL_LEFS`` in the flow's
environment, or those given with ``--lef``. Without the pin metal, release-10's ECO
flagged two nets that sign-off's LVS found connected in its last four checks, and
each of those checks cost another router run of about 190 s. Release-4's DEFs were
written from its ``5_2_drt.odb`` and ``5_2_eco.odb``, and the nets whose pins or
cells its ECO changed were skipped.

==========  ===========  =======  ====================  ======================
DEFs        nets read    skipped  flagged, wire only    flagged, with pins
==========  ===========  =======  ====================  ======================
release-10  83,804       226      2                     0
release-4   84,056       51       4                     3
==========  ===========  =======  ====================  ======================

On release-10 the wire of ``clknet_3_6__leaf_u_ringing_detector/u_fft32/store_clk``
is in three pieces, which meet on the li1 of the ``X`` pin of its ``clkbuf_16`` and
of the ``A`` pin of ``clkload197``. The two pieces of ``net16116`` meet on the diode
``ANTENNA_3847``. On release-4 ``net2330`` (2 pieces) meets on the ``Q`` pin of
``u_snapshot_store/u_snapshot2/read0_q$_DFF_P_``. The three trunk nets stay
flagged (``clk_core_root`` 2, ``clk_core_spine_east`` 2, ``clk_core_gate_root_18``
3), the same three that sign-off's LVS found open.

``make wire-pieces`` runs the script on the ECO's last pair of DEFs, or on
``PIECES_BEFORE`` and ``PIECES_AFTER`` with ``PIECES_SKIP``. ``make
wire-pieces-fault`` cuts the longest straight wire of ``clk_core_root`` out of a
copy of the routed DEF and fails unless exactly that net is flagged. On release-10
it took out 121.72 um of met4 and the script printed ``clk_core_root 2``.

Extraction runs in sessions of its own because it rewrites every wire of the
database in memory, and a detailed router started afterwards in the same session
stopped with DRT-1010 (non-orthogonal wires) on nets that the ECO had not touched.
The clock nets with non-default rules (57 on release-2) drop their rules while the
ECO routes and get them back before the database is written. A new router session
finds spacing markers on their wires that are not in the database (474 on
release-2, nearly one at every jog of the double-width trunk), and it rerouted the
trunk to clear them. A pin that the router finds no access point for (DRT-1231)
stops the router, though its net is routed. On the area-recovery netlist a plain
reroute of the routed database stopped on such a pin too, and every later run in
the same session kept the violations that the stopped run had left (418 in
release-11, box for box, even with the nets that they named unrouted). So a stop
now ends the ECO's session and lists the pins' nets in
``results/5_2_eco_unroute.txt``. The Makefile then runs the ECO again from the
same database, three sessions at most, and each later session unroutes the
listed nets before its first detailed route. With its own wire gone the pin
found an access point in release-11. After a complete run that leaves
violations, the nets that they name lose their wires and are routed again,
twice at most, before the ECO fails.

The ECO fails make when a session stops, a SPEF is missing, or routing violations
or unrouted nets are left. If nothing needs repair within these margins, it says so
in its log and passes ``5_2_drt.odb`` on unchanged, without rerouting. Run again on
its own result it is not idle, since a new buffer can leave a pin just inside a
margin. Slew, load and antenna figures that are left are reported and judged by
sign-off. The ECO times the functional SDC only. The router stops and the trials on
release-2 are in the run record "routed-eco", sections "Cause and fix" and "Trials on
release-2".

Scan
----

Swap
~~~~

``flow/scripts/scan_swap.tcl`` runs after the floorplan and replaces every flop by
its scan twin of the same function (``dfxtp`` by ``sdfxtp``, ``dfrtp`` by
``sdfrtp``, ``dfstp`` by ``sdfstp``, ``edfxtp`` by ``sedfxtp`` and so on). Synthesis
builds the lanes' falling-edge flops, which have no reset, from ``dfxtp`` behind an
inverter on the lane clock. These become ``sdfrtn_1`` on the lane clock itself, with
``RESET_B`` tied high, so that every chain sees a real falling-edge flop, and the
inverter goes. ``SCE`` joins ``scan_en`` at the swap. ``test_mode`` is already in
the RTL (reset bypass and SRAM deselect), and ``scan_en`` drives the test enable of
both clock gates.

Chains
~~~~~~

``flow/scripts/scan_stitch.tcl`` stitches the chains after global placement. It
traces every flop's clock pin back through buffers, inverters and clock gates to a
clock port and sorts the flops by domain. No chain crosses a clock, so no lockup
latch is needed.

=========  =================  ==========================================================
chain      clock              flops (first full placement)
=========  =================  ==========================================================
0 to 3     ``lane_clk[i]``    468 each: the lane's 25 falling-edge capture flops first,
                              then its rising-edge flops
4          ``pclk``           68: the APB side of the bridge
5 to 12    ``clk_core``       865 or 866 each: the core flops split by height into
                              eight bands of equal count
=========  =================  ==========================================================

Within a chain the flops follow a serpentine through 40 um strips, west to east and
back. The falling-edge flops lead the lane chains, so that no captured bit is lost
on the first shift edge. ``scan_in[i]`` feeds the first flop's ``SCD`` and the last
flop's ``Q`` replaces the tie that held ``scan_out[i]`` low in the RTL. No chain may
end on a synchronizer's first stage (the ``meta`` flop of ``sync_bit`` and
``reset_sync``); the stitch moves another flop to the end where it would.

Checks
------

The global placement hook fails the flow on any of these, as plain tool commands:

* a constraint in ``flow/constraints/func.sdc`` that matches nothing (the SDC is
  read again and every "not found" is an error),
* an unconstrained endpoint, an unclocked register, a combinational loop or a bad
  generated clock (``check_setup``),
* a macro that is not fixed, lies outside the core, overlaps another or the
  keep-out, or is turned by 90 degrees, or a macro supply ring that no met5 via
  reaches,
* a supply shape that is not connected (``check_power_grid``) or a supply pin on
  no net after ``global_connect``.

``tests/check_floorplan.py`` then reads the placed database and prints each item:
the die height against the highest bound of ``floorplan.json``, utilization
without the keep-out within a point of the floorplan's 46% (or of the expected
figure when a macro bound binds), the
keep-out (position, size, hard blockage, routing obstructions, no cells, no signal
wires, no supply shapes below met5), every port on its edge and layer, lanes in band
order west of the keep-out with each clock pin in the middle of its group, gain pins
north of the keep-out, seven macros in R0, MX, MY or R180 without overlap and with
60 um channels, signal routing on met1 to met4, and the thirteen chains traced from
``scan_in`` to ``scan_out`` (one clock each, falling-edge flops first in the lane
chains, no synchronizer first stage at the end, every scan flop on exactly one
chain, core chains of equal length). ``make check-floorplan-fault`` writes two
damaged copies of the placed database, one with a macro turned R90 and one with
``lane_clk[0]`` moved by 20 um, and fails unless the check fails on both.
