Clock trees at MAC_COUNT = 2
============================

From the placement of the placement record, the flow ran ``make cts`` (four
threads, 39 minutes including a new global placement after a placement script
changed) with the clock tree scripts of commit 67410cb: a core clock root
buffer at the west pin, the SRAM clock pins on their own buffers beside the
register tree, timing repair at both corners after the tree. The flow's final
report of the stage at ss::

    cts final report_wns
    wns max -0.52
    cts final report_tns
    tns max -3.12

The worst path is a recovery check: the release of the core reset synchronizer
``u_core_reset/held`` through its test-mode mux and a buffer chain to the
asynchronous resets of the gain controller. The clock of the synchronizer
itself arrives at 3.82 ns, so the reset release starts late and then crosses
the block.

Clock skew as the flow reports it (setup skew, with uncertainty):

============  ===========  =================================================
clock         skew (ns)    note
============  ===========  =================================================
clk_core      2.96         source latency 4.05 ns at a correlator flop, target
                           1.43 ns at the MAC clock gate
lane_clk0..3  0.76-0.87    FIFO flops against capture flops
pclk          0.86
============  ===========  =================================================

The core tree misses the specification's 3.5 ns insertion delay (4.05 ns at
the latest sink) and 0.6 ns skew. The skew figure counts the clock gate's own
pin against a flop behind it, which is not a register-to-register skew, but
the latest sink alone is over the limit.

Next steps that follow from this run:

* drive the core reset release from a synchronizer placed at the centre of
  the logic band, with a buffer tree of its own, or balance the reset release
  as a clock-like net;
* build the core trunk with fewer levels from the west pin (the report shows
  six clkbuf_16 levels before a leaf) and check the insertion delay against
  3.5 ns before routing.

Not run: routing, and every check that needs it. The lane-tree and per-lane
figures at ss and ff need the project's own per-lane report, which is not
written yet.
