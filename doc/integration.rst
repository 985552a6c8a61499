Feedback controller: integration notes
======================================

The feedback controller (``feedback_controller``) is one flat hard block in
sky130hd. It takes the four DDR lanes from the channelizer, one per band, and
drives a 6-bit attenuation per band to the RF gain sequencer. Software reaches it
through a 32-bit APB3 slave. The block measures 2,894.32 x 1,808.80 um, holds
67,979 placed cells (924 of them spare cells) and seven OpenRAM SRAMs, and is timed at 75 MHz at ss (1.60 V,
100 C). Its ports and registers are specified in *Feedback controller:
interface*.

Release 1.3 of the block is run release-19, one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit 33dc9a7 into an empty build
folder with an empty ``HOME``. It ran at twelve threads for 93 minutes and gave
SIGNOFF PASS. Every measured figure in this note comes from that run. The tables
of insertion delays, port timing, scan timing, port budgets and pins were printed
by ``flow/views/figures.py`` from its views (``make integration-figures
RUN=release-19``). The other figures come from its sign-off report, its logs and
the project's own reports on its sign-off parasitics. Its verdict is given at the
end of this note.

Release 1.2 was run release-18 (commit 92bf743), release 1.1 run release-10
(commit 599a917), and release 1.0 run release-3, which missed the ``clk_core``
skew. Release 1.3 has the function, outline, pins and supply straps of release
1.2 and differs from it in these points:

* Spare cells for metal-only ECOs, 84 groups of eleven cells, listed in a new
  view (section Spare cells).
* A buffer or tie cell beside every SRAM signal pin and every output port (the
  SRAM edge cells), which changes the load that each output port's driver sees
  inside the block.
* The routed ECO put 30 skew buffers into ``clk_core`` (49 in release 1.2), and
  the spare flops joined the clock trees. Every insertion delay changed (section
  Clocks).

Hand-off views
--------------

``make views`` writes the views from whichever final database is current, and
``make signoff`` runs it after the final stage. They are build products under
``build/feedback_controller/views/`` and are not kept in the repository. The
figures and logs of the view sessions go to ``views_work`` beside them.

===============================================  ==================================================
file                                             content
===============================================  ==================================================
``feedback_controller.gds``                      routed block with the seven SRAM layouts merged in
``feedback_controller.lef``                      abstract: outline, pins, supply pins on met5,
                                                 obstructions on li1 to met4 less the keep-out
``feedback_controller.v``                        final netlist without fill, tap and decap cells
``feedback_controller.pg.v``                     final netlist of every cell with supply pins, for
                                                 LVS
``spef/<corner>.spef``                           parasitics of the routed block at each corner
``sdc/<mode>_<corner>.sdc``                      constraints of ``func`` and ``shift``, standing
                                                 alone
``lib/feedback_controller_<mode>_<corner>.lib``  timing model for each mode and corner
``feedback_controller.spares.tsv``               spare cells for metal-only ECOs: instance, cell,
                                                 clock domain, region and place
===============================================  ==================================================

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, the
kit's cell corners. The SRAMs have a typical Liberty only, which stands in at
every corner.

The GDS contains the SRAM layouts themselves, not references to them. They are
the kit's cells shape for shape (see the section on checks below).

Placement and pins
------------------

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The outline is a rectangle of 2,894.32 x 1,808.80 um with its origin at the
south-west corner. The south-east square of 362.02 um
(x from 2,532.30 to 2,894.32 um, y from 0 to 362.02 um) is kept free for the
repeater's sampling-clock PLL. It holds no cell, no signal wire and no block power
below met5. Only the block's met5 supply straps cross it.

The abstract leaves the keep-out open. Its obstructions on li1, met1, met2, met3
and met4 are two rectangles each that cover the block less the keep-out, so the
chip can place the PLL there and route to it on every layer up to met4. Note that
``write_abstract_lef`` alone would cover the keep-out, because the layout carries
routing obstructions there on li1 to met4, and it would also obstruct met5 over
the whole block. We therefore replace its obstructions with these rectangles.
Over the rest of the block the chip has only met5 between the supply straps.

Pins
~~~~

Every signal pin is a 0.28 x 2.0 um shape (met2) or a 2.0 x 0.3 um shape (met3)
at the die edge, on a routing track. The table gives the pins in order, from the
west on the south and north edges and from the south on the west and east edges,
with the position of the pin centre along the edge in um.

=====  =====  ========================================  =======  =======
side   layer  pins                                      first    last
=====  =====  ========================================  =======  =======
west   met3   rst_n                                     957.78   957.78
west   met3   clk_core                                  964.58   964.58
south  met2   lane_data[0] ... lane_data[11]            435.39   465.75
south  met2   lane_clk[0]                               468.51   468.51
south  met2   lane_data[12] ... lane_data[23]           471.27   501.63
south  met2   lane_frame[0]                             504.39   504.39
south  met2   lane_data[24] ... lane_data[35]           1236.71  1267.07
south  met2   lane_clk[1]                               1269.83  1269.83
south  met2   lane_data[36] ... lane_data[47]           1272.59  1302.95
south  met2   lane_frame[1]                             1305.71  1305.71
south  met2   lane_data[48] ... lane_data[59]           2038.03  2068.39
south  met2   lane_clk[2]                               2071.15  2071.15
south  met2   lane_data[60] ... lane_data[71]           2073.91  2104.27
south  met2   lane_frame[2]                             2107.03  2107.03
south  met2   lane_data[72] ... lane_data[83]           2431.79  2462.15
south  met2   lane_clk[3]                               2464.91  2464.91
south  met2   lane_data[84] ... lane_data[95]           2467.67  2498.03
south  met2   lane_frame[3]                             2500.79  2500.79
east   met3   gain_atten[0] ... gain_atten[5]           754.46   778.26
east   met3   gain_strobe[0]                            783.02   783.02
east   met3   gain_atten[6] ... gain_atten[11]          787.78   811.58
east   met3   gain_strobe[1]                            816.34   816.34
east   met3   gain_atten[12] ... gain_atten[17]         821.10   844.90
east   met3   gain_strobe[2]                            849.66   849.66
east   met3   gain_atten[18] ... gain_atten[23]         854.42   878.22
east   met3   gain_strobe[3]                            882.98   882.98
north  met2   presetn                                   211.83   211.83
north  met2   psel                                      216.43   216.43
north  met2   penable                                   221.03   221.03
north  met2   pwrite                                    225.63   225.63
north  met2   paddr[0] ... paddr[11]                    230.23   280.83
north  met2   pwdata[0] ... pwdata[31]                  285.43   428.03
north  met2   pclk                                      432.63   432.63
north  met2   prdata[0] ... prdata[31]                  437.23   579.83
north  met2   pready                                    584.43   584.43
north  met2   pslverr                                   589.03   589.03
north  met2   scan_en                                   1385.29  1385.29
north  met2   test_mode                                 1389.89  1389.89
north  met2   scan_in[0], scan_out[0] ... scan_out[12]  1394.49  1509.03
=====  =====  ========================================  =======  =======

The pitch is 2.76 um in the lane groups, 4.76 um on the east edge and 4.6 um on the
north edge, except for 4.14 um between ``scan_in[0]`` and ``scan_out[0]``. In each
lane group the 12 Q bits come first, then the clock, the 12 I bits and the frame
bit, so the clock pin is the 13th of 26. The lanes lie west of the keep-out and the
gain pins north of it.

The lane window holds at the block pins, so the chip must route each lane's 25
bits and its clock as a matched group from the channelizer.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.80 V nominal), whose pins are
its met5 straps. There are 66 straps of ``VSS`` and 65 of ``VDD``, 1.60 um wide,
running east to west across the core (x from 10.12 to 2,884.20 um). ``VSS`` starts
at y = 23.68 um and ``VDD`` at y = 37.28 um, and the nets alternate every 13.6 um,
so each net repeats every 27.2 um. Inside the block they connect down through met4
straps to the met1 rails of the cells and to the ``vccd1`` and ``vssd1`` rings of
the seven SRAMs, which share the block's supply.

The chip grid must connect to these straps and must not run met5 of its own
across the block. Its met5 either continues the straps at the same y positions or
ends at the block edge and joins them there. The PLL in the keep-out lies under
the straps and must leave met5 to them.

=================================  ==================================================
figure                             value
=================================  ==================================================
static IR drop inside the block    0.06% (1.09 mV on ``VSS``, 0.74 mV on ``VDD``)
                                   against at most 3% per rail, with ideal supplies
                                   over the 66 pin shapes of ``VSS`` and the 65
                                   of ``VDD``
power at tt on the workload        125.3 mW (func, ``tt_025C_1v80``)
of which in the SRAMs              72.3 mW, namely 47 mW assumed for the macros
                                   when active and 25.3 mW from their typical
                                   Liberty
of which in the clock network      19.8 mW
leakage                            0.10 mW
SRAM power assumed when active     8 mW per 512x32 and 5 mW per 256x32
=================================  ==================================================

The 3% per rail is the block's share, counted from its met5 pins. The drop in the
chip's grid up to those pins adds to it and must be budgeted at the chip level.
The power uses the activity of the bench's workload run at the functional clock
rates.

Clocks
------

=============  ===========  ===============================================  =========
port           frequency    source                                           registers
=============  ===========  ===============================================  =========
``clk_core``   75 MHz       chip PLL                                         6,246
``lane_clk``   30.72 MHz    forwarded with each lane by the channelizer,     476 each
                            both edges used
``pclk``       25 MHz       APB clock of the chip                            70
=============  ===========  ===============================================  =========

The six clocks are asynchronous to each other, so the chip needs no phase
relation between them. Every crossing is synchronized inside the block. The
register counts include the spare flops (134, 8 per lane and 2).

The insertion delay is the latency from the clock pin to the register clock pins,
with an ideal edge at the pin and no driver, midway between the early and late
arrival. The chip balances its own clock trees against the mean. The models carry
the same latencies as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
each clock pin.

=========  =========  ===================  ===================  ===================
clock      registers  ss                   tt                   ff
=========  =========  ===================  ===================  ===================
clk_core   6246       2.67 (2.41 to 2.89)  1.51 (1.37 to 1.64)  1.01 (0.92 to 1.10)
lane_clk0  476        1.03 (0.99 to 1.10)  0.59 (0.56 to 0.63)  0.40 (0.38 to 0.43)
lane_clk1  476        1.03 (0.95 to 1.11)  0.59 (0.54 to 0.64)  0.40 (0.37 to 0.44)
lane_clk2  476        1.05 (1.00 to 1.13)  0.60 (0.57 to 0.65)  0.41 (0.39 to 0.45)
lane_clk3  476        1.32 (1.22 to 1.43)  0.75 (0.69 to 0.81)  0.51 (0.46 to 0.54)
pclk       70         0.61 (0.60 to 0.62)  0.36 (0.35 to 0.36)  0.25 (0.24 to 0.25)
=========  =========  ===================  ===================  ===================

Each entry is the mean over the clock's registers in ns, with the earliest and
latest register in parentheses. The ``clk_core`` figures include the 30 skew
buffers that the routed ECO put in front of the earliest leaves. On its own
extraction the ECO moved the earliest of the 6,262 ``clk_core`` sinks at ss from
2.574 to 2.655 ns, the latest from 3.146 to 3.153 ns and the skew from 0.572 to
0.497 ns (run release-19). It also put two buffers on ``lane_clk3``.

Against release 1.2 the ``clk_core`` mean stayed at 2.67 ns at ss, the earliest
register moved from 2.43 to 2.41 ns and the latest from 2.90 to 2.89 ns. The
lane latencies rose by up to 0.05 ns (``lane_clk3``, 1.27 to 1.32 ns), and each
lane tree now reaches 476 registers, the spare flops among them. A chip tree
balanced to release 1.2 must be balanced again.

The block's own constraints put a ``buf_4`` in front of each clock pin as well
(see the next section), which adds its own delay to these latencies. It adds most
on ``lane_clk[3]``, whose pin carries 94 fF.

Port timing
-----------

Budgets
~~~~~~~

The block is constrained with every input, the clock ports included, driven by
``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF, in both modes. The
chip must keep to these or time the block again with its own drivers and loads. Most
inputs load their driver with less than 20 fF. The largest loads in the ss model are
``lane_clk[3]`` (94 fF), ``scan_in[5]`` (65 fF) and ``scan_in[8]`` (59 fF). Budgets
count from the mean clock arrival at the block's registers, except for the lanes,
which are timed against their clock pin.

===================================  ===================  ================================================
ports                                clock                budget at the pin
===================================  ===================  ================================================
``lane_data``, ``lane_frame``        ``lane_clk[i]``      valid from 2.0 ns before to 2.0 ns after every
                                                          edge, in both modes
``psel``, ``penable``, ``pwrite``,   ``pclk``             input delay 16 ns
``paddr``, ``pwdata``
``prdata``, ``pready``, ``pslverr``  ``pclk``             output delay 20 ns
``gain_atten``, ``gain_strobe``      ``clk_core``         output delay 6.0 ns
``scan_in``, ``scan_out`` (func)     chain clock          input 40% and output 50% of the period
every port in ``shift``              chain or own clock   input delay 16 ns, output delay 20 ns of 40 ns
===================================  ===================  ================================================

``paddr[1:0]`` and ``pwdata[31:16]`` are not read, so they have no timing.
``rst_n`` and ``presetn`` are asynchronous in ``func`` (see Resets).

The hand-off SDC carries these budgets as plain delays against the clock. The
flow's SDC places each budget on the register nearest the mean arrival, and
OpenSTA takes that register's late arrival for a maximum and its early arrival
for a minimum. The hand-off SDC adds exactly those arrivals to the budget at each
corner, so it gives the same port slacks as the block's own sign-off. For example,
at ss the input budget of ``psel`` (16 ns after the mean ``pclk`` arrival)
becomes ``set_input_delay 16.7344 -max``. Every port of a group carries the
same values:

=====================  ======  ===============  ===============  ===============
ports                  delay   ss               tt               ff
=====================  ======  ===============  ===============  ===============
APB inputs             input   16.740 / 0.670   16.425 / 0.385   16.291 / 0.263
APB outputs            output  19.260 / -0.670  19.575 / -0.385  19.709 / -0.263
gain port              output  3.072 / -2.649   4.344 / -1.498   4.895 / -1.000
scan_in[4]             input   16.740 / 0.670   16.425 / 0.385   16.291 / 0.263
scan_out[4]            output  19.260 / -0.670  19.575 / -0.385  19.709 / -0.263
scan_in[5] to [12]     input   8.261 / 2.649    6.989 / 1.498    6.438 / 1.000
scan_out[5] to [12]    output  3.739 / -2.649   5.011 / -1.498   5.562 / -1.000
lane 0 data and frame  input   14.276 / 2.000   14.276 / 2.000   14.276 / 2.000
lane 1 data and frame  input   14.276 / 2.000   14.276 / 2.000   14.276 / 2.000
lane 2 data and frame  input   14.276 / 2.000   14.276 / 2.000   14.276 / 2.000
lane 3 data and frame  input   14.276 / 2.000   14.276 / 2.000   14.276 / 2.000
=====================  ======  ===============  ===============  ===============

Each entry is the ``-max`` and ``-min`` delay of ``func`` against the clock pin, in
ns. The lane values are the window itself (16.276 ns half period less 2.0 ns, and
2.0 ns), since the lanes are timed against their pin. In ``shift`` the same SDC
files give 16 ns and 20 ns of the 40 ns period against each chain's clock, with the
arrivals added in the same way.

Timing models
~~~~~~~~~~~~~

The models time every port against its clock pin, with an ideal clock edge and
without clock uncertainty. The chip adds the delay of its own clock driver and its
uncertainty. The lanes give these worst setup and hold figures over both
edges, in ns:

======  ===========  ============  ============
lane    ss           tt            ff
======  ===========  ============  ============
lane 0  0.05 / 0.76  -0.07 / 0.46  -0.08 / 0.33
lane 1  0.03 / 0.80  -0.08 / 0.49  -0.09 / 0.35
lane 2  0.06 / 0.76  -0.07 / 0.47  -0.08 / 0.33
lane 3  0.05 / 0.94  -0.10 / 0.56  -0.13 / 0.40
======  ===========  ============  ============

The APB and gain ports give these figures, in ns:

=============================  ============  ============  ============
arc                            ss            tt            ff
=============================  ============  ============  ============
APB inputs, setup on pclk      2.71          1.59          0.88
APB inputs, hold on pclk       -0.07         0.05          0.06
APB outputs, pclk to output    1.65 to 2.23  0.89 to 1.16  0.59 to 0.76
gain port, clk_core to output  4.85 to 5.81  2.68 to 3.23  1.76 to 2.11
=============================  ============  ============  ============

Output delays are taken at the assumed 20 fF. In ``shift`` the scan ports give
these figures, worst over the chains of each row:

=======  ===================  ===================  ===================
chains   ss                   tt                   ff
=======  ===================  ===================  ===================
0 to 3   1.88 / -0.97 / 5.25  1.01 / -0.52 / 2.83  0.62 / -0.32 / 1.85
4        0.98 / -0.66 / 2.58  0.49 / -0.32 / 1.36  0.30 / -0.19 / 0.90
5 to 12  0.10 / 1.29 / 5.91   0.02 / 0.79 / 3.20   -0.00 / 0.54 / 2.09
=======  ===================  ===================  ===================

Each entry is the setup and the hold of ``scan_in`` and the latest ``scan_out``
after the clock edge, in ns. On the core chains ``scan_in`` must therefore be held
1.43 ns after the ``clk_core`` edge at the pin at ss, because the core tree is long.

The lane figures give the worst setup and hold over the 25 bits of a lane and both
clock edges. The window at the pins leaves 2.0 ns on each side, from which the
chip's clock uncertainty must also be taken (0.652 ns on setup and 0.05 ns on
hold in the block's own constraints). The block's own STA, with a ``buf_4`` on
every input and that uncertainty, gave these slacks in ns:

======  =============  =============  =============
lane    ss             tt             ff
======  =============  =============  =============
lane 0  +1.42 / +0.98  +1.48 / +1.37  +1.46 / +1.54
lane 1  +1.46 / +0.92  +1.50 / +1.33  +1.48 / +1.51
lane 2  +1.44 / +0.96  +1.49 / +1.36  +1.47 / +1.53
lane 3  +1.48 / +0.62  +1.53 / +1.18  +1.54 / +1.41
======  =============  =============  =============

The lanes are not the worst paths of the functional mode. Its worst setup slack
at ss is +0.526 ns, inside the power spectrum (run release-19). The two tables differ by
the driver on the clock pin, which the models leave to the chip. Its delay comes
late on the clock side, so without it the setup at the pin is higher and the hold
lower, by up to 0.18 ns and 0.39 ns on lane 3 at ss.

No arc of the models starts or ends at an SRAM, so none of these figures rests on
the SRAMs' typical Liberty.

Resets
------

Both resets are active low, can be asserted asynchronously and in any order, and
are released synchronously inside the block, so the chip needs no reset
synchronizer of its own.

=============  =======  ===============================================================
reset          minimum  what it does alone
=============  =======  ===============================================================
``rst_n``      160 ns   clears the core, the register file and the four lane domains,
                        sets every attenuation to 63 and holds ``gain_strobe`` at 0.
                        APB transfers complete with ``pslverr`` until the core is out.
``presetn``    160 ns   clears the APB side of the bridge only. ``pready``, ``pslverr``
                        and ``prdata`` are 0 while it is low, and the core runs on.
=============  =======  ===============================================================

``pclk`` must run while ``rst_n`` is held, because the APB side sees the core reset
through a synchronizer. The 160 ns are four ``pclk`` cycles. The SRAMs keep their
contents through either reset. In ``func`` the block bounds the assertion path of
``rst_n`` to 13.333 ns and that of ``presetn`` to 40 ns, far inside the minimum
length.

Test mode and scan
------------------

In functional mode ``scan_en`` and ``test_mode`` must be tied to 0. For scan shift
both are 1 and every clock port runs at 25 MHz (40 ns). ``test_mode`` bypasses
the reset synchronizers, so ``rst_n`` and ``presetn`` drive the flops directly and
must be held high while shifting. It also keeps every SRAM deselected. ``scan_en``
selects the scan input of every flop and enables both clock gates. The block has
no memory test.

The block has 13 scan chains, each on the clock of its own domain, with no chain
crossing a clock:

=========  ==================  =======  =====================================================
chain      clock               flops    order
=========  ==================  =======  =====================================================
0 to 3     ``lane_clk[i]``     468      lane i, its falling-edge capture flops first
4          ``pclk``            68       APB side of the bridge
5 to 12    ``clk_core``        764      core, split into eight chains of equal length
=========  ==================  =======  =====================================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. A pattern therefore needs 764
shift cycles (30.6 us at 25 MHz). Since a lane chain starts with falling-edge
flops, ``scan_in[0]`` to ``scan_in[3]`` are timed against the falling edge of
their lane clock. The chains are stitched after placement, so only the final
netlist carries them, and ``scan_out`` is 0 in the RTL.

Spare cells
-----------

The block holds 84 groups of spare cells in its base layers for a metal-only ECO,
spread over every unit in proportion to its logic and one in each lane's capture
fence. A group has a ``conb_1`` tie cell, an ``inv_2``, a ``nand2_1``, a
``nor2_1``, an ``a21oi_1``, an ``o21ai_1``, an ``xor2_1``, a ``mux2_1``, a
``buf_4`` and two ``dfrtp_1`` flops. Every input is tied low by the group's tie
cell (``RESET_B`` high), and every output is open. The gates and tie cells are
``dont_touch``. The flops are clocked from the clock of their region, so a patch
that takes one needs no clock wire, and they are not on a scan chain.

``feedback_controller.spares.tsv`` lists every spare cell, one line each:

=============  ==============================================================
column         content
=============  ==============================================================
instance       ``spare_<region>_<group>_<cell>``, as in the netlists and the GDS
cell           the library cell
domain         the clock port of the group's flops (``clk_core``, ``pclk`` or
               ``lane_clk[n]``)
region         the unit or lane fence that the group serves
x_um, y_um     the cell's origin in the block, in um from its south-west corner
orientation    the cell's orientation
=============  ==============================================================

To find the nearest free ``nand2_1`` of ``clk_core`` to a point (x, y), sort
the lines of that cell and domain by distance. For example, for (1200, 900)::

   awk -F'\t' -v x=1200 -v y=900 '$2 ~ /nand2_1$/ && $3 == "clk_core" \
       {d = ($5 - x) ^ 2 + ($6 - y) ^ 2; print d, $1}' feedback_controller.spares.tsv | sort -g | head -3

A patch then disconnects the spare's inputs from its tie net, connects them to
the new logic, and routes only the changed nets. The list is written from the
final database by ``flow/views/spares.tcl`` and is read back against the
netlist view: every listed spare must be in the netlist as the listed cell and
every spare in the netlist must be listed, each group must have the same cells
and one domain, and every place must lie inside the block. The list does not
track spares that a later ECO uses. Such an ECO writes a new list from its own
database.

How the views are made
----------------------

Each view comes from the final database, the final GDS or the flow's SDC of each
mode, so a new final stage makes them again.

* GDS. ``flow/views/gds.py`` copies ``6_final.gds`` in KLayout. The flow's merge
  reads both SRAM files into one layout, and the ten leaf cells that both contain
  (bit cells, decoder gates and flops) end up with each shape twice. The copy
  gives every cell of both SRAMs the shapes of the kit's own file again.
  The geometry is unchanged by this, and DRC and LVS of release-19 passed on the
  flow's file.
* Abstract and netlists. ``flow/views/abstract.tcl`` runs ``write_abstract_lef``
  in OpenROAD and replaces its obstructions as described above. The same session
  writes both netlists with ``write_verilog``, the second with
  ``-include_pwr_gnd``.
* SPEF. ``flow/views/extract.tcl`` extracts each corner with OpenRCX in a
  session of its own. The platform's rule file holds a single nominal model, so
  the corners take the kit's OpenRCX rules (``max`` at ss, ``nom`` at tt and
  ``min`` at ff). The tech LEF gives no via resistance, so the session sets the
  kit's nominal values per cut (``mcon`` 9.3, ``via`` 4.5, ``via2`` and ``via3``
  3.41, ``via4`` 0.38 ohm). On release-10 these files matched the parasitics of
  its sign-off run value for value at every corner, apart from the escaping of a
  few hierarchical net names. That comparison was not repeated on release-18 or release-19.
* SDC. ``flow/views/constraints.tcl`` reads the database, the corner's SPEF and
  the flow's SDC in OpenROAD, writes it back with ``write_sdc`` and resolves each
  budget as described under Budgets. Nothing in it sources another file.
* Liberty. ``flow/views/model.tcl`` reads the final netlist, the corner's SPEF and
  the hand-off SDC in OpenSTA and runs ``write_timing_model``. Each mode and
  corner is written in a session of its own, because with several corners loaded
  the fast model gets the slow delays and hides hold misses. The session drops
  the driving cells of the clock ports before it writes the model, since with
  them the buffer's delay would sit in every arc. The same session measures the
  insertion delays above.

How the views are checked
-------------------------

``make views`` ends by reading every view back with the tool that consumes it
(``flow/views/check_views.py``), and fails if one cannot be read or is wrong:

* The abstract in OpenROAD with the tech LEF. It must be a block of the layout's
  size, with a pin for every port of the netlist, supply pins on met5 alone, no
  obstruction in the keep-out, and met1 to met4 covered elsewhere.
* Each netlist in OpenROAD, linked against the kit's cells and the SRAM abstracts.
* The GDS in KLayout. It must have one top cell of the block's size, four and three
  instances of the two SRAMs, and SRAM cells with the kit's shape count and size.
* Each model in OpenSTA, as the one cell of a stub netlist that connects every
  port. It must have every port of the netlist, and the arcs named above for every
  timed port (both edges of each lane clock, the APB ports on ``pclk``, the gain
  port on ``clk_core``, and in ``shift`` each chain's ``scan_in`` and ``scan_out``
  on its clock).
* Each SDC in OpenSTA with the netlist and its corner's SPEF. It must source
  nothing, and the worst setup and hold slack at every port must be within 1 ps of
  those under the flow's SDC.

On release-19 all 17 checks pass (``17 passed, 0 failed``), and every SDC gives the
port slacks of the flow's SDC within 0.1 ps (0.0 ps in ``func`` at ff).
``make views-fault`` makes a copy of the views with one of the abstract, the netlist, the
GDS, one model, one SDC and the spare list cut in half, and fails unless the
read-back fails on each. On release-19's views the read-back refused all six: the
LEF in OpenROAD's reader (ODB-0292), the netlist at linking (STA-0171), the GDS at
the end of the file in KLayout, the model with a Liberty syntax error, the SDC
with an incomplete command and the spare list at its cut line. The first version of the GDS check also failed on the flow's own
``6_final.gds``, whose shared SRAM cells hold every shape twice, which is why the
GDS view is written again.

Estimates and open points
-------------------------

* Every timing figure on a path through an SRAM rests on its typical Liberty,
  derated by 10% each way, and is an estimate. No port arc of the models passes
  through an SRAM, but the block's internal paths to and from the SRAMs do.
* The SRAM power of 72.3 mW is an estimate. It adds 47 mW assumed for the seven
  macros when active to the 25.3 mW that their typical Liberty gives on the
  workload. The activity comes from a simulation without cell delays, so glitch
  power is left out of the whole 125.3 mW.
* The static IR drop rests on the same power and on ideal supplies at the met5
  pins, so it is an estimate too.
* The abstract has no antenna figures on its pins, so the chip's antenna check
  cannot see the gate area that each pin reaches inside the block.

Sign-off of release 1.3
-----------------------

Release-19 is signed off. Its run log ends the sign-off with this verdict:

::

   SIGNOFF PASS feedback_controller: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

With ``--record`` the run wrote its 16 recorded figures to ``runs/signoff.csv``
and did not compare them. In the sign-off run:

* setup +0.526 ns at ss in ``func`` (inside the power spectrum), hold +0.100 ns at ff
* no net breaks an antenna rule, and no pin is over the slew, capacitance or
  fanout limit in either mode at any corner
* no clock pin is over 150 ps at tt (worst 134 ps)
* DRC 0 violations and LVS matched, with the SRAMs as black boxes and without
  the density check
* power 125.3 mW at tt on the workload and static IR drop 0.06%

The project's own checks passed in the same ``make``: the floorplan check, the
four-state test (on the RTL and the synthesized netlist), the scan shift test
(all 13 chains of the final netlist), the lane capture report and the clock tree
report (``clk_core`` from 2.656 to 3.154 ns at ss over every register and SRAM
clock pin, skew 0.498 ns against 0.6 and insertion 3.154 ns against 3.5). The
views were written and read back in the same ``make``, and ``make views-fault``
ran afterwards on the same views.

``signoff run --release`` then ran on release-19's layout with the recorded
figures (run record Release 1.3).
