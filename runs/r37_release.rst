=============================================================
R37 and R38: release 2.0, both speed grades on one layout
=============================================================

Run R37 signed off release 2.0 from a clean checkout of commit a15c7fb
beside the locked limits, with an empty build folder and an empty HOME::

    make signoff IR_TITLE="R37"

``make signoff`` installed the pinned Python packages, checked the tools,
built the layout at 6.666 ns, the GDS and the views with their read-back,
and ran the four-state reset check. It then signed off both levels side by
side on that one build, each with seven cores: for ``biwa_cac`` (7.299 ns)
the project's layout checks and ``signoff run signoff/biwa_cac.toml
--record``, for ``biwa_cac_150`` (6.666 ns) the power comparison at its
period and ``signoff run signoff/biwa_cac_150.toml --record``, and for each
its IR map, hot-spot list and ``check-em`` at its period. It took 46 min and
exited 0. A first start on commit e21cdf2 stopped after 20 s, because the
two levels' make jobs started the layout checks before the layout existed;
a15c7fb builds the layout and views first.

The recorded figures were committed as the release commit, and run R38
rebuilt that commit from a second clean checkout (section 3).

1 Sign-off
==========

Both levels gave SIGNOFF PASS with 29 checks passed. Not applicable were
frozen, rebuilt, levels and faults (nothing of the kind is configured) and
record, because the run wrote its own figures. The shortened output of
``biwa_cac_150`` was::

    PASS  lock, design, size, structure, bench (18 of 18), crossings,
          antenna, placement, grid, parasitics, corners, electrical,
          slack (36 of 36), clocks, constrained, exceptions, sdc, equiv,
          coverage, gatesim (24 of 24), macros, power, routing, mutants,
          ir, rtl, goals (4 of 4)
    PASS  lvs          26 of 26 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1138 s
    SIGNOFF PASS biwa_cac_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of both grades are below.

==========================================  =============  =============
Figure                                      ``biwa_cac``   ``biwa_cac_150``
==========================================  =============  =============
Core period                                 7.299 ns       6.666 ns
Setup, ``func``, slow corner                +0.829 ns      +0.196 ns
Hold, ``func`` and ``shift``, fast corner   +0.106 ns      +0.106 ns
Power of ``power_virus`` (sign-off)         112.62 mW      114.21 mW
Static IR drop, VDD / VSS                   0.26% / 0.34%  0.27% / 0.36%
Window spacing (goal)                       1,403 (1,403)  1,536 (1,537)
First and last heater word                  14, 522        14, 522
Lines and branches covered                  99.83%,        99.83%,
                                            99.63%         99.63%
Mutants caught, all and control             30/30, 18/20   29/30, 18/20
Synthesized cells                           26,713         26,713
Die area                                    6,047,848 um2  6,047,848 um2
==========================================  =============  =============

The worst setup path at 6.666 ns is the register read-back
(``target_q[0]`` into ``data_q[36]``), and the worst hold path the host
command word into the command FIFO (``cmd_addr_q[6]`` into
``word_q[70]``). Mutant 28 (``group0_restart`` stuck at 1 in
``demod_lane.sv``) survives at 6.666 ns and is caught by ``frame_error`` at
7.299 ns. The bench is locked, so it is listed with its reason in the
integration notes, section 7.2.

2 Project checks
================

The project's checks passed on the same build:

* ``check-layout``: floorplan, scan and layer targets, utilization 57.0%.
* ``check-scan``: 9,458 bits through 4,729 flip-flops compared.
* ``check-reset``: no unknown output after reset, and the run without a
  reset fails as it must.
* ``check-clock``: core insertion 2.082 ns and skew 0.451 ns at the slow
  corner.
* ``check-paths``: the integrator add and saturate stays one cycle (+1.103
  ns at 6.666 ns); shift +30.061 ns after the input latch.
* ``check-spares``: 561 spares, none used, at most 146.1 um from a flop.
* ``check-power``: ``power_virus`` against ``sustained`` over the loop
  window 113.67 against 108.95 mW at 7.299 ns and 115.01 against
  110.32 mW at 6.666 ns (ratio 1.043 at both).
* ``check-em``: worst ratio 0.253 at 137 MHz and 0.265 at 150 MHz (Metal1
  followpins), at the fast corner times 1.25.
* The views of both grades, read back, with models within 0.022 ns of flat
  timing.

The final DEF of R37 is byte for byte that of the working-tree build on
which R34 and R35 were measured and whose GDS R36 checked.

3 Rebuild
=========

The release commit 97739c8 holds the figures of R37 in
``runs/signoff.csv``. Run R38 rebuilt it from a second clean checkout, with
an empty build folder and HOME, and then ran the release bar of each level
on that build, each from its own output folder::

    make signoff IR_TITLE="R38"
    git diff --exit-code runs/signoff.csv
    signoff run signoff/biwa_cac.toml --release --out build/signoff/bar_biwa_cac -j 7
    signoff run signoff/biwa_cac_150.toml --release --out build/signoff/bar_biwa_cac_150 -j 7

``make signoff`` took 51 min and exited 0, with SIGNOFF PASS for both
levels (29 passed each), and ``--record`` left ``runs/signoff.csv`` byte for
byte as committed (``git diff`` exit 0). The final DEF equals R37's byte for
byte, and the project's checks gave the same figures (EM 0.253 and 0.265,
power ratio 1.043 at both grades, 9,458 scan bits). The two release bars ran
side by side in 21 min::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

So each level is held to the figures of the release commit, and release 2.0
is commit 97739c8. Release 1.2 stays rebuildable from 9830edb (R32).
