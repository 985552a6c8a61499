SRAM edge cells and port buffers
================================

Release-2 left two kinds of sign-off miss at the SRAMs and the output ports. Four
nets on inputs of snapshot 3 broke the antenna rule, eight pins broke the 0.75 ns
slew limit at ss, and four SRAM outputs drove more than their 27.56 fF. This run
puts a cell of its own beside every SRAM signal pin and every output port, as the
physical design notes describe under "SRAM edge cells and port buffers", and
bounds the wire length at placement.

We copied release-2's build folder and ran the stages from the placement repair to
global routing again on four threads: ORFS's ``do-3_4_place_resized
do-3_5_place_dp do-3_place do-3_place.sdc``, then ``do-cts`` and the shift hold
step as ``make cts`` runs them, then ``do-5_1_grt``. Synthesis, floorplan and
global placement are release-2's. The edge cells are added after global
placement, so both runs start from the same placed database. The clock tree
scripts are those of commit cd7ca93, whose shift hold repair leaves the lane pins
alone, so the lane figures differ from release-2's for that reason as well. A
second run without the wire-length bound took the same steps. Detailed routing,
the GDS and sign-off were not run.

Cause
-----

The antenna misses were long met3 runs that ended on the 0.06 um2 gate that the
run-time LEF gives each SRAM input. One such gate takes one diode, which is not
enough (release-2's sign-off antenna report)::

    Net: u_snapshot_store/u_snapshot3/net12410
      Pin:   u_snapshot_store/u_snapshot3/u_macro/addr1[6] (sky130_sram_2kbyte_1rw1r_32x512_8)
        Layer: met3
          Partial area ratio: 14906.93
          Required ratio: 8338.04 (Side area) (VIOLATED)

The same wires gave the slow address inputs (``u_snapshot3`` ``addr0[3]``, 0.93 ns),
and the SRAM outputs drove long nets themselves (``u_spectrum`` ``dout1[24]``,
56.1 fF). After global placement the drivers of the SRAM inputs stood 188 um from
their pins on the median and up to 995 um.

``scan_out[6]`` (0.98 ns) had no port buffer. The scan outputs are tied low in the
RTL, the port buffering of global placement left them unbuffered, and the scan
stitch then joined each pin to its chain's last ``Q`` net. ``repair_design`` ended that net on
``wire15617``, a ``buf_16`` 1,825 um from the pin. The other output ports had port
buffers, but the placer had put them next to their logic: 19 of the 62 were
``buf_12`` with up to 1.8 mm of wire to the pin.

Fix
---

``flow/scripts/sram_edge.tcl`` runs before the placement repair and adds 820 edge
cells: 329 ``buf_2`` driving the SRAM inputs, 64 tie cells of their own for the
constant SRAM inputs, 352 ``buf_4`` as the only load of the SRAM outputs, and a
``buf_4`` at each of the 75 output ports (62 moved port buffers, 13 new ones for
the scan outputs). That is 694 new cells and 4,387 um2. The cells are fixed on
the free row sites nearest their pins. ``flow/scripts/route_post.tcl`` fixes them
again after the antenna repair, which sets every cell that gets a diode to
``PLACED``. ``flow/scripts/resize_pre.tcl`` then runs
``repair_design -max_wire_length 500``.

Results
-------

At placement (``3_place``, ss, placement parasitics, ideal clocks):

==========================================  ====================  ====================
figure                                      release-2             sram-edge
==========================================  ====================  ====================
longest SRAM input net                      1,182 um              15.1 um
worst slew at an SRAM input                 0.736 ns              0.125 ns
longest SRAM output net                     159 um                19.1 um
worst SRAM output load                      29.9 fF (8 over)      5.8 fF
longest output port net                     1,897 um              12.3 um
worst slew at an output port                0.556 ns              0.084 ns
edge cell to pin                            -                     8.1 to 19.1 um
pins over the slew / load limit (block)     21 / 2                15 / 0
buffers from the placement repair           1,019                 902
placed cells, area                          81,669, 657,890 um2   82,246, 665,331 um2
==========================================  ====================  ====================

At global route (``5_1_grt``, ss, parasitics from the stage's route guides, clocks
propagated):

==========================================  ====================  ====================  ====================
figure                                      release-2             sram-edge             without the bound
==========================================  ====================  ====================  ====================
worst slew at an SRAM input                 0.615 ns              0.144 ns              0.144 ns
worst SRAM output load                      89.3 fF (6 over)      14.0 fF               9.8 fF
worst slew at an output port                0.484 ns              0.086 ns              0.086 ns
pins over the slew / load limit (block)     0 / 6                 0 / 0                 0 / 0
stage repair: slew, load violations         691, 98               575, 0                631, 0
stage repair: buffers                       357                   121                   170
overflow, resources used                    0, 20.79%             0, 20.81%             0, 20.63%
diodes, jumpers                             3,414, 466            3,026, 443            5,298, 403
nets over the antenna rule after repair     0                     0                     1
SRAM pin nets with diodes                   135 (477 diodes)      21 (tie cells)        22 (tie cells)
clk_core setup, hold at ss                  +0.65, +0.29 ns       +0.72, +0.27 ns       +0.70, +0.03 ns
placed cells, area                          87,116, 702,352 um2   86,963, 704,929 um2   88,931, 705,978 um2
==========================================  ====================  ====================  ====================

``make edge-report`` on the global-route database of sram-edge::

    kind     pins  cells                            cell distance  nearest row  max HPWL   max slew   max load
    input     393  329 buf_2 FIRM, 64 conb_1 FIRM   8.1 to 15.1    7.4 to 9.9   15.1       0.125      -
    output    352  332 buf_4 FIRM, 18 buf_6 FIRM, 2 clkbuf_8 FIRM 9.5 to 19.1    8.3 to 9.9   19.1       0.005      7.63 fF
    port       75  75 buf_4 FIRM                    10.5 to 12.3   9.1 to 9.9   12.3       0.084      -
    PASS: every SRAM signal pin and output port has its edge cell within 20.0 um

Every edge cell is still in its place after the clock tree and global route
stages. The stage's repair resized 20 SRAM output buffers within the room that
each one has, and no placement check failed. The worst lane setup slack went
from -0.11 ns in release-2 to +1.03 ns, which we put down to the shift hold change
of commit cd7ca93 rather than to this one.

Without the bound, the edge cells moved the antenna problem rather than removing
it. The SRAM outputs no longer reached their load limit, so the placement repair
left their long nets whole, and the port and input buffers sat at the end of nets
of up to 1.2 mm. The antenna repair put up to 40 diodes on such a net, and one net
of 728 um from an SRAM output buffer to a read register of snapshot 0
(``rdata0[11]``, 22 diodes) was still over the rule after five rounds. With repeaters every 500 um the diode count is below release-2's.

The hold slack of +0.03 ns at ss without the bound was on a scan path in the FFT
and is not on an edge cell. The ff corner and the shift mode were not timed here;
the stage repairs cover both corners.

Failed on the way
-----------------

* With ``dont_touch`` on the tie cells and SRAM output buffers, ``global_connect``
  skipped them (ODB-0383) and left their supply pins unconnected.
* With ``dont_touch`` on the input and port buffers, the placement repair stopped
  with RSZ-3006 (ODB-1211: "Load pin 'place14111/A' is dont_touch"). With it on
  the SRAM output buffers and tie cells only, one of two global route runs stopped
  with the same error on an SRAM output's short net, which the router had taken on
  a detour of 85 fF. No edge cell is ``dont_touch`` now.
* The edge report failed on release-2's placed database, as it must: 741 pins
  without an edge cell within 20 um.

Not checked
-----------

Detailed routing, its antenna rounds, sign-off's antenna and electrical checks on
extracted parasitics, LVS and the clock reports. ``make scan-shift`` passed on the
global-route database (13 chains through the new scan output buffers). The
floorplan check reads the global placement, which this change does not touch, and
was not run again.

Routed
------

Release-4 routed the edge cells for the first time (run record release-4). Antenna,
slew and load passed there apart from one buffer of the routed ECO, but two lane 3
capture flops came onto a late leaf (lane skew 0.528 ns against 0.5), and the
ECO's router left three trunk nets open. Closing those nets by routing them again
made the trunk slower (core skew 0.666 ns, the store gate's clock pin 0.82 ns of
slew). The edge cells are held back in the flow (``SRAM_EDGE = 0``) until the
lane 3 tree and the ECO's routing near them are understood.


At the area-recovery floorplan
------------------------------

The edge cells were judged again on the outline of the area-recovery netlist
(2,894.32 x 1,808.80 um). Release-15's global placement was copied to a scratch
folder, and the placement resize, detailed placement, the clock trees and global
routing ran again there with ``SRAM_EDGE = 1``, at three threads. Both global
routes were read with the own clock reports on placement parasitics:

==========================  =====================  =====================
figure                      release-15             with edge cells
==========================  =====================  =====================
edge cells                  none                   329 input buffers, 64 tie
                                                   cells, 352 output buffers;
                                                   62 port buffers moved, 13
                                                   added
global route overflow       0                      0
clk_core at ss              2.784 to 3.356 ns,     2.804 to 3.345 ns,
                            skew 0.572 ns          skew 0.540 ns
lane 3 at ss                skew 0.441 ns,         skew 0.450 ns,
                            insertion 1.876 ns     insertion 1.876 ns
==========================  =====================  =====================

At global route the edge cells keep the trunk and the lane skew. They stay out of
the flow until a routed run shows the same, since release-4's misses came only
after routing.

Routed at the area-recovery floorplan
-------------------------------------

The same scratch folder then ran detailed routing (ORFS ``do-5_2_route``), the
routed ECO of commit 0c4a465 and its own extraction, at three threads. The
comparison is release-17's router database and ECO (commit 8041cf7, without edge
cells, twelve threads), both read with the own clock reports on each database's
own extracted parasitics:

==========================  =====================  =====================
figure                      release-17             with edge cells
==========================  =====================  =====================
router's database           39 pins over the       4 pins over the slew
                            slew limit, 1 over     limit, 0 over the load
                            the load limit, 2      limit, 0 antenna nets
                            antenna nets
clk_core at ss, router's    2.558 to 3.167 ns,     2.618 to 3.191 ns,
database                    skew 0.609 ns          skew 0.573 ns
lane 3 at ss, router's      skew 0.473 ns,         skew 0.471 ns,
database                    insertion 1.927 ns     insertion 1.924 ns
routed ECO                  first session stopped  one session, routed
                            (DRT-1231), second     clean
                            routed clean
clk_core at ss after ECO    2.671 to 3.168 ns,     2.700 to 3.200 ns,
                            skew 0.497 ns          skew 0.500 ns
lane 3 at ss after ECO      skew 0.339 ns,         skew 0.342 ns,
                            insertion 1.952 ns     insertion 1.952 ns
after ECO                   11 pins over the slew  46 pins over the slew
                            limit, 1 antenna net   limit, 0 antenna nets
==========================  =====================  =====================

Routed, the edge cells keep the trunk and the lane skew, and they leave far fewer
slew and antenna misses on the router's database. The 46 slew pins after the ECO
are 45 scan-enable pins of one net and its driver, on which the ECO of that
commit put a single ``buf_8`` (0.98 ns); release-17's misses come from the same
ECO step (runs/release-17.rst). The runs differ in thread count as well, so the
skew differences of a few tens of picoseconds are within what a rerun moves.

Release 1.2 is built without them all the same: its run repeats release-17's
router database exactly (the same database checksum in release-16 and
release-17 at twelve threads), so the ECO fix could be judged on that database
before the run. With edge cells the router's database would be new and untried.
The edge cells stay held back (``SRAM_EDGE = 0``) as the first change after
release 1.2.

Routed ECO with the edge cells
------------------------------

For release 1.3 the reworked ECO of release 1.2 (commit 92bf743) ran on the same
router database with edge cells, at six threads in a scratch folder. It stopped
on a ``buf_16`` swap: an SRAM output buffer is fixed with room for a ``buf_8``
only, and the legalizer may not move a fixed cell::

   [WARNING DPL-0005] Overlap check failed (1).
    sram_edge_out_268 (sky130_fd_sc_hd__buf_16) overlaps TAP_TAPCELL_ROW_621_33120 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   [ERROR DPL-0033] detailed placement checks failed.

With such a cell set free for that placement, the ECO routed, but two pins of one
net across snapshot 1 stayed over the slew limit (0.83 ns at ss). The net read
0.88 ns on the extracted parasitics before the ECO. The ECO's first repair resized
its driver on the placement estimate, which does not see the detour, and the
close-net list, taken after that repair, then missed it. The ECO now takes the pins
close to a limit both before and after the first repair (commit 63911a2). Against
release-18, built from the same netlist without edge cells:

==========================  =====================  =====================
figure                      release-18             with edge cells
==========================  =====================  =====================
router's database           39 slew pins, 1 load   4 slew pins, 0 load
                            pin, 2 antenna nets    pins, 0 antenna nets
nets repaired again         128                    99
cells new, resized or       353                    240
moved by the ECO
nets changed by the ECO     633                    462
router sessions             2 (DRT-1231)           1
after the ECO               0 slew, 0 load,        0 slew, 0 load,
                            0 antenna              0 antenna
clk_core at ss after ECO    2.671 to 3.169 ns,     2.703 to 3.199 ns,
                            skew 0.499 ns          skew 0.496 ns
lane 3 after the ECO's      1.606 to 1.932 ns,     1.606 to 1.927 ns,
skew step (estimate)        skew 0.326 ns          skew 0.321 ns
setup at ss, hold at ff     +0.456 ns, +0.093 ns   +0.557 ns, +0.100 ns
==========================  =====================  =====================

The figures after the ECO are the ECO's own extraction. The edge cells leave the
ECO a third less to repair, and the clk_core and lane skews hold, so they are in
the flow from release 1.3 on (``SRAM_EDGE = 1``). Release 1.3's own figures, with
the spare cells as well, are in its run record.
