Runs
====

One row per run that decided something. Slack figures are at ss (ss_100C_1v60, max RC) unless a row says otherwise. The hold column is the worst hold slack over modes and corners, and the cells column counts the placed cells from the clock tree on. Rows from the sign-off stage are signoff's own figures.

=====================  ==========  =========  ==========  ========  ========  =======  ==========  =============================
run                    stage       WNS (ns)   TNS (ns)    hold      overflow  DRC      cells       record
=====================  ==========  =========  ==========  ========  ========  =======  ==========  =============================
trial-synthesis        synthesis   -          -           -         -         -        90,488      :doc:`trial-synthesis`
placement-mac2         global pl.  -0.69      -19.74      -         -         -        76,961      :doc:`placement-mac2`
cts-mac2               clock tree  -0.52      -3.12       -         -         -        -           :doc:`cts-mac2`
route-stock            sign-off    +0.95      0           -0.040    0         0        87,143      :doc:`route-stock`
route-trunk            sign-off    +0.09      0           +0.093    0         0        87,019      :doc:`route-trunk`
release-1              sign-off    +0.09      0           +0.094    0         0        87,019      :doc:`release-1`
release-2              sign-off    +0.08      0           +0.086    0         0        87,421      :doc:`release-2`
narrowed-exceptions    timing      -0.06      -0.18       +0.086    -         -        87,421      :doc:`narrowed-exceptions`
clock-skew             routed ECO  +0.52      0           +0.102    -         -        -           :doc:`clock-skew`
sram-edge              global rt.  +0.72      0           -         0         -        86,963      :doc:`sram-edge`
routed-eco             sign-off    -0.06      -0.17       +0.101    -         -        87,455      :doc:`routed-eco`
release-3              sign-off    +0.52      0           +0.101    0         0        87,581      :doc:`release-3`
release-4              sign-off    +0.58      0           +0.079    0         2        87,360      :doc:`release-4`
release-9              sign-off    +0.53      0           +0.101    0         0        87,672      :doc:`release-9`
release-10             sign-off    +0.52      0           +0.101    0         0        87,672      :doc:`release-10`
release-1.1            release     +0.52      0           +0.101    0         0        87,672      :doc:`release-1.1`
crossing-assertions    synthesis   -          -           -         -         -        76,961      :doc:`crossing-assertions`
area-recovery          placement   +0.34      0           -         -         -        65,569      :doc:`area-recovery`
release-11             routed ECO  +0.375     0           +0.088    0         418      -           :doc:`release-11`
release-15             routed ECO  +0.462     0           +0.068    0         245      -           :doc:`release-15`
release-17             sign-off    +0.466     0           +0.090    0         0        66,632      :doc:`release-17`
release-18             sign-off    +0.455     0           +0.091    0         0        66,775      :doc:`release-18`
release-1.2            release     +0.455     0           +0.091    0         0        66,775      :doc:`release-1.2`
trial-1.3              sign-off    +0.526     0           +0.100    0         0        67,979      :doc:`release-19`
release-19             sign-off    +0.526     0           +0.100    0         0        67,979      :doc:`release-19`
release-1.3            release     +0.526     0           +0.100    0         0        67,979      :doc:`release-1.3`
=====================  ==========  =========  ==========  ========  ========  =======  ==========  =============================

The routed-eco row is sign-off's timing group on release-2's routed database after the routed ECO, with the SDC of a later commit, whose shift lane window gives the negative slack (release-2's own database gives -0.065 ns under it). Its antenna and electrical groups passed, and DRC was not run. The clock-skew row is the ECO's own extraction of release-3's routed database after the core skew step (its attempts at the clock tree stage were judged at global route and dropped). The RTL is frozen at commit e2a06bf (:doc:`rtl-freeze`), apart from six assertions on the clock-domain crossings, which leave the synthesized netlist unchanged (:doc:`crossing-assertions`), and the ringing detector's restructure for area (:doc:`area-recovery`). The release-11 and release-15 rows are the router's database before the routed ECO, whose detailed route then left 418 and 245 violations. Release-17 failed sign-off on one antenna net and eleven slew pins that its routed ECO left, and release-18, with the ECO reworked, is release 1.2. The trial-1.3 row is a build of release 1.3's flow inputs with release 1.2's bench in a scratch folder, whose databases release-19 repeated exactly. It failed the scan shift trace on the spare flops and the record check, which it ran without ``--record``. Release-19 is release 1.3, with the spare cells and the SRAM edge cells. The record drt-1231 reads the routed ECO's router stop. ``runs/signoff.csv`` is generated: ``make signoff SIGNOFF_ARGS=--record`` wrote it in release-18 and renews it.

.. toctree::
   :hidden:

   trial-synthesis
   placement-mac2
   cts-mac2
   route-stock
   rtl-freeze
   route-trunk
   release-1
   release-2
   narrowed-exceptions
   clock-skew
   sram-edge
   routed-eco
   release-3
   release-4
   release-9
   release-10
   release-1.0
   release-1.1
   crossing-assertions
   area-recovery
   release-11
   release-15
   release-17
   release-18
   release-1.2
   drt-1231
   release-19
   release-1.3

The test command (``.ci/run``, which runs ``make ci``) passed on a clean clone
of commit 6ac93f8 with an empty HOME in 17.2 minutes, beside the release run of
release 1.3: design, bench, coverage and mutants passed, the counter proofs and
the bench at ``MAC_COUNT`` 4 and 8 passed, the flow reached global placement,
the early run passed (lock not applicable outside the project's own checkout),
and the floorplan and scan check passed. The commits after 6ac93f8 change only
records and documents. Before, it passed on clean clones of commit 92bf743
(15.3 minutes) and of commit 1d52f00 (14.4 minutes).
