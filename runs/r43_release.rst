==============================================================
R43 and R44: release 2.1, three modes at both speed grades
==============================================================

Run R43 signed off release 2.1 from a clean checkout of commit 999de23
beside the locked limits, with an empty build folder and an empty HOME::

    make signoff IR_TITLE="R43"

``make signoff`` built the layout at 6.666 ns from synthesis on, with the
test-mode offset at the clock tree stage, the tie change at global route
and the hold pass after routing, then the GDS and the views with their
read-back, and signed off both levels side by side on that one build. It
took 48 min 54 s and exited 0, while other runs shared the machine. Its
final DEF equals that of the development run R42 below the header, so the
records of R42 hold for it.

The recorded figures were committed as the release commit, ea6755c, and
run R44 rebuilt that commit from a second clean checkout (section 3).

1 Sign-off
==========

Both levels gave SIGNOFF PASS with 29 checks passed, the lock check among
them with the limits that bind the capture mode. Not applicable were
frozen, rebuilt, levels and faults (nothing of the kind is configured) and
record, because the run wrote its own figures::

    PASS  slack        51 of 51 items passed, 137 s
    PASS  crossings    12 of 12 items passed
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS biwa_cac_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slack check holds 51 items at each level, 17 at each corner, since the
capture mode adds its own setup, hold, output and pulse-width items. The
main figures of both grades are below, with release 2.0's (R37) beside
them.

==========================================  =============  =============  =============
Figure                                      ``biwa_cac``   ``biwa_cac``   2.0, both
                                                           ``_150``       (R37)
==========================================  =============  =============  =============
Setup, ``func``, slow corner                +0.989 ns      +0.356 ns      +0.829, +0.196
Forwarded host outputs, slow corner         +0.554 ns      +0.554 ns      +0.861
Hold, ``func``, fast corner                 +0.082 ns      +0.082 ns      +0.106
Hold, ``shift`` and ``capture``, fast       +0.078 ns      +0.078 ns      +0.106
Hold, every mode, slow corner               +0.185 ns      +0.185 ns      +0.317
Power of ``power_virus`` (sign-off)         112.21 mW      113.79 mW      112.62, 114.21
Static IR drop, VDD / VSS                   0.26% / 0.34%  0.27% / 0.35%  0.26% / 0.34%,
                                                                          0.27% / 0.36%
Cell area (sign-off)                        603,059 um2    603,059 um2    635,392 um2
Routed wire                                 2,017 mm       2,017 mm       2,072 mm
Window spacing (goal)                       1,403 (1,403)  1,536 (1,537)  1,403, 1,536
Mutants caught, all and control             30/30, 18/20   29/30, 18/20   same
==========================================  =============  =============  =============

The worst hold path in the test modes is the sample FIFO's read pointer
(``rd_gray_q[0]``) into its first synchronizer flop, a path between the
core and ADC trees that ``func`` does not time for hold. The forwarded host
outputs carry about 4 ns of hold delay cells each at the slow corner,
which the hold repair puts in for their 0 ns hold budget at the pin at the
fast corner. The clock tree stage sizes these chains on placement
estimates, and on 2.1 ``host_tx_data[7]`` got seven delay cells (3.93 ns)
where 2.0's worst output, ``host_tx_data[4]``, had six and two inverter
pairs, so its setup fell from +0.861 to +0.554 ns, within the 5.0 ns
budget. The rest of the timing moved as R42 describes.

2 Project checks
================

The project's checks passed on the same build:

* ``check-layout``: floorplan, scan and layer targets, utilization 55.7%.
* ``check-scan``: 9,458 bits through 4,729 flip-flops compared.
* ``check-reset``: no unknown output after reset, and the run without a
  reset fails as it must.
* ``check-clock``: core insertion 2.082 ns and skew 0.452 ns at the slow
  corner, the ``func`` trees as on 2.0.
* ``check-paths``: the integrator add and saturate stays one cycle, and
  the shift path from the input latch to the first flip-flop has
  +30.372 ns.
* ``check-spares``: 561 spares, none used, every register within 146.1 um
  of a cluster.
* ``check-power`` at each grade: ``power_virus`` 113.26 against
  ``sustained`` 108.68 mW at 137 MHz and 114.59 against 110.04 mW at
  150 MHz over the loop window (ratio 1.042 and 1.041).
* ``check-em`` at each grade: worst ratio 0.243 and 0.257 of the limit.
* ``make views``: every view read back, and the models within 0.020 ns of
  flat timing, the capture mode's as the shift mode's.

The IR map of the 150 MHz grade is ``runs/r43_ir_map.png``.

3 Rebuild of the release commit
===============================

Run R44 rebuilt the release commit ea6755c from a second clean checkout
beside the locked limits, with an empty build folder and HOME::

    make signoff IR_TITLE="R44"
    git diff --exit-code runs/signoff.csv

``make signoff`` took 45 min 1 s and exited 0 with SIGNOFF PASS for both
levels (29 passed each), and ``git diff`` exited 0, so every recorded
figure of both levels was reproduced byte for byte. The final DEF equals
R43's below the header. The release bar of each level then ran from its
own folder on that build, side by side with six jobs each, and ended
after 23 min 38 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.1 is commit ea6755c. The commits after it change documents and
records, comments, and the place of one procedure: the search for a clock
pad's mux moved into ``flow/util.tcl``, and the hold split and the tree
report load their scenes from one script. The first changes the stage
keys, so a later tree rebuilds the layout; a rebuild from synthesis gave
R43's final DEF and stage reports unchanged, and both reports wrote the
same tables.

4 Not checked
=============

The kit's extra DRC rules are outside sign-off and ran on the 2.1 GDS in
R45. The power breakdown of 2.1 is in the R41 record.
