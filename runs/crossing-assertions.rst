Crossing assertions
===================

Every clock-domain crossing is bounded by ``set_max_delay`` with its hold cut,
and the bounds rest on three reasons of *Feedback controller: constraints*,
section Crossings: the FIFO pointers are Gray coded, a FIFO word is read two
core cycles or more after the core first samples its write pointer and is not
touched in between, and the APB payload and response are held across the
handshake. Section Proofs and assertions of the same note found that these
reasons rested on the RTL alone. The sign-off's crossings check judges
structure only, and says so in release-3 ("structure only: Gray coding, pulse
widths and the data's stability are left to the bench"). This change adds six
concurrent assertions to ``async_fifo`` and ``apb_bridge``, and no
synthesizable statement. That is the reason for touching the frozen RTL.
Every run of this record is on commit 23a5182 with the assertions added.

What each assertion checks
--------------------------

==============  ==============  ==================================================================
module          clock           rule
==============  ==============  ==================================================================
``async_fifo``  write           the write pointer changes by at most one bit per edge, and its
                                decoded value by 0 or 1
``async_fifo``  read            the same for the read pointer
``async_fifo``  write           a push writes only an entry that the reader has taken, by the read
                                pointer on the second synchronizer flops of the write domain
``async_fifo``  read            a pop reads only an entry whose write pointer is already on the
                                second synchronizer flops of the read domain, with at most 8
                                words in flight
``apb_bridge``  ``pclk``        the payload (``req_write``, ``req_addr``, ``req_wdata``) is
                                unchanged across every edge while the request is raised
``apb_bridge``  ``clk_core``    the response registers are unchanged across every edge while the
                                acknowledge is raised
==============  ==============  ==================================================================

Each assertion samples only the clock of the registers that it watches. The
bench's clocks do meet in one time step now and then, and a check that sampled
the other side directly could see a value that the synchronizer did not take.
The first flop of each synchronizer sits inside ``sync_bit`` and has no port
of its own. What it took shows on the second flop one cycle later, so the two
FIFO checks across the crossing read ``write_gray_sync`` and
``read_gray_sync``. A pop that passes is therefore at
least two core cycles after the first flop took the word's pointer. The push
check uses the lagging read pointer, so it is the stricter of the two ways to
count words in flight, and the storage is written only on a push.

The APB checks need nothing from the other side. The payload is loaded on the
``pclk`` edge that raises the request, and the request falls only on the
returned acknowledge, a refusal or ``presetn``. The response is written on the
core edge that raises the acknowledge, which falls only after the core has seen
the request low. Both windows therefore cover the time in which the other
domain reads the registers. This handshake is the RTL's own and is not asserted
itself.

Synthesis
---------

``make synth NUM_CORES=2`` took 1 min 08 s in Yosys, which does not use the
thread count. We compared its results with those of release-3:

* ``1_2_yosys.v`` is identical once the checkout's path in its ``src`` attributes
  is removed. The line numbers match, since the assertions follow the last
  statement.
* ``synth_stat.txt`` and ``synth_check.txt`` are identical byte for byte, and
  the Yosys log has the same 8 warnings (blackboxed SRAMs and clock gates).

========================  ==================  ==================
figure                    release-3           this change
========================  ==================  ==================
synthesized cells         76,961              76,961
chip area                 2,266,583.82 um2    2,266,583.82 um2
sequential area           225,994.25 um2      225,994.25 um2
``apb_bridge`` area       3,754.85 um2        3,754.85 um2
``async_fifo`` area       16,230.57 um2       16,230.57 um2
========================  ==================  ==================

Bench and mutants
-----------------

::

    signoff run signoff/feedback_controller.toml --only lock,design,bench,coverage,mutants \
        --out /var/cache/fc-assert-build/function -j 2

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  bench        19 of 19 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 486 s
    figures: bench_update_cycles=17600 bench_mac_count=2
    SIGNOFF PARTIAL feedback_controller (not signed off): 5 passed; not run: gatesim, ...

The workload run printed ``FIGURE update_cycles 17600`` and ``FIGURE
mac_count 2``, and all 11 runs ended with ``BENCH PASS``. The design check
passed its RTL items (system tasks and tool switches outside assertions).

====================  ==========================  ==========================
figure                release-3                   this change
====================  ==========================  ==========================
bench runs            11 of 11 pass               11 of 11 pass
RTL simulation        17.4 s                      15.5 s
lines covered         880 of 881 (99.886%)        888 of 889 (99.888%)
branches covered      362 of 364 (99.451%)        362 of 364 (99.451%)
mutants               29 of 30                    29 of 30
control mutants       16 of 20                    16 of 20
====================  ==========================  ==========================

The mutant list is identical to release-3's, row for row, with the same draw,
verdicts and catching runs. The eight new lines are those of the two
functions that decode the pointers, all reached.

Seen to fail
------------

Each fault went into a scratch copy of ``rtl/`` under the build folder
(``mutants/NAME/rtl``). The bench was built with the sign-off's Verilator
options and one test was run, as the sign-off's command files do (``apb``
instead of ``lanes`` for the two APB copies):

::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --Mdir mutants/NAME/obj --cc --main --exe --prefix Vbench \
        --top-module feedback_controller_tb -o bench --x-initial unique --x-assign unique \
        -Itb -Imutants/NAME/rtl models.sv mutants/NAME/rtl/*.sv tb/feedback_controller_tb.sv
    make -s -C mutants/NAME/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
    mutants/NAME/obj/bench +verilator+seed+1 +test=lanes +period_ns=13.333

``models.sv`` is the sign-off's SRAM model file, and the RTL files go in the
order of ``design.json``. Every run below exited with status 1 and no ``BENCH
PASS`` line. A second build of each copy with ``--no-assert`` shows what the
bench's own checks make of the same fault.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 24 22

   * - copy
     - fault
     - test
     - assertion that failed
     - without assertions
   * - ``write_binary``
     - ``write_gray`` takes the binary pointer
     - lanes
     - write pointer Gray step
     - ``BENCH FAIL``, 1,955 errors
   * - ``read_binary``
     - ``read_gray`` takes the binary pointer
     - lanes
     - read pointer Gray step, and the pop check on the same edge
     - ``BENCH FAIL``, 1,953 errors
   * - ``overfill``
     - ``full`` tied to 0 and ``pop`` to 0
     - lanes
     - push check
     - ``BENCH FAIL``, 213 errors
   * - ``early_read``
     - ``read_valid`` from the first synchronizer flops
     - lanes
     - pop check
     - ``BENCH PASS``
   * - ``late_payload``
     - payload loaded a ``pclk`` cycle after the request rises
     - apb
     - payload check
     - ``BENCH FAIL``, 1,237 errors
   * - ``late_response``
     - response registers written a core cycle after the acknowledge rises,
       with the data delayed to match
     - apb
     - response check
     - ``BENCH PASS``

The messages (times in ps, line numbers of the scratch copy):

::

    [597000] %Error: async_fifo.sv:110: Assertion failed in feedback_controller_tb.dut.g_lane[3].u_lane_receiver.u_pair_fifo: write pointer went from 1 to 2, not one Gray step
    [607000] %Error: async_fifo.sv:122: Assertion failed in feedback_controller_tb.dut.g_lane[3].u_lane_receiver.u_pair_fifo: entry 2 read before its write pointer passed both synchronizer flops
    [607000] %Error: async_fifo.sv:114: Assertion failed in feedback_controller_tb.dut.g_lane[3].u_lane_receiver.u_pair_fifo: read pointer went from 1 to 2, not one Gray step
    [793000] %Error: async_fifo.sv:118: Assertion failed in feedback_controller_tb.dut.g_lane[3].u_lane_receiver.u_pair_fifo: write into entry 0, which the reader has not taken
    [553000] %Error: async_fifo.sv:124: Assertion failed in feedback_controller_tb.dut.g_lane[1].u_lane_receiver.u_pair_fifo: entry 0 read before its write pointer passed both synchronizer flops
    [707000] %Error: apb_bridge.sv:164: Assertion failed in feedback_controller_tb.dut.u_apb_bridge: request payload changed while the request was raised (address 000)
    [700000] %Error: apb_bridge.sv:174: Assertion failed in feedback_controller_tb.dut.u_apb_bridge: response changed while the acknowledge was raised

Each run stopped on its first failed assertion (``Verilog $stop``, then
``Aborting...``). In ``read_binary`` the binary read pointer also makes
``read_valid`` true on an empty FIFO, so the pop check fails on the same edge
and stops the run first. A second run with ``+verilator+error+limit+4`` printed
the read pointer message beside it, as quoted above. Note that two of the six
faults, a word read one core cycle early and a response written after the
acknowledge, pass every data check of the bench. Only the assertions catch
them.

Limits
------

A scratch copy with counters (``mutants/probe``) ran all 11 tests. Each
passed and gives these figures over the four lanes:

* No run comes near a full lane FIFO. The most words in flight were 3 as the
  writer counts them (by the synchronized read pointer) and 1 as the reader
  counts them. The push check has therefore never met a full FIFO, and the
  ``overfill`` copy had to stop the reader as well.
* Lane and core edges met in one time step 9 to 21 times per run, and
  ``pclk`` and core edges 2 to 4 times. No run aims at such a meeting.
* The payload check held on 13,236 to 33,601 ``pclk`` edges per run, and the
  response check on 34,480 to 87,990 core edges.

The assertions are off while the reset of their own domain is asserted, so a
request cut by ``presetn`` while the core still works on it is not covered.
They check the order of events in zero-delay RTL simulation, and the bounds
themselves remain a matter for timing. Synthesis drops them, so the gate-level
runs do not carry them. Gatesim and the rest of the sign-off were not run, and
the flow was not run past synthesis, since the netlist is unchanged.
