Trial synthesis at MAC_COUNT = 4
================================

The first synthesis of the whole RTL at full size ran in the flow's ``make synth``
(Yosys 0.69, hierarchical, mapped to sky130_fd_sc_hd at ss_100C_1v60) on the
RTL with ``MAC_COUNT`` = 4. It counted 90,488 cells including the seven SRAM
macros, with 2.35 mm2 of area of which the SRAMs are 1.71 mm2.

======================  =======  ===================================================
unit                    cells    note
======================  =======  ===================================================
correlator              34,597   four complex MACs at 6,366 each, energy 2,997
ringing_detector        40,863   fft32 23,789, power_spectrum 17,073
gain_controller         5,027
lane_receiver x4        4,824    1,130 of each 1,206 in the FIFO
snapshot_store          2,276    with four capture writers and the SRAM read registers
register_file           1,291
update_sequencer        825
apb_bridge              222
SRAM wrappers, top      563
total                   90,488
======================  =======  ===================================================

The requirements estimate about 38,000 cells and accept 2 to 8 MACs after trial
synthesis. A MAC costs about 6,400 cells, so ``MAC_COUNT`` = 2 gives about
77,700 cells and 8 about 116,000. Both candidates are about twice the estimate,
mainly because the ringing detector came out at four times its planned 10,000
cells. We set ``MAC_COUNT`` = 2, the value nearest 38,000 cells. The update
period then resets to 28,800/2 + 3,200 = 17,600 core cycles (235 us), which the
requirements' formula allows.

Open after this run:

* The ringing detector's size is far over the plan: the FFT working store with
  two read and two write ports on 32 words, and the bin sums with their
  squarers. It is the first place to look for area.
* Many cells are plain two-input gates (29,127 nand2_1), so the mapping of the
  multipliers is worth a second look in the flow.
* The next synthesis, at ``MAC_COUNT`` = 2, gave 76,961 cells (see the
  placement record).
