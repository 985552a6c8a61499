RTL freeze
==========

The RTL is frozen at its state of commit e2a06bf, the last change to ``rtl/`` and
``design.json``. The two routed passes and both sign-off runs of this pass
(route-stock and route-trunk) read this RTL, and none of their misses calls for a
change of it: every miss was in the flow, the tree or the constraints.

=============================  ====================================================
figure                         value
=============================  ====================================================
synthesized cells              76,961 (Yosys), 76,954 in sign-off's count, of which
                               73,920 logic cells and 8,217 registers
standard cell area             556,292 um2 (2,266,584 um2 with the seven SRAMs)
MAC_COUNT                      2
bench                          11 runs pass, update interval 17,600 core cycles
coverage                       99.9% of lines and 99.5% of branches
mutants                        29 of 30, and 16 of 20 control mutants
=============================  ====================================================

The figures are from the synthesis of route-stock and its sign-off run. From here
on an RTL change needs a reason from a report, a review finding or a failing test,
and that reason goes into its commit and into a run record.

The ringing detector's RTL (``fft32``, ``power_spectrum``) changed after the
freeze, with the per-unit area table of the area-recovery record as its reason:
the detector took 40,539 of the 76,954 cells, against a plan of about 10,000.
The restructure was reviewed before it was written (*Feedback controller: design
review*, section Area restructure). No other unit changed.
