Area recovery in synthesis
==========================

At ``MAC_COUNT`` = 2 the block synthesizes to 76,954 standard cells and seven
SRAMs (556,292 um2 of standard cells, 8,217 flops), about twice the
requirements' estimate of 38,000 cells. We measured release-10's synthesis unit
by unit and tried ABC settings that recover area on paths with slack while the
arithmetic keeps the structure that timing needs. Every trial is release-10's
RTL and SDC, synthesized in the flow's ``make synth`` (Yosys 0.69, hierarchical,
ss_100C_1v60).

``flow/scripts/area_table.py`` prints the tables below from the flow's
statistics report (``reports/synth_stat.txt``) or from the netlist
(``results/1_2_yosys.v`` with ``--liberty``). Both give the same figures on
release-10. It stops with an error when a module block, an area line or a
submodule is missing, or when the cells of a module do not add up to its
reported area. We checked it on a copy of release-10's report cut in half, on
one with a line taken out of the gain controller's block, on the Yosys log
(which holds no statistics), and on a netlist cut in half, and it failed on each.

What the flow ran
-----------------

``SYNTH_ARGS = -noabc`` removes only the generic ABC pass inside Yosys's
``synth``. The flow's own ``abc`` call at the end of synthesis still maps every
module to cells. With ``ABC_AREA = 1`` it runs ``abc_area.script`` (``strash;
dch; map -B 0.9``, then buffering and sizing). That script has no required time:
the flow passes ``-D 13.333`` from the SDC, which ABC reads as picoseconds, and
neither of the flow's scripts holds the ``{D}`` that Yosys fills in. So ABC mapped
every path in every module for the least delay that it could reach. The
largest share of the logic came out as ``nand2_1`` (24,835 cells), although
release-10's placed ``clk_core`` paths had 1.49 ns of slack at the worst.

Release-10
----------

=================================  ======  =========  =====
unit                               cells   area um2   flops
=================================  ======  =========  =====
correlator                         21,366  132,138    1,401
  complex_mac x2                   12,732  68,831     420
  energy_accumulator               3,060   25,498     417
  own logic and clock gate         5,574   37,809     564
ringing_detector                   40,539  267,752    3,187
  fft32                            21,252  137,144    1,569
  power_spectrum                   19,287  130,608    1,618
gain_controller                    5,056   35,958     564
lane_receiver x4                   4,824   70,933     1,932
snapshot_store                     2,276   17,939     372
register_file                      1,314   8,011      88
update_sequencer                   801     5,380      84
apb_bridge                         222     3,981      125
sram wrappers (logic only)         511     13,935     462
top and core reset synchronizer    45      265        2
total                              76,954  556,293    8,217
=================================  ======  =========  =====

The SRAM wrappers are the four ``sram_512x32`` inside the snapshot store and
the three ``sram_256x32`` at the top, and the snapshot store's row leaves its
four out. The SRAMs add 1,710,292 um2.

================  ======  =========  =====
cell type         cells   area um2   share
================  ======  =========  =====
edfxtp_1          5,677   170,474    30.6%
nand2_1           24,835  93,221     16.8%
nand3_1           7,300   36,535     6.6%
dfxtp_1           1,620   32,431     5.8%
inv_1             7,461   28,006     5.0%
nor2_1            6,776   25,434     4.6%
xor2_1            2,821   24,707     4.4%
dfrtp_1           866     21,671     3.9%
o21ai_0           4,310   21,571     3.9%
a21oi_1           2,430   12,162     2.2%
o22ai_1           1,381   8,640      1.6%
nand2_2           1,016   6,356      1.1%
clkbuf_1          1,336   5,015      0.9%
nand3_2           345     3,453      0.6%
o21ai_1           676     3,383      0.6%
all flops         8,217   225,994    40.6%
clock gates       2       45         0.0%
================  ======  =========  =====

Scan flops appear only after the floorplan's scan swap, so synthesis has none.
The flops take 41% of the area, and no mapping setting changes them by more
than four. The enable
flops (``edfxtp_1``) are mostly the FFT working store, the bin sums and the lane
FIFOs.

Trials
------

The trials replace the flow's ABC script through a wrapper of the synthesis
script. Rebuilt in the same way, the release-10 setting gave release-10's
netlist to the cell. Every trial has a quick timing figure, and two were also
placed. The quick figure is the ``clk_core`` setup slack
at ss on the synthesized database after ``repair_design`` alone, with ideal
clocks and no wires, scan or derates. It ranks mapping settings in 20 seconds.
Release-10 reads +4.63 ns there and +1.49 ns on its placed database, so the
quick figure is about 3.1 ns optimistic. The placed figure is
``estimate_parasitics -placement`` on ``3_place.odb`` with the ``func`` SDC and
ideal clocks, which is how the flow's own placement report times it.

=====  =============================================  ======  =========  ======
trial  ABC setting                                    cells   area um2   quick
=====  =============================================  ======  =========  ======
rel10  flow's area script, least delay                76,954  556,293    +4.63
a      as rel10 without ``-noabc``                    62,319  497,646    +2.14
b      flow's speed script (``ABC_AREA = 0``)         52,148  532,859    -3.16
c      as d without ``-noabc``                        42,186  465,679    -4.14
d      ``&nf -D 9000``                                41,978  479,559    +1.43
e      ``&nf -D 6000``                                41,978  482,933    +1.43
f      ``map -D 9000``                                74,368  530,420    +4.49
g      ``map -a`` (area only)                         58,668  478,314    +1.43
h      ``amap``                                       50,757  448,508    -0.50
i      ``map -D 13333``                               58,694  478,345    +2.38
j      rel10's on arithmetic units, d on the rest     70,863  546,016    +3.89
k      ``map -D 11000``                               65,562  499,304    +3.42
m      k on arithmetic units and gain, d on the rest  62,191  498,630    +3.42
n      k without ``-booth``                           75,309  536,301    +3.55
=====  =============================================  ======  =========  ======

Every ``-D`` setting is followed by buffering, ``upsize`` and ``dnsize`` against
the same target. The arithmetic units of j and m are the complex MACs, the
energy accumulator, the correlator, the FFT and the power spectrum, each a
module of its own that the hierarchy keeps.

* Yosys's generic ABC pass (a, c) folds the prefix adders into ripple chains.
  The worst path of a runs through such a chain of ``nand2_1`` and inverters in
  the power spectrum's alarm threshold (10.5 ns, against 8.0 ns for the worst
  path of rel10). ``-noabc`` stays.
* The flow's speed script (b) and the area mappers ``&nf`` and ``amap`` (d, e,
  h) pick slow cells at ss, such as ``or4_1`` and ``or3_4`` at 0.8 to 1.2 ns each
  on the correlator's tap squares. ``&nf`` gave the same netlist for 6 and 9 ns,
  so its target did not bind.
* ``map`` with a required time (f, i, k) keeps the structure of the coarse pass
  and trades delay for area smoothly. The area recovered comes from the
  arithmetic units, the FFT and the power spectrum above all.
* Keeping the arithmetic units on rel10's mapping (j) saves only the 6,100
  cells of the control logic and the lane receivers. Mapping those for area in
  k (giving m) saves 3,400 cells more with no change in area or timing, for a
  second script and a list of modules.
* Without ``-booth`` (n) the units with multipliers (MACs, energy, FFT and
  power spectrum) cost 9,700 cells and 37,000 um2 more for the same timing, so
  ``-booth`` stays.

Placed timing
-------------

Trials i and k ran through placement (``make place`` and ``3_place.odb``,
``NUM_CORES=4``) on release-10's outline (2,963.78 x 1,852.32 um, keep-out
370.76 um), so that only the netlist differs.

=====  =======  ===  ========  ===================================================  ==========
trial  WNS      TNS  clk_core  worst clk_core path                                  placed um2
=====  =======  ===  ========  ===================================================  ==========
rel10  +0.332   0    +1.487    ``u_fft32/out_imag1[3]`` to ``u_power_spectrum/``     715,435
                               ``square_imag1[32]`` (ringing detector, 10.91 ns)
k      +0.339   0    +0.802    ``u_correlator/y_delay[0][14]`` to                    664,078
                               ``g_mac[0].u_mac/qi[18]`` (complex MAC, 11.67 ns)
i      +0.135   0    +0.331    ``u_fft32/w_real[3]`` to ``u_fft32/br_wr[28]``         643,143
                               (FFT twiddle product, 12.11 ns)
=====  =======  ===  ========  ===================================================  ==========

WNS and TNS are over every clock group, in ns at ss. The placed area counts the
standard cells of ``3_place.odb`` with taps, scan flops, port buffers and the
placer's repair, as the flow's metrics give it. In rel10 and k the worst path
overall is a lane's falling-edge capture from its pin (``lane_clk2`` and
``lane_clk0``, +0.33 and +0.34 ns), which synthesis does not touch. In i it is
``lane_frame[3]`` at +0.135 ns, where the placer's repair put a ``buf_12``
(``place18231``) behind the port buffer and added 0.215 ns. Global placement
read -0.23 ns (TNS -2.35 ns) for k and -0.30 ns (TNS -1.90 ns) for i, against
-0.21 ns (TNS -2.47 ns) for rel10. Neither trial has a negative slack on the
placed database.

The floorplan generator sizes the die from the cell area. For trial i it chose
2,911.8 x 1,819.68 um with a keep-out of 364.32 um, and global placement then
stopped in the power-grid check (``PSM-0069``): the tap cells of row 130, just
above the keep-out, had no VSS connection. Any setting that shrinks the logic
gives a smaller outline, so the keep-out and the power grid must be checked at
the new size before such a change lands.

Recommendation
--------------

We recommend trial k for ``flow/config.mk``, with ``flow/scripts/synth.tcl`` as
the synthesis script:

.. code-block:: make

    export SYNTH_HIERARCHICAL = 1
    export SYNTH_ARGS = -noabc -booth
    export ADDER_MAP_FILE =
    export SYNTH_SCRIPT = $(SCRIPTS)/synth.tcl
    export ABC_CLOCK_PERIOD_IN_PS = 11000

``ABC_AREA`` goes, since the wrapper replaces the script that it selects. The
Makefile counts ``flow/scripts/synth.tcl`` among the inputs of synthesis. A
synthesis from the changed configuration in an empty build folder gave a
netlist and a database identical to trial k.

* k saves 11,392 cells (15%) and 56,989 um2 of synthesized area (10%), and
  51,357 um2 (7%) at placement. The FFT, the power spectrum and the complex
  MACs give most of it.
* k keeps +0.80 ns on ``clk_core`` at placement. Release-10 lost about 1 ns
  there between placement (+1.49 ns) and sign-off (+0.52 ns, in the FFT),
  through the clock trees and the routed wires, so k can end near zero and
  leave the post-CTS repair a little to do.
* i saves 18,260 cells (24%) and 77,947 um2 (14%). Its +0.33 ns on
  ``clk_core`` at placement would go negative by about 0.7 ns on release-10's
  loss. That is within reach of the post-CTS repair but not proven, so we hold
  it back until a run through routing.

No setting that meets timing comes near the estimate of 38,000 cells. The
closest, d, has 41,978 cells but reads 3.2 ns worse than rel10 on the quick
figure, which on rel10's placed slack comes to about -1.7 ns. The flops take
226,000 um2 in every trial, and the ringing detector still holds 35,454 cells
in k. Getting nearer the estimate takes changes to the RTL, which these trials
do not make.

Not checked
-----------

No trial went past placement. Clock trees, routing, hold, the routed ECO and
every sign-off check are not run on the new netlists. Equivalence, the bench on
the synthesized netlist and the four-state run must pass on the new netlist too,
since ABC now maps differently. We did not try ``SYNTH_WRAPPED_OPERATORS``, a
required time between 11.0 and 13.3 ns, or the kit's full-adder map with the
new script.

Restructured ringing detector
-----------------------------

The table put the ringing detector at 40,539 cells, against a plan of about
10,000, so its RTL changed under the freeze rule (*Feedback controller:
specification*, section Ringing detector). The FFT working store lies in two
banks of single-port rows, stages 3 and 4 of the FFT are interleaved so that one
squarer pair takes one bin a cycle, and the bin sums are four sub-rings of eight
with one adder and one comparator. The threshold product and the spectrum
write-back are unchanged. Synthesized with trial k's setting in an empty build
folder:

========================  =======  =========  ============
unit                      trial k  RTL and k  change
========================  =======  =========  ============
``fft32``                 18,880   14,137     -4,743 cells
``power_spectrum``        16,574   13,031     -3,543 cells
ringing detector          35,454   27,168     -8,286 cells
total standard cells      65,562   57,284     -8,278 cells
standard cell area (um2)  499,304  457,221    -42,083 um2
flops                     8,217    8,191      -26
========================  =======  =========  ============

Against release-10 the block has 19,670 fewer cells (26%) and 99,071 um2 less
standard-cell area (18%). The flops still take 226,000 um2, half of it.

MAC count
---------

The trial synthesis rule sets ``MAC_COUNT`` to the accepted count whose
synthesis comes nearest the requirements' 38,000 cells. With the restructured
RTL and trial k's setting:

===========  ======  =========
MAC_COUNT    cells   area um2
===========  ======  =========
2            57,284  457,221
4            66,992  517,514
8            86,424  637,561
===========  ======  =========

Each pair of MACs adds about 4,700 cells, so 2 stays the count, and the update
period stays 28,800/2 + 3,200 = 17,600 core cycles.


Routed
------

The restructured RTL with trial k's setting went through detailed routing in
release-11 and release-15 (run records of those names), with no run reaching
sign-off yet:

==========================  ==================  ==================================
figure                      release-10          release-15 (router's database)
==========================  ==================  ==================================
synthesized cells           76,954              57,284
standard cell area          556,292 um2         457,221 um2 (synthesis)
die                         5,489,869 um2       5,235,246 um2 (utilization binds)
global route overflow       0                   0
router violations           0                   0
setup at ss                 +0.527 ns           +0.462 ns
hold at ff                  +0.086 ns           +0.068 ns
clk_core before the ECO     skew 0.617 ns       skew 0.609 ns
power at tt                 128.6 mW            not measured
==========================  ==================  ==================================

The release-10 column is that run's router database as well, so both are read
the same way. The die shrinks by only 5%, since the seven SRAMs (1.71 mm2) stay
and the outline keeps 46% utilization.

Signed off
----------

Release-18 (runs/release-18.rst) closed the recovered netlist to SIGNOFF PASS as
release 1.2, with one ``make signoff`` from a clean clone of 92bf743 and an empty
build folder. Against release 1.1, both from their sign-off runs:

===========================  ==================  ==================
figure                       release-10 (1.1)    release-18 (1.2)
===========================  ==================  ==================
synthesized cells            76,954              57,284
placed cells                 87,672              66,775
cell area after routing      706,405 um2         607,892 um2
die                          5,489,869 um2       5,235,246 um2
wire length                  3,467,469 um        2,714,260 um
power at tt, workload        128.6 mW            124.5 mW
clock network power at tt    20.9 mW             19.6 mW
setup at ss, hold at ff      +0.522, +0.101 ns   +0.455, +0.091 ns
clk_core skew at ss          0.500 ns            0.499 ns
===========================  ==================  ==================

The cell area falls by 14% and the die by 5%, since the seven SRAMs (1.71 mm2)
stay and the outline keeps 46% utilization. The power falls by 3%: the SRAMs take
72.3 mW of it in both, as far as their Liberty states.
