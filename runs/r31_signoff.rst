================================================
R31: base revision E signed off at 137 MHz
================================================

Run R31 signed off base revision E as ``biwa_cac`` from a clean checkout
of commit a580200 beside the locked limits, with an empty build folder and
an empty HOME:

1. ``make signoff``, which installed the pinned Python packages, checked
   the tools, built the layout, the GDS and the views with their read-back,
   ran the project's checks and then ``signoff run signoff/biwa_cac.toml
   --record``, drew the IR map and ran ``check-em``. It took 56 min 56 s
   (2 h 13 min of processor time, beside other runs) and exited 0.
2. The recorded figures were committed in a8981e9, the checkout was moved
   to that commit, and ``signoff run signoff/biwa_cac.toml --release`` ran on
   the same build with its own output folder.
3. ``signoff run signoff/biwa_cac_150.toml`` ran on the same build with its
   own output folder, for the 150 MHz grade's misses.

The commits between a580200 and a8981e9 change the testbench periods check
(``scripts/bench.mk``, ``scripts/bench_periods.py``), a simulator command in
``tools/tools.mk``, documents, records, ``signoff/pending`` and
``runs/signoff.csv``. No layout stage, view or sign-off check reads any of
them except the recorded figures and the pending list. ``tools/tools.mk``
is hashed into the synthesis key, so a build of a8981e9 makes the layout
again, with the same inputs to every stage. The final DEF of R31 equals,
byte for byte below its header, that of the working-tree build of 4e4e01a
on which R29 and R30 were measured.

Sign-off, ``make signoff``
==========================

The sign-off command reported (notes shortened)::

    PASS  lock, design, size, structure, bench (18 of 18), crossings, equiv,
          placement, antenna, parasitics, electrical, slack (36 of 36),
          coverage, corners, grid, constrained, clocks, exceptions, sdc,
          gatesim (24 of 24), macros, power, routing, mutants, ir, rtl, goals
    PASS  lvs          26 of 26 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1296 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=1403 bench_first_word_cycles=14
             bench_last_word_cycles=522 synth_cells=26551
             die_area_um2=6.0478e+06 cell_area_um2=6.3757e+05 ...
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The worst slack of each mode and corner, from the slack check's items:

=====  ======  ==========  =========
Mode   Corner  Setup (ns)  Hold (ns)
=====  ======  ==========  =========
func   slow    +0.364      +0.313
func   typ     +2.333      +0.224
func   fast    +3.095      +0.112
shift  slow    0 (latch)   +0.313
shift  typ     0 (latch)   +0.224
shift  fast    0 (latch)   +0.112
=====  ======  ==========  =========

The worst setup in ``func`` at the slow corner is the register read-back
path (``target_q[0]`` into ``data_q[11]``), +0.364 ns against +0.405 ns in
the 1.1 base. The ``func`` figures at typ and fast are the output setup of
``host_tx_data``.

Project checks
==============

Every check of ``make signoff`` passed. The figures:

=================================  ====================================
Check                              Result
=================================  ====================================
``check-layout``                   4,729 of 4,729 flops from ``scan_in``
                                   to ``scan_out``, 57.0% utilization,
                                   37,515 signal nets on Metal1 to Metal5
``check-scan``                     9,458 bits compared, 4,729 flops
``check-reset``                    no control output unknown after reset,
                                   and the run without a reset failed
``check-clock``                    core clock 1.633 to 2.048 ns, skew
                                   0.415 ns at the slow corner
``check-power``                    power virus 119.60 against 114.53 mW
                                   in the loop, 102.75 against 98.22 mW
                                   over the whole runs
``check-spares``                   561 of 561 spares, none used, at most
                                   145.9 um from any flip-flop
``check-paths``                    read-modify-write loops +0.868
                                   (accumulators), +0.775 (integrator),
                                   +1.044 ns (decoupler); shift +28.587 ns
                                   after the input latch
``check-em``                       worst ratio 0.248 (0.271 in 1.2)
views                              read back and compared
=================================  ====================================

The IR map of this run (``runs/r31_ir_map.png``) shows a worst drop of
3.30 mV (0.27%) on VDD and 4.12 mV (0.34%) on VSS at the typical corner,
against 3.30 and 4.28 mV in 1.2. The hottest VSS tiles lie in the middle
of the logic band under clock tree cells.

.. image:: r31_ir_map.png
   :width: 100%

Release bar
===========

The release bar on a8981e9, with six jobs, took about 20 min and reported
(notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 150 MHz level on this layout
================================

The run of ``biwa_cac_150`` on the same build, with four jobs, gave::

    OPEN  slack        35 of 36 items passed, 492 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN biwa_cac_150 (not signed off): 28 passed; open: slack, record;
    not applicable: frozen, rebuilt, levels, faults

Its only misses are the two rows of ``signoff/pending``: setup in ``func``
at the slow corner (-0.269 ns on 5 endpoints, as R30 measured on the same
layout) and the record, for which the grade has no figures yet. Everything
else passed at 6.666 ns, the bench and gate-level runs among them. The
window was 1,536 cycles against the goal of 1,537, the power-virus run drew
114.5 mW against 113.4 mW at 7.299 ns, and the worst static drop was 0.28%
on VDD and 0.35% on VSS.
