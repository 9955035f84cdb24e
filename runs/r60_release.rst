==================================================================
R60 to R62: release 3.2, base revision 1 at both grades
==================================================================

Release 3.1 left two crossings in which the host link read a core-side
value without a synchronizer while a soft reset cleared it. Base revision 1
takes those values out of every reset, and release 3.2 is its new layout,
signed off at both grades.

1 The fault and its tests
=========================

On release 3.1 a soft reset cleared the core side of each crossing just
after core edge *S*, while the host link, which takes the reset through its
own synchronizer, still ran up to its edge *A* + 1. Two values that the
host link reads directly were cleared in that gap:

* ``rb_bank``, which ``host_tx`` samples when the synchronized handover
  toggle changes. A core reset just after a readback handover cleared it
  before the host link took it, and the frame went out whole with the
  other bank's rows.
* the words of ``resp_fifo``, which ``host_tx`` reads for its response
  bytes. A host link reset cleared them at core edge *S*, and the bytes up
  to edge *A* + 1 read 0x00 instead of the packet's own.

The words of the sample, command and response FIFOs and ``rb_bank`` now
have no reset (a80aff6), since the pointers and the toggle already qualify
them. The sample and command FIFOs had the same pattern, with the reading
side already in reset when the words were cleared, and were changed with
the others. The ID moved to base revision 1 (bdbc9c8).

Two tests were added, and the host link reset check of the testbench now
takes every byte launched up to edge *A* + 1 as the packet's own at every
host link reset (5e8ba48). Each was run on the RTL and model of 3.1
(de4e206) with the testbench of 3.2, seed 1. The messages are the first
failure of each run.

=========================  =======================================  ==========================================
Run (test)                 3.1 at 7.299 ns                          3.1 at 6.666 ns
=========================  =======================================  ==========================================
``reset_core``             readback window 31 sequence 7 carries    same
(``reset_core_handover``)  the rows of window 30
``reset_host_response``    packet 0x81 cut after 7 bytes, byte 5    packet 0x81 cut after 8 bytes, byte 6
alone                      expected 0x7f got 0x00                   expected 0x7f got 0x00
``reset_host``             packet 0x81 cut after 10 bytes, byte 8   packet 0x81 cut after 11 bytes, byte 9
(``reset_host_phase``)     expected 0x7f got 0x00                   expected 0x7f got 0x00
=========================  =======================================  ==========================================

With ``+keep_going``, two of the five resets on bank-1 windows in
``reset_core_handover`` sent the wrong rows at each period tried (6.666,
6.8, 7.0 and 7.299 ns), each with *S* two or three core cycles after the
handover, and ``reset_host_response`` also let through whole RESPONSEs
with a cleared top byte (0x7fffffffffffffff, 0x00ffffffffffffff). On base
revision 1 ``make check-bench-periods`` passed 144 of 144 runs (four
periods, three seeds), and the sign-off bench 18 of 18 items.

The testbench places the core resets of ``reset_core_handover`` from the
pins. It takes the handover to lie on a fixed phase of ``dac_clk`` and the
frame's first byte 30 to 40 ns after it, learned from earlier windows. No
check depends on that guess, but a change of the design's timing can move
the resets off the band in which 3.1 failed. A lost frame fails the test
only when it should have left before edge *A*, with a 10 ns margin. The
reference model numbers frames at commit, so the test moves the model's
sequence number and flags on past a frame that a reset loses.

2 R60: stopped at the parasitics check
======================================

R60 ran ``make signoff`` on the development tree of bdbc9c8 (the RTL and ID,
without the new tests) in 30 min 45 s. Both levels passed every group but
one::

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 1 of 36329 loaded nets have no or partial
        parasitics (unrouted or open?): net7096

LVS passed, so the layout was connected. ``net7096``, a scan enable branch
in lane 0 driven by a buffer of the repair after routing, had a Metal2
branch that ended on the Via2 of another branch at (1591.68, 640.92) um
with no junction in the router's wire. The extraction built two resistor
trees, one from the driver and one from a load, and left the second
without a path to the driver. The route stage now extracts the layout
after the setup repair and after the hold pass, lists the nets whose
resistor network leaves a pin apart (``scripts/spef_opens.py``), removes
their wires and routes them again, and stops if any is still open
(``flow/route_opens.tcl``, 97e514a). On R60's route it found
``net7096`` alone, and the extraction after routing it again found none.
``.ci/run`` holds a two-net SPEF case in which the script must name the
open net alone.

R60's other figures, on the same placement as R61: setup +0.868 ns (137)
and +0.235 ns (150), hold +0.066 ns fast, mutants 28 of 30 (137) and 27 of
30 (150), 18 of 20 control at both.

3 R61: sign-off
===============

R61 ran ``make signoff`` on a clean checkout of d982292 beside the locked
files, with an empty build folder and HOME::

    make signoff IR_TITLE="R61"

It took 49 min 6 s and exited 0. The route stage found ``net7096``
open again after the setup repair, routed it again, and found no open net
after the hold pass::

    route_opens: 1 open nets: net7096
    route_opens: no open net left
    route_opens: 0 open nets:

Both levels gave SIGNOFF PASS with 29 checks passed, the lock check among
them::

    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS biwa_cac_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    em_check: PASS, worst ratio 0.248 against 1, which leaves room to derate the limits by 4.04 times

The figures that the command recorded in ``runs/signoff.csv`` are equal to
R60's. R60 had written them in the development tree, and they went into
the repository with commit 25ba9aa, so d982292 already held them; R61
left the file unchanged (``git diff --exit-code``, exit 0). The main
figures of both grades are below, with release 3.1's (R57).

==========================================  =============  =============  ==============
Figure                                      ``biwa_cac``   ``biwa_cac``   3.1 (R57)
                                                           ``_150``
==========================================  =============  =============  ==============
Power of ``power_virus`` (sign-off)         95.89 mW       95.93 mW       95.44, 95.50
Setup, ``func``, slow                       +0.868 ns      +0.235 ns      +0.676, +0.319
Forwarded host outputs, slow                +1.122 ns      +1.122 ns      +0.676
Hold, every mode, fast corner               +0.066 ns      +0.066 ns      +0.063
Hold, every mode, slow corner               +0.169 ns      +0.169 ns      +0.106
Host outputs' hold, fast                    +0.507 ns      +0.507 ns      +0.649
Static IR drop, VDD / VSS                   0.24% / 0.30%  0.24% / 0.30%  0.26% / 0.31%
Grid current density, worst                 0.248          0.248          0.351, 0.356
Core clock insertion, skew (slow)           2.068, 0.411   same           2.167, 0.445
Synthesized cells, registers                27,951, 5,054  same           27,185, 5,054
Utilization                                 57.4%          same           57.1%
Mutants caught, control                     28/30, 18/20   27/30, 18/20   28/30, 18/20
Line and branch coverage                    99.83, 99.65%  same           99.83, 99.65%
==========================================  =============  =============  ==============

The worst setup at both grades is the setpoint buffer's read data into the
PI unit's ``setpoint_q[0]``, and the worst hold in every mode a scan data
input of the PI unit (``u_param.tag2[4]`` into ``sp_en``). The drop is
2.88 mV on VDD and 3.63 mV on VSS at 137 MHz. Synthesis mapped the
changed RTL with 766 more cells (more two-input gates, fewer AOI22), for
0.2% more cell area, and the chip draws 0.45 mW more at 137 MHz.

At 150 MHz draw 19 survives: ``rst_n`` stuck at 1 in ``sample_source_n``
(``rtl/cac_core.sv``), so that ``rst_n`` no longer resets the sample FIFO's
read side. R57 caught it at both grades, when the FIFO's words were still
cleared by ``rst_n``. Draws 0, 28, 103 and 106 survive as on release 3.1.

The project's checks at 137 MHz (and at 150 MHz where they run per level):

==================================  ==============================================
Check                               Result
==================================  ==============================================
``check-power``                     virus 95.58 mW against sustained 90.76 mW
                                    (137), 95.52 against 90.65 (150)
``check-scan``                      10,108 bits compared through 5,054 flops
``check-clock``                     core tree of 922 nets: 878 buffers and
                                    inverters, 44 clock gates, 127.3 mm
``check-spares``                    reach 144.0 um at most
``check-pads``                      18 output edges within their level time
``check-paths``, shift              input latch to first flop +31.273 ns
``host-tx-report``                  setup +1.122 to +1.293 ns slow, hold +0.507
                                    to +0.593 ns fast, skew 0.219 / 0.073 ns
``repair-buffers``                  5,235 repair cells, 910 of them hold
``power-breakdown``                 host transmit pads 30.59 / 31.10 mW, DAC
                                    10.49 / 10.90 mW, reset, test and scan pads
                                    0.000 mW, lanes 12.0 pJ per core cycle
==================================  ==============================================

Global routing ended with 1 gcell edge one track over the router's
adjusted capacity, with free tracks, and detailed routing with no
violation. The IR map of R61 is ``r61_ir_map.png``.

.. image:: r61_ir_map.png
   :width: 100%
   :alt: static IR drop of both rails, R61

4 Release bars on R61
=====================

The release bar of each level ran on R61's build, each from a folder of
its own::

    signoff run signoff/biwa_cac.toml --release --out build/release_bar -j 5
    signoff run signoff/biwa_cac_150.toml --release --out build/release_bar_150 -j 5

Both gave SIGNOFF PASS with 30 checks passed, the lock (3 of 3) and the
record (21 of 21) among them::

    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS biwa_cac_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

5 Draw 19 and R62
=================

Draw 19 makes ``rst_n`` leave the sample FIFO's read side running while the
write side and the core are reset. The read side then reads on until its
pointer wraps, and it can stop with an old round 0, index 0 word at its
head, which the core takes as a window start once it leaves reset. The
earlier resets of ``reset_chip`` fall where the read side has already
caught up at 150 MHz. R57 caught the same mutant at both grades, when
``rst_n`` still cleared the words, and how the clear made it visible there
was not traced. A third ``rst_n`` in ``reset_chip``
now falls just after round 0, index 10 of a window (64d126d). With the
mutant applied to a copy of the RTL, the run failed at 6.666, 6.8, 7.0 and
7.299 ns with seeds 1 to 3, from all-zero, all-one and three random
starts in the sign-off's simulator build (60 of 60), with the message::

    READ target 4 row 2 expected 0x0000000000000000 got 0x0000000000000001
    (first window after rst_n, with the cut window's pairs in the sample
    FIFO at the reset)

On the RTL every run passed at four periods and three seeds (144 of 144),
and the sign-off bench at 150 MHz passed 18 of 18 items.

R62 ran ``make signoff`` on a second clean checkout, of 64d126d, which
holds the new test, beside the locked files with an empty build folder and
HOME. It took 53 min 35 s and exited 0, with SIGNOFF PASS at both levels
(29 passed each) and the same EM ratio. The route stage again found
``net7096`` open after the setup repair, routed it again and left no open
net. The final DEF equals R61's,
and the recorded figures are unchanged::

    git diff --exit-code runs/signoff.csv     (exit 0)

The mutation check now catches draw 19 at both grades: 28 of 30 at each,
18 of 20 control, with draws 0 and 28 and controls 103 and 106 left, as
on release 3.1. The release bar of each level then ran on R62's build,
each from a folder of its own, with the commands of section 4, and both
gave SIGNOFF PASS with 30 checks passed, the lock (3 of 3) and the record
(21 of 21) among them. Release 3.2 is commit 64d126d.

6 Not checked
=============

The kit's extra DRC rules were not run on the 3.2 GDS. The testbench is
not locked. The new tests run at ``MAC_LANES`` 4 only.
