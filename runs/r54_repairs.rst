=====================================================
R54: repairs of release 3.0 as base revision 0 (dev)
=====================================================

Release 3.0 (base revision F) had three faults in its RTL, each mended at
its cause on the way to base revision 0 (specification, section 12.7):

* A word with the discard flag counted in the sequencer's discard event only
  inside a window or on the first word after a core reset, so a frame error
  between windows left ``STATUS.discard`` clear.
* A round 0, index 0 pair that cut a window raised no restart of the lanes'
  phase prefetch, so a lane kept rows of the cut window. After an ADC reset
  near a frame pulse group 2 missed at index 8, the flush held the sample
  FIFO's head for 6 core cycles, the 8-word FIFO overflowed at index 17 and
  the window was discarded.
* The ADC and host domains' soft resets cleared their synchronizers
  asynchronously at whatever phase core edge *S* had against their clocks,
  so part of a domain, the setpoint SRAM's port A and ``host_tx_data``
  could change between edges.

1 Tests on release 3.0
======================

The testbench gained ``frame_error_outside`` (in the ``frame_error`` run),
``reset_adc_frame`` (in ``reset_adc``) and ``reset_host_phase`` (in
``reset_host``). Each fails on the RTL of release 3.0 (54a9d97) with the
testbench and model of the head (the RTL files copied from 54a9d97 into
``build/rtl30`` in place of ``rtl/``, seed 1, ``+keep_going``). Besides the
ID register, which reads base revision F there, the failures are the ones
intended:

================  ========================================================
Run, 7.299 ns     First messages
================  ========================================================
``frame_error``   ``READ target 4 row 2 expected 0x...01 got 0x...00``
                  after a frame error at round 0, index 0 after a loop
                  window, after a window without the loop, and after a core
                  reset outside any window (3 of 3)
``reset_adc``     ``no heater frame for window 25``, then WINDOWS one short
``reset_host``    ``host_tx_data changed to 0x00 at 222858.280 ns,
                  2.180 ns after a rising edge of host_tx_clk`` (17 of 18
                  resets)
================  ========================================================

At 6.666 ns the same three fail in the same way (``no heater frame for
window 33``; ``host_tx_data`` changed 2.444 to 5.886 ns after an edge).

On the head every run of the testbench passes at 6.666, 6.8, 7.0 and
7.299 ns with seeds 1 to 3 (``check-bench-periods``, 144 of 144), and
``check-reset`` passes and fails without its reset as before. The sign-off
command's lock, design and bench groups pass (3, 14 and 18 items).

2 Fixes found on the way
========================

The new synchronizers take the soft request as data, so the core side of
each crossing enters reset up to two edges before the ADC or host side, and
a cleared pointer or toggle can cross one edge before the request. Two
places were exposed by that skew. The sample FIFO's write side could see
the cleared read pointer before its own reset and refuse a pair, which the
capture, not reset by a core reset, would report as a loss on the first
pair after it. A mask of ``full`` by the write side's first synchronizer
stage was tried and taken out again, because a first stage must not reach
logic; the read pointer now takes a third flop on the write side. The
setpoint receiver could set ``setpoint_dropped`` on a core reset in the same
way, and now reads the acknowledge one flop after its synchronizer
(design review, finding Z1). ``host_tx_data`` was first cleared by the
domain reset's asynchronous clear just after edge *A* + 1, an arc that the
timer does not check against the output window, and is now cleared through
its data path on edge *A* + 2 (finding Z2).

3 Layout
========

``make gds`` from synthesis on the head of the RTL. Synthesis gave 27,149
cells and 5,054 registers (27,103 and 5,054 before the last two fixes; 3.0:
26,474 and 4,729). The first layout stopped in the router's repair after
detailed routing: its first round was undone as a loss ("setup slack
-0.113, ... pins at or over limits 197") and the second stopped at its
start::

    [CRITICAL LPN-0009] internal error: panicked at crates/lp-opt/src/buf/sites.rs:98:64:
    index out of bounds: the len is 211 but the index is 211

On 2.1 and 3.0 the same error came in the third round. The repair now runs
one round (``tools/route_repair.tcl``), and the layout reached the GDS. The
final stage's own timing at 6.666 ns (flow report, OpenRCX per corner):

======================================  ==========  ===========
Figure                                  R54         b3964d1
======================================  ==========  ===========
Setup, ``func``, slow                   +0.090 ns   +0.102 ns
Hold, fast, every mode                  +0.076 ns   +0.069 ns
Hold, slow, every mode                  +0.158 ns   +0.070 ns
Setup, ``host_tx_data``, slow           +0.921 ns   +0.857 ns
Hold, ``host_tx_data``, fast            +0.601 ns   +0.574 ns
Utilization                             57%         56%
======================================  ==========  ===========

The second column is the same flow on commit b3964d1, the RTL of release
3.0 with the new ID, built before the repairs.
Global routing ended with 4 gcell edges one track over the router's
adjusted capacity, each with free tracks, in the lanes and the PI unit, not
around the FIFO (3.0: none). Detailed routing ended with no violation, so
the layout went on. The sign-off of this RTL is R55.
